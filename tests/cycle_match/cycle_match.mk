# cycle match of the partition against the frozen reference in tb/ref
CYCLE_MATCH_BUILD ?= build/cycle_match
CYCLE_MATCH_THREADS := 3
CYCLE_MATCH_SEEDS := 1 2 3
CYCLE_MATCH_RTL ?= $(call rtl_files,ntb_port)
# The reference instantiates the SRAM wrappers by their RTL names. It takes frozen copies of them, as they were when
# the reference was made, so that a later change to the wrappers is compared against it rather than shared with it.
CYCLE_MATCH_REF = $(CYCLE_MATCH_BUILD)/ref
CYCLE_MATCH_REF_SRAMS = ntb_sram_256x128 ntb_sram_64x256
CYCLE_MATCH_REF_PATTERN = ntb_sram_256x128|ntb_sram_64x256
CYCLE_MATCH_FILES = $(CYCLE_MATCH_RTL) $(addprefix $(CYCLE_MATCH_REF)/,$(notdir $(sort $(wildcard tb/ref/*_ref.sv)))) \
	$(CYCLE_MATCH_REF_SRAMS:%=tests/cycle_match/%_ref.sv) \
	tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv \
	tb/cycle_match_tb.sv

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL. Lines that
# start with "- " are the simulator's own report after $finish.
cycle_match_verdict = \
	last=$$(grep -v '^- ' $(1) | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1); then \
	  echo "seed $$seed: pass, $$(grep -o '[0-9]* cycles compared' $(1))"; \
	else \
	  grep -m 8 "BENCH FAIL" $(1); echo "seed $$seed: FAIL, exit $$status ($(1))"; failed=$$((failed + 1)); \
	fi

.PHONY: cycle-match cycle-match-verilator cycle-match-reference cycle-match-files

cycle-match-files:
	@mkdir -p $(CYCLE_MATCH_REF)
	@for file in tb/ref/*_ref.sv; do \
	  sed -E 's/^( *)($(CYCLE_MATCH_REF_PATTERN)) /\1\2_ref /' $$file > $(CYCLE_MATCH_REF)/$$(basename $$file); \
	done
	@for sram in $(CYCLE_MATCH_REF_SRAMS); do \
	  grep -q "^ *$${sram}_ref " $(CYCLE_MATCH_REF)/*.sv || { echo "cycle-match: no reference instance of $$sram"; exit 1; }; \
	done
	@printf '%s\n' $(CYCLE_MATCH_FILES) > $(CYCLE_MATCH_BUILD)/files.f

cycle-match: cycle-match-files
	@failed=0; \
	for seed in $(CYCLE_MATCH_SEEDS); do \
	  log=$(CYCLE_MATCH_BUILD)/sim-$$seed.log; \
	  $(SIM) -f $(CYCLE_MATCH_BUILD)/files.f --top cycle_match_tb --timescale 1ns/1ps +seed=$$seed $(CYCLE_MATCH_ARGS) > $$log 2>&1; \
	  status=$$?; \
	  $(call cycle_match_verdict,$$log); \
	done; \
	[ $$failed -eq 0 ]

cycle-match-verilator: cycle-match-files
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module cycle_match_tb \
	  -j $(CYCLE_MATCH_THREADS) --Mdir $(CYCLE_MATCH_BUILD)/verilator -o cycle_match \
	  -f $(CYCLE_MATCH_BUILD)/files.f > $(CYCLE_MATCH_BUILD)/verilator_build.log 2>&1 \
	  || { tail -20 $(CYCLE_MATCH_BUILD)/verilator_build.log; exit 1; }
	@failed=0; \
	for seed in $(CYCLE_MATCH_SEEDS); do \
	  log=$(CYCLE_MATCH_BUILD)/verilator-$$seed.log; \
	  $(CYCLE_MATCH_BUILD)/verilator/cycle_match +seed=$$seed $(CYCLE_MATCH_ARGS) > $$log 2>&1; \
	  status=$$?; \
	  $(call cycle_match_verdict,$$log); \
	done; \
	[ $$failed -eq 0 ]

# rewrite tb/ref from the commit that passed the partition bench first
cycle-match-reference:
	python3 tests/cycle_match/make_reference.py
