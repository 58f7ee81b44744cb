CHECKS_BUILD ?= build/checks
CHECKS_PYTHON ?= python3 -B
CHECKS_THREADS := 4
CHECKS_MAKE = $(MAKE) -j1 -f $(firstword $(MAKEFILE_LIST)) --no-print-directory

CHECKS_TOP_NETLIST ?= build/ntb_cluster/final/ntb_cluster.v
CHECKS_TOP_PARASITICS ?= build/ntb_cluster/signoff/parasitics
CHECKS_TOP_DEF ?= build/ntb_cluster/final/ntb_cluster.def
CHECKS_TOP_GDS ?= build/ntb_cluster/final/ntb_cluster.gds
CHECKS_TOP_IR ?= build/ntb_cluster/signoff/ir
CHECKS_TOP_REPORT ?= build/ntb_cluster/signoff/report.json
CHECKS_SDC_DIR ?= constraints/ntb_cluster
# the core clock's period in the func constraints of CHECKS_SDC_DIR, which the self-test doctors
CHECKS_CLOCK_PERIOD ?= 888.8
CHECKS_PARTITION_NETLIST ?= build/ntb_port/final/ntb_port.v
CHECKS_PARTITION_PARASITICS ?= build/ntb_port/signoff/parasitics
CHECKS_PARTITION_DEF ?= build/ntb_port/final/ntb_port.def
CHECKS_PARTITION_GDS ?= build/ntb_port/final/ntb_port.gds
CHECKS_PARTITION_LEF ?= build/ntb_port/views/ntb_port.lef
CHECKS_PARTITION_IR ?= build/ntb_port/signoff/ir
CHECKS_PARTITION_REPORT ?= build/ntb_port/signoff/report.json
CHECKS_MODES ?= func shift
CHECKS_FLAT ?= $(CHECKS_BUILD)/flat
CHECKS_ARRIVALS ?= $(CHECKS_FLAT)/func/clock_arrivals.tsv

# the specification's limits (the requirements, Targets)
CHECKS_INSERTION_PS := 595
CHECKS_SKEW_PS := 100
CHECKS_SLVT_PCT := 35
CHECKS_UTILIZATION_PCT := 54
CHECKS_UTILIZATION_TOLERANCE_PCT := 1
CHECKS_CHANNEL_UM := 12
CHECKS_IR_PCT := 3

# Static IR is judged at SS, the corner of [power] in both sign-off configurations, where the supply is 0.63 V.
CHECKS_IR_SUPPLY_V := 0.63

