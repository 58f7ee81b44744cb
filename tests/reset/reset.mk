# core reset pulses at the top across zero, one and six clk edges, each in traffic and with an access right after it
RESET_PULSE_DESIGN ?= designs/ntb_cluster.json
RESET_PULSE_BUILD ?= build/reset_pulse
RESET_PULSE_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(RESET_PULSE_DESIGN) 2>/dev/null)
RESET_PULSE_FILES = $(RESET_PULSE_RTL) $(sort $(wildcard tb/models/*.sv)) tests/reset/reset_pulse_tb.sv

# Lines that start with "- " are the simulator's own report after $finish.
.PHONY: reset-pulse reset-pulse-ido
reset-pulse:
	@[ -s $(RESET_PULSE_DESIGN) ] || { echo "reset-pulse: no design file $(RESET_PULSE_DESIGN)"; exit 1; }
	@mkdir -p $(RESET_PULSE_BUILD)
	@printf '%s\n' $(RESET_PULSE_FILES) > $(RESET_PULSE_BUILD)/files.f
	@log=$(RESET_PULSE_BUILD)/sim.log; \
	$(SIM) $(SIM_FILES) $(RESET_PULSE_BUILD)/files.f $(SIM_TOP) reset_pulse_tb $(SIM_BENCH_FLAGS) > $$log 2>&1; \
	status=$$?; \
	grep -e '^short pulse' -e '^long reset' -e '^one-edge pulse' -e 'BENCH FAIL' $$log | head -80; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "reset-pulse: pass ($(RESET_PULSE_DESIGN))"; \
	else \
	  echo "reset-pulse: FAIL, exit $$status ($$log)"; \
	  exit 1; \
	fi

reset-pulse-ido: eco-sources
	@$(MAKE) --no-print-directory reset-pulse RESET_PULSE_DESIGN=$(ECO_SRC)/designs/ntb_cluster.json \
	  RESET_PULSE_BUILD=$(ECO_BUILD)/reset_pulse
