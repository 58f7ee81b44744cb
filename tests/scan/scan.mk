SCAN_BUILD ?= build/scan
SCAN_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_FILES := $(addprefix $(SCAN_KIT)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv \
	tb/models/ICGx1_ASAP7_75t_R.sv

# netlists under test, the top's always read with the partition's
SCAN_NETLIST_ntb_port ?= build/ntb_port/final/ntb_port.v
SCAN_NETLIST_ntb_cluster ?= build/ntb_cluster/final/ntb_cluster.v
SCAN_NETLISTS_ntb_port = $(SCAN_NETLIST_ntb_port)
SCAN_NETLISTS_ntb_cluster = $(SCAN_NETLIST_ntb_cluster) $(SCAN_NETLIST_ntb_port)
SCAN_RTL_ntb_cluster ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	designs/ntb_cluster.json)
SCAN_CHAINS_ntb_port := 8
SCAN_CHAINS_ntb_cluster := 16
SCAN_DEFINE_ntb_cluster := $(SIM_DEFINE) CLUSTER

# the reset synchronizers' stages are the only flops without a scan twin
SCAN_UNSCANNED := 'u_*_reset_sync.stage[12]*'

# A broken chain shifts until this many cycles, which exceeds the scan flops of the whole top.
SCAN_SHIFT_LIMIT := 40000

# $(call netlist_files,NETLISTS,FOLDER) writes the simulator's file list for a netlist
define netlist_files
	@for netlist in $(1); do [ -s $$netlist ] || { echo "no netlist $$netlist"; exit 1; }; done
	@python3 tests/scan/scan_chains.py aliases --out $(2)/cells.v --kit $(SCAN_KIT_FILES) --netlists $(1) > $(2)/cells.log
	@{ printf '%s\n' $(1) $(SCAN_MODELS) $(2)/cells.v; printf '%s %s\n' $(foreach file,$(SCAN_KIT_FILES),$(SIM_LIBRARY) $(file)); } > $(2)/files.f
endef

# $(call scan_shift,LEVEL,NETLISTS,FOLDER)
define scan_shift
	@mkdir -p $(3)
	$(call netlist_files,$(2),$(3))
	@python3 tests/scan/scan_chains.py trace --top $(1) --out $(3)/chains.json --kit $(SCAN_KIT_FILES) \
	  --netlists $(2) --unscanned $(SCAN_UNSCANNED) > $(3)/trace.log
	@printf '%s\n' tests/scan/scan_shift_check.sv tests/scan/scan_shift_tb.sv >> $(3)/files.f
	@$(SIM) $(SIM_FILES) $(3)/files.f $(SIM_NETLIST_FLAGS) $(SIM_CHECK_FLAGS) $(SIM_TOP) scan_shift_tb \
	  $(SCAN_DEFINE_$(1)) +limit=$(SCAN_SHIFT_LIMIT) > $(3)/sim.log 2>&1; \
	python3 tests/scan/scan_chains.py report --trace $(3)/chains.json --log $(3)/sim.log \
	  --chains $(SCAN_CHAINS_$(1)) --status $$? > $(3)/report.txt; \
	status=$$?; \
	cat $(3)/report.txt; \
	exit $$status
endef

# $(call reset_sim,LEVEL,FOLDER,FLAGS) runs the file list already in FOLDER
define reset_sim
	@printf '%s\n' tests/reset/reset_tb.sv >> $(2)/files.f
	@$(SIM) $(SIM_FILES) $(2)/files.f $(SIM_CHECK_FLAGS) $(3) $(SIM_TOP) reset_tb $(SCAN_DEFINE_$(1)) \
	  > $(2)/sim.log 2>&1; \
	status=$$?; \
	grep -e '^reset check' -e '^RESET CHECK' $(2)/sim.log | grep -v ' known$$'; \
	echo "reset check $(1): $$(grep -c ' known$$' $(2)/sim.log) outputs known, simulator status $$status"; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(2)/sim.log)" = "RESET CHECK PASS" ]
endef

.PHONY: scan-shift-ntb_port scan-shift-ntb_cluster reset-sim-ntb_port reset-sim-ntb_cluster \
	reset-sim-ntb_cluster-netlist scan-shift-selftest scan-shift-selftest-ntb_cluster reset-sim-selftest scan-checks

scan-checks: scan-shift-ntb_port scan-shift-ntb_cluster reset-sim-ntb_port reset-sim-ntb_cluster \
	reset-sim-ntb_cluster-netlist

scan-shift-ntb_port scan-shift-ntb_cluster: scan-shift-%:
	$(call scan_shift,$*,$(SCAN_NETLISTS_$*),$(SCAN_BUILD)/shift-$*)

reset-sim-ntb_port:
	@mkdir -p $(SCAN_BUILD)/reset-ntb_port
	$(call netlist_files,$(SCAN_NETLISTS_ntb_port),$(SCAN_BUILD)/reset-ntb_port)
	$(call reset_sim,ntb_port,$(SCAN_BUILD)/reset-ntb_port,$(SIM_NETLIST_FLAGS))

reset-sim-ntb_cluster-netlist:
	@mkdir -p $(SCAN_BUILD)/reset-ntb_cluster-netlist
	$(call netlist_files,$(SCAN_NETLISTS_ntb_cluster),$(SCAN_BUILD)/reset-ntb_cluster-netlist)
	$(call reset_sim,ntb_cluster,$(SCAN_BUILD)/reset-ntb_cluster-netlist,$(SIM_NETLIST_FLAGS))