# The flat sessions read the kit's sequential views at SS, TT and FF from copies without the condition on the clock
# gates' clock arcs. With it, a gate whose SE is held high passes no rising edge, and every register behind it goes
# unclocked in shift.
CHECKS_LIBERTY := $(CHECKS_BUILD)/liberty
CHECKS_GATE_VIEWS := $(foreach corner,SS TT FF,$(foreach vt,RVT LVT SLVT,\
  $(CHECKS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(CHECKS_LIBERTY)/asap7sc7p5t_SEQ_%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.new
	@if cmp -s $< $@.new; then rm $@.new; echo "no clock-gate condition in $<"; exit 1; fi
	@mv $@.new $@

# flat timing sessions, one per mode, one after the other
$(CHECKS_FLAT)/%/session.tsv: tests/checks/flat_timing.tcl $(CHECKS_GATE_VIEWS) FORCE
	@mkdir -p $(CHECKS_FLAT)
	@echo "flat timing of $*"
	@FLAT_MODE=$* FLAT_OUT=$(@D) FLAT_SDC=$(CHECKS_SDC_DIR)/$*.sdc FLAT_THREADS=$(CHECKS_THREADS) \
	  FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) FLAT_TOP_PARASITICS=$(or $(CHECKS_TOP_PARASITICS),none) \
	  FLAT_PARTITION_NETLIST=$(CHECKS_PARTITION_NETLIST) FLAT_PARTITION_PARASITICS=$(CHECKS_PARTITION_PARASITICS) \
	  FLAT_LIBERTY=$(CHECKS_LIBERTY) $(PNR) tests/checks/flat_timing.tcl > $(CHECKS_FLAT)/$*.log 2>&1 \
	  || { rm -f $@; grep -h -e '^Error' -e '^\[ERROR' $(CHECKS_FLAT)/$*.log | tail -5; \
	       echo "FAIL flat timing of $*: the session stopped, see $(CHECKS_FLAT)/$*.log"; exit 1; }

$(CHECKS_FLAT)/shift/session.tsv: | $(CHECKS_FLAT)/func/session.tsv

.PHONY: check-flat-timing check-clock-tree check-slvt check-utilization check-channels check-ir check-metal-gaps own-checks \
  checks-selftest FORCE
FORCE:

check-flat-timing: $(CHECKS_MODES:%=$(CHECKS_FLAT)/%/session.tsv)
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(CHECKS_PYTHON) tests/checks/flat_timing.py --session $(CHECKS_FLAT) --modes $(CHECKS_MODES) \
	  --partition-report $(CHECKS_PARTITION_REPORT) --top-report $(CHECKS_TOP_REPORT) | tee $(CHECKS_BUILD)/$@.log

# the arrivals come from the flat session of func, unless a table is named
check-clock-tree: $(if $(filter $(CHECKS_FLAT)/func/%,$(CHECKS_ARRIVALS)),$(CHECKS_FLAT)/func/session.tsv)
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(CHECKS_PYTHON) tests/checks/clock_tree.py --arrivals $(CHECKS_ARRIVALS) \
	  --insertion $(CHECKS_INSERTION_PS) --skew $(CHECKS_SKEW_PS) --corners SS FF \
	  | tee $(CHECKS_BUILD)/$@.log

check-slvt:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(CHECKS_PYTHON) tests/checks/slvt_share.py --partition-def $(CHECKS_PARTITION_DEF) \
	  --top-def $(CHECKS_TOP_DEF) --partition-lef $(CHECKS_PARTITION_LEF) --limit $(CHECKS_SLVT_PCT) \
	  | tee $(CHECKS_BUILD)/$@.log

check-utilization:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(CHECKS_PYTHON) tests/checks/utilization.py --def $(CHECKS_PARTITION_DEF) \
	  --target $(CHECKS_UTILIZATION_PCT) --tolerance $(CHECKS_UTILIZATION_TOLERANCE_PCT) | tee $(CHECKS_BUILD)/$@.log

check-channels:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(CHECKS_PYTHON) tests/checks/channels.py --top-def $(CHECKS_TOP_DEF) \
	  --partition-lef $(CHECKS_PARTITION_LEF) --limit $(CHECKS_CHANNEL_UM) | tee $(CHECKS_BUILD)/$@.log

check-ir:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(CHECKS_PYTHON) tests/checks/ir_sum.py --partition $(CHECKS_PARTITION_IR) --top $(CHECKS_TOP_IR) \
	  --supply $(CHECKS_IR_SUPPLY_V) --limit $(CHECKS_IR_PCT) | tee $(CHECKS_BUILD)/$@.log

# every metal gap of both levels' GDS over the whole die, by the kit's spacing rules, with the SRAMs (empty in the GDS)
# drawn as their LEF pins
CHECKS_GAP_LAYOUTS ?= ntb_port=$(CHECKS_PARTITION_GDS) ntb_cluster=$(CHECKS_TOP_GDS)
CHECKS_GAP_LEFS ?= $(foreach sram,fakeram_256x128 fakeram7_64x256 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)

check-metal-gaps:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(CHECKS_PYTHON) tests/checks/metal_gaps.py --threads $(CHECKS_THREADS) \
	  $(CHECKS_GAP_LEFS:%=--lef %) $(CHECKS_GAP_LAYOUTS:%=--layout %) | tee $(CHECKS_BUILD)/$@.log

# Every check runs, also after a failure. The flat sessions are shared by the two checks that read them.
OWN_CHECKS := check-flat-timing check-clock-tree check-slvt check-utilization check-channels check-ir check-metal-gaps

own-checks:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(OWN_CHECKS:%=$(CHECKS_BUILD)/%.log)
	@$(CHECKS_MAKE) -k $(OWN_CHECKS); status=$$?; \
	echo "== own checks"; \
	for check in $(OWN_CHECKS); do \
	  tail -n 1 $(CHECKS_BUILD)/$$check.log 2>/dev/null | grep -e ': PASS$$' -e 'FAIL' || echo "$$check: FAIL (no result)"; \
	done; \
	exit $$status

# Each case gives a check a doctored copy of its input and passes only if the check fails with the expected line.
CHECKS_SELFTEST := $(CHECKS_BUILD)/selftest
DOCTOR := $(CHECKS_PYTHON) tests/checks/doctor.py

checks-selftest:
	@rm -rf $(CHECKS_SELFTEST); mkdir -p $(CHECKS_SELFTEST)
	@CHECKS_SELFTEST=$(CHECKS_SELFTEST) DOCTOR='$(DOCTOR)' MAKE='$(CHECKS_MAKE)' bash tests/checks/selftest.sh \
	  TOP_DEF=$(CHECKS_TOP_DEF) TOP_GDS=$(CHECKS_TOP_GDS) GAP_LEFS='$(CHECKS_GAP_LEFS)' \
	  PARTITION_GDS=$(CHECKS_PARTITION_GDS) PARTITION_PARASITICS=$(CHECKS_PARTITION_PARASITICS) PARTITION_DEF=$(CHECKS_PARTITION_DEF) \
	  PARTITION_IR=$(CHECKS_PARTITION_IR) SDC_DIR=$(CHECKS_SDC_DIR) \
	  PERIOD=$(CHECKS_CLOCK_PERIOD)
