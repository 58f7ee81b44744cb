# Speed grades of the base revision: the same RTL, bench, outlines and partition pins, closed at a faster clock with
# constraints of their own (doc/constraints.rst, Speed grades). 'make TARGET GRADE=1200' runs a level's synthesis,
# flow, sign-off, project checks and scan checks for the 1.2 GHz grade, in build/1200; without GRADE every target is
# the base revision's. This file is read before the flow's and the checks' makefiles, whose defaults it sets.
GRADES := 1200
GRADE ?=

ifneq ($(GRADE),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error unknown speed grade '$(GRADE)': the grades are $(GRADES))
endif
GRADE_SUFFIX := _$(GRADE)
GRADE_NAME := , grade $(GRADE)
GRADE_BUILD := build/$(GRADE)

# the flow of both levels
NTB_PORT_BUILD := $(GRADE_BUILD)/ntb_port
NTB_PORT_SDC := constraints/ntb_port$(GRADE_SUFFIX)/func.sdc
NTB_PORT_NETLIST := $(NTB_PORT_BUILD)/synth/ntb_port.v
NTB_CLUSTER_BUILD := $(GRADE_BUILD)/ntb_cluster
NTB_CLUSTER_SDC := constraints/ntb_cluster$(GRADE_SUFFIX)/func.sdc
NTB_CLUSTER_SHIFT_SDC := constraints/ntb_cluster$(GRADE_SUFFIX)/shift.sdc
NTB_CLUSTER_NETLIST := $(NTB_CLUSTER_BUILD)/synth/ntb_cluster.v

# pictures of the grade's layouts
PICTURES_ntb_port := runs/$(GRADE)/ntb_port
PICTURES_ntb_cluster := runs/$(GRADE)/ntb_cluster

# the project's checks on the grade's layouts, timed with the grade's constraints
CHECKS_BUILD := $(GRADE_BUILD)/checks
CHECKS_SDC_DIR := constraints/ntb_cluster$(GRADE_SUFFIX)
CHECKS_CLOCK_PERIOD := 833.3
CHECKS_TOP_NETLIST := $(NTB_CLUSTER_BUILD)/final/ntb_cluster.v
CHECKS_TOP_PARASITICS := $(NTB_CLUSTER_BUILD)/signoff/parasitics
CHECKS_TOP_DEF := $(NTB_CLUSTER_BUILD)/final/ntb_cluster.def
CHECKS_TOP_GDS := $(NTB_CLUSTER_BUILD)/final/ntb_cluster.gds
CHECKS_TOP_IR := $(NTB_CLUSTER_BUILD)/signoff/ir
CHECKS_TOP_REPORT := $(NTB_CLUSTER_BUILD)/signoff/report.json
CHECKS_PARTITION_NETLIST := $(NTB_PORT_BUILD)/final/ntb_port.v
CHECKS_PARTITION_PARASITICS := $(NTB_PORT_BUILD)/signoff/parasitics
CHECKS_PARTITION_DEF := $(NTB_PORT_BUILD)/final/ntb_port.def
CHECKS_PARTITION_GDS := $(NTB_PORT_BUILD)/final/ntb_port.gds
CHECKS_PARTITION_LEF := $(NTB_PORT_BUILD)/views/ntb_port.lef
CHECKS_PARTITION_IR := $(NTB_PORT_BUILD)/signoff/ir
CHECKS_PARTITION_REPORT := $(NTB_PORT_BUILD)/signoff/report.json

# scan shift and the four-state reset runs on the grade's netlists
SCAN_BUILD := $(GRADE_BUILD)/scan
SCAN_NETLIST_ntb_port := $(NTB_PORT_BUILD)/final/ntb_port.v
SCAN_NETLIST_ntb_cluster := $(NTB_CLUSTER_BUILD)/final/ntb_cluster.v
endif

# The grade's layouts, then its sign-off and checks, in the order that make signoff runs them.
GRADE_LAYOUTS := views-ntb_port final-ntb_cluster views-ntb_cluster
GRADE_STEPS := check-routed-ntb_port signoff-ntb_port signoff-ntb_cluster scan-checks own-checks checks-selftest

.PHONY: $(GRADES:%=signoff-layouts-%) $(GRADES:%=signoff-grade-%)
$(GRADES:%=signoff-layouts-%): signoff-layouts-%:
	@$(MAKE) --no-print-directory run-steps RUN_STEPS_NAME=$@ RUN_STEPS='$(GRADE_LAYOUTS)' GRADE=$*

$(GRADES:%=signoff-grade-%): signoff-grade-%:
	@$(MAKE) --no-print-directory run-steps RUN_STEPS_NAME=$@ RUN_STEPS='$(GRADE_STEPS)' GRADE=$*

# grade-1200-TARGET runs TARGET for the grade, for lists of steps such as CI's
define grade_rule
.PHONY: grade-$(1)-%
grade-$(1)-%:
	@$$(MAKE) --no-print-directory $$* GRADE=$(1)
endef
$(foreach grade,$(GRADES),$(eval $(call grade_rule,$(grade))))