reset-sim-ntb_cluster:
	@mkdir -p $(SCAN_BUILD)/reset-ntb_cluster
	@printf '%s\n' $(SCAN_RTL_ntb_cluster) $(SCAN_MODELS) > $(SCAN_BUILD)/reset-ntb_cluster/files.f
	$(call reset_sim,ntb_cluster,$(SCAN_BUILD)/reset-ntb_cluster)

# Each check must reject a faulty copy, and passes here only when it does.
SCAN_FAULTS := $(SCAN_BUILD)/faults

# Stale reports are removed first, so that a run that stops early cannot pass on an old one.
scan-shift-selftest:
	@rm -rf $(SCAN_FAULTS)/broken $(SCAN_FAULTS)/dropped $(SCAN_FAULTS)/mismatch.txt
	@mkdir -p $(SCAN_FAULTS)
	@python3 -B tests/scan/faults.py scan --fault broken --chain 3 --kit $(SCAN_KIT_FILES) --top ntb_port \
	  --netlist $(SCAN_NETLIST_ntb_port) --out $(SCAN_FAULTS)/ntb_port_broken.v
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-ntb_port \
	  SCAN_NETLIST_ntb_port=$(SCAN_FAULTS)/ntb_port_broken.v SCAN_BUILD=$(SCAN_FAULTS)/broken
	@grep -q '^ntb_port  *3 .*FAIL' $(SCAN_FAULTS)/broken/shift-ntb_port/report.txt
	@python3 -B tests/scan/faults.py scan --fault dropped --chain 5 --kit $(SCAN_KIT_FILES) --top ntb_port \
	  --netlist $(SCAN_NETLIST_ntb_port) --out $(SCAN_FAULTS)/ntb_port_dropped.v
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-ntb_port \
	  SCAN_NETLIST_ntb_port=$(SCAN_FAULTS)/ntb_port_dropped.v SCAN_BUILD=$(SCAN_FAULTS)/dropped
	@grep -q '^ntb_port: chains measure .* flops in all' $(SCAN_FAULTS)/dropped/shift-ntb_port/report.txt
	@echo "the intact netlist's trace against the simulation of the shortened chain:"
	@python3 tests/scan/scan_chains.py trace --top ntb_port --out $(SCAN_FAULTS)/intact.json --kit $(SCAN_KIT_FILES) \
	  --netlists $(SCAN_NETLIST_ntb_port) > $(SCAN_FAULTS)/intact.log
	@! python3 tests/scan/scan_chains.py report --trace $(SCAN_FAULTS)/intact.json \
	  --log $(SCAN_FAULTS)/dropped/shift-ntb_port/sim.log --chains 8 > $(SCAN_FAULTS)/mismatch.txt
	@cat $(SCAN_FAULTS)/mismatch.txt
	@grep -q '^ntb_port  *5 .*FAIL.*flops traced' $(SCAN_FAULTS)/mismatch.txt
	@echo "scan shift selftest: PASS, a broken chain, a chain short of two flops and a wrong trace were rejected"

# two flops of the top's own, one from a core chain and one from the APB chain, change places
SCAN_SWAP_CHAINS := 0 15

scan-shift-selftest-ntb_cluster:
	@rm -rf $(SCAN_FAULTS)/swapped
	@mkdir -p $(SCAN_FAULTS)
	@python3 -B tests/scan/faults.py swap --chain $(word 1,$(SCAN_SWAP_CHAINS)) --other $(word 2,$(SCAN_SWAP_CHAINS)) \
	  --kit $(SCAN_KIT_FILES) --top ntb_cluster --netlist $(SCAN_NETLIST_ntb_cluster) \
	  --netlists $(SCAN_NETLISTS_ntb_cluster) --out $(SCAN_FAULTS)/ntb_cluster_swapped.v
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-ntb_cluster \
	  SCAN_NETLIST_ntb_cluster=$(SCAN_FAULTS)/ntb_cluster_swapped.v SCAN_BUILD=$(SCAN_FAULTS)/swapped
	@grep -q '^ntb_cluster  *$(word 2,$(SCAN_SWAP_CHAINS)) .*FAIL (flops of more than one clock)' \
	  $(SCAN_FAULTS)/swapped/shift-ntb_cluster/report.txt
	@echo "scan shift selftest of ntb_cluster: PASS, a chain that crosses from apb_pclk to clk was rejected"

reset-sim-selftest:
	@rm -rf $(SCAN_FAULTS)/reset-ntb_cluster $(SCAN_FAULTS)/reset-ntb_port
	@mkdir -p $(SCAN_FAULTS)
	@python3 -B tests/scan/faults.py reset-rtl --design designs/ntb_cluster.json --file rtl/ntb_egress.sv \
	  --register egr_valid --out-dir $(SCAN_FAULTS)/rtl
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-sim-ntb_cluster \
	  SCAN_RTL_ntb_cluster="$$(tr "\n" " " < $(SCAN_FAULTS)/rtl/files.f)" SCAN_BUILD=$(SCAN_FAULTS)
	@grep -q '^reset check: egr0_valid unknown' $(SCAN_FAULTS)/reset-ntb_cluster/sim.log
	@python3 -B tests/scan/faults.py reset-netlist --output egr_valid --kit $(SCAN_KIT_FILES) --top ntb_port \
	  --netlist $(SCAN_NETLIST_ntb_port) --out $(SCAN_FAULTS)/ntb_port_unreset.v
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-sim-ntb_port SCAN_NETLIST_ntb_port=$(SCAN_FAULTS)/ntb_port_unreset.v \
	  SCAN_BUILD=$(SCAN_FAULTS)
	@grep -q '^reset check: egr_valid unknown' $(SCAN_FAULTS)/reset-ntb_port/sim.log
	@echo "reset selftest: PASS, egr_valid without reset was caught in the RTL and in the netlist"
