# cycle match of the partition against the frozen reference in tb/ref
CYCLE_MATCH_BUILD ?= build/cycle_match
CYCLE_MATCH_THREADS := 3
CYCLE_MATCH_RTL ?= $(call rtl_files,ntb_port)
CYCLE_MATCH_FILES = $(CYCLE_MATCH_RTL) $(sort $(wildcard tb/ref/*_ref.sv)) \
	tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv \
	tb/cycle_match_tb.sv

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL. Lines that
# start with "- " are the simulator's own report after $finish.
cycle_match_verdict = status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1); then \
	  grep -e '^sustained' -e 'cycles compared' $(1); echo "cycle match passed ($(1))"; \
	else \
	  grep -m 8 "BENCH FAIL" $(1); echo "cycle match FAILED, exit $$status ($(1))"; exit 1; \
	fi

.PHONY: cycle-match cycle-match-verilator cycle-match-reference cycle-match-files

cycle-match-files:
	@mkdir -p $(CYCLE_MATCH_BUILD)
	@printf '%s\n' $(CYCLE_MATCH_FILES) > $(CYCLE_MATCH_BUILD)/files.f

cycle-match: cycle-match-files
	@$(SIM) -f $(CYCLE_MATCH_BUILD)/files.f --top cycle_match_tb --timescale 1ns/1ps \
	  > $(CYCLE_MATCH_BUILD)/sim.log 2>&1; \
	$(call cycle_match_verdict,$(CYCLE_MATCH_BUILD)/sim.log)

cycle-match-verilator: cycle-match-files
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module cycle_match_tb \
	  -j $(CYCLE_MATCH_THREADS) --Mdir $(CYCLE_MATCH_BUILD)/verilator -o cycle_match \
	  -f $(CYCLE_MATCH_BUILD)/files.f > $(CYCLE_MATCH_BUILD)/verilator_build.log 2>&1 \
	  || { tail -20 $(CYCLE_MATCH_BUILD)/verilator_build.log; exit 1; }
	@$(CYCLE_MATCH_BUILD)/verilator/cycle_match > $(CYCLE_MATCH_BUILD)/verilator.log 2>&1; \
	$(call cycle_match_verdict,$(CYCLE_MATCH_BUILD)/verilator.log)

# rewrite tb/ref from the commit that passed the partition bench first
cycle-match-reference:
	python3 tests/cycle_match/make_reference.py
