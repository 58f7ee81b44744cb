# testbench of ntb_cluster in the simulator

TB_BUILD := build/tb
TB_DESIGN := designs/ntb_cluster.json
TB_PERIOD_NS := 0.8888
TB_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TB_DESIGN))
TB_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(TB_DESIGN))
TB_FILES = $(TB_RTL) $(sort $(wildcard tb/models/*.sv)) $(TB_BENCH)

# plusargs that every run of the design file carries
TB_ARGS = $(shell python3 -c 'import json, sys; runs = [set(a.split()) for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]]; \
  print(" ".join(sorted(set.intersection(*runs))))' $(TB_DESIGN))

# runs as test@seed, the seed 1 when none is given
TB_RUNS := workload latency ordering credits fill_race walks rewrite core_reset apb_reset headers random@1 random@2

TEST ?= workload
SEED ?= 1

.PHONY: bench bench-one tb-files
bench: tb-files
	@failed=0; \
	for run in $(TB_RUNS); do \
	  test=$${run%@*}; seed=1; \
	  case $$run in *@*) seed=$${run#*@};; esac; \
	  $(MAKE) --no-print-directory bench-one TEST=$$test SEED=$$seed || failed=$$((failed + 1)); \
	done; \
	echo "bench: $$failed of $(words $(TB_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]

bench-one: tb-files
	@log=$(TB_BUILD)/$(TEST)-$(SEED).log; \
	start=$$(date +%s.%N); \
	$(SIM) $(SIM_FILES) $(TB_BUILD)/files.f $(SIM_TOP) ntb_tb $(SIM_BENCH_FLAGS) \
	  +test=$(TEST) +seed=$(SEED) +period_ns=$(TB_PERIOD_NS) $(TB_ARGS) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	  printf '%-12s seed %-3s pass  %6.1f s\n' $(TEST) $(SEED) $$seconds; \
	else \
	  printf '%-12s seed %-3s FAIL  %6.1f s  %s\n' $(TEST) $(SEED) $$seconds "$$(grep -m 1 'BENCH FAIL' $$log)"; \
	  exit 1; \
	fi

tb-files:
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(TB_FILES) > $(TB_BUILD)/files.f
