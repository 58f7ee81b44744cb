SHELL := /bin/bash
.DEFAULT_GOAL := synth

include tools/tools.mk
-include flow/grade.mk
-include flow/flow.mk
-include tb/tb.mk
-include model/model.mk
-include tests/cycle_match/cycle_match.mk
-include tests/scan/scan.mk
-include tests/reset/reset.mk
-include tests/checks/checks.mk
-include eco/eco.mk
-include flow/handoff.mk

LEVELS := ntb_port ntb_cluster
SIGNOFF := signoff
SIGNOFF_CORES := 4

# the RTL of a level, in the order its design file gives
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# A stage runs again only when the content of its inputs changes or an output
# is missing. Dates are not used, because build/ outlives the checkout.
# $(call stale,STAMP,INPUTS,OUTPUTS,WORDS) sets $sum and succeeds when the
# stage must run; WORDS are the command and tool versions.
stale = sum=$$({ cat $(2); echo '$(4)'; } | sha256sum | cut -d' ' -f1); \
	! [ "$$(cat $(1) 2>/dev/null)" = "$$sum" ] $(foreach output,$(3),|| ! [ -s $(output) ])

# synthesis, keeping the partition's tap points for a late change
TAP_NETS_ntb_port := flow/ntb_port/tap_nets.txt

.PHONY: synth $(LEVELS:%=synth-%)
synth: $(LEVELS:%=synth-%)

# Each level synthesizes into the folder of its netlist from the constraints of its flow, so that a speed grade
# (flow/grade.mk) has its own netlist from the same RTL.
SYNTH_DIR_ntb_port = $(patsubst %/,%,$(dir $(NTB_PORT_NETLIST)))
SYNTH_SDC_ntb_port = $(NTB_PORT_SDC)
SYNTH_DIR_ntb_cluster = $(patsubst %/,%,$(dir $(NTB_CLUSTER_NETLIST)))
SYNTH_SDC_ntb_cluster = $(NTB_CLUSTER_SDC)

$(LEVELS:%=synth-%): synth-%:
	@mkdir -p $(SYNTH_DIR_$*)
	@inputs="$(call rtl_files,$*) $(SYNTH_SDC_$*) tools/synth.tcl tools/tools.mk $(TAP_NETS_$*)"; \
	if $(call stale,$(SYNTH_DIR_$*)/stamp,$$inputs,$(SYNTH_DIR_$*)/$*.v,$(SYNTH) $(SYNTH_THREADS) $(SYNTH_VERSION)); then \
	  echo "synthesis of $*$(GRADE_NAME)"; \
	  rm -f $(SYNTH_DIR_$*)/stamp; \
	  SYNTH_KEEP_NETS='$(TAP_NETS_$*)' $(SYNTH) $* $(SYNTH_DIR_$*) $(SYNTH_SDC_$*) $(SYNTH_THREADS) $(call rtl_files,$*) \
	    > $(SYNTH_DIR_$*)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR_$*)/synth.log; exit 1; }; \
	  cp $(SYNTH_SDC_$*) $(SYNTH_DIR_$*)/$*.sdc; \
	  echo $$sum > $(SYNTH_DIR_$*)/stamp; \
	else \
	  echo "synthesis of $*$(GRADE_NAME): inputs unchanged"; \
	fi
	@grep -h $(SYNTH_SUMMARY) $(SYNTH_DIR_$*)/synth.log | cut -c1-200

# equivalence of the last netlist of the CI flow with the RTL
PLACED_NETLIST_ntb_port ?= $(NTB_PORT_BUILD)/place/ntb_port.v

.PHONY: equiv-ntb_port
equiv-ntb_port:
	@[ -s $(PLACED_NETLIST_ntb_port) ] || { echo "no placed netlist $(PLACED_NETLIST_ntb_port)"; exit 1; }
	@inputs="$(call rtl_files,ntb_port) $(PLACED_NETLIST_ntb_port) $(SYNTH_DIR_ntb_port)/stamp $(EQUIV_INPUTS) tools/tools.mk"; \
	if $(call stale,$(NTB_PORT_BUILD)/equiv.stamp,$$inputs,,$(EQUIV) $(EQUIV_THREADS) $(EQUIV_VERSION)); then \
	  rm -f $(NTB_PORT_BUILD)/equiv.stamp; \
	  EQUIV_THREADS=$(EQUIV_THREADS) $(EQUIV) ntb_port $(PLACED_NETLIST_ntb_port) $(SYNTH_DIR_ntb_port)/stages \
	    $(NTB_PORT_BUILD)/equiv $(call rtl_files,ntb_port) && echo $$sum > $(NTB_PORT_BUILD)/equiv.stamp; \
	else \
	  echo "equivalence of ntb_port: inputs unchanged, last run passed"; \
	fi

# constraints and taps before routing: the partition on the DEF that CI
# places, the top on its synthesized netlist
EARLY_DESIGN_ntb_port ?= $(NTB_PORT_BUILD)/place/ntb_port.def
EARLY_DESIGN_ntb_cluster ?= $(NTB_CLUSTER_BUILD)/place/ntb_cluster.def

# each level's build folder, and its sign-off configuration (a speed grade's under flow/grade.mk)
LEVEL_BUILD_ntb_port = $(NTB_PORT_BUILD)
LEVEL_BUILD_ntb_cluster = $(NTB_CLUSTER_BUILD)
level_config = signoff/$(1)$(GRADE_SUFFIX).toml

.PHONY: early $(LEVELS:%=early-%)
early: $(LEVELS:%=early-%)

$(LEVELS:%=early-%): early-%:
	$(SIGNOFF) run $(call level_config,$*) -j $(SIGNOFF_CORES) --early $(EARLY_DESIGN_$*) --out $(LEVEL_BUILD_$*)/early

# sign-off groups that CI runs on every landing
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci-signoff $(LEVELS:%=ci-signoff-%)
ci-signoff: $(LEVELS:%=ci-signoff-%)

$(LEVELS:%=ci-signoff-%): ci-signoff-%:
	$(SIGNOFF) run $(call level_config,$*) -j $(SIGNOFF_CORES) --only $(CI_SIGNOFF_CHECKS) --out $(LEVEL_BUILD_$*)/ci-signoff

# Sign-off of both revisions and the speed grades from their rebuilt layouts, then the project's own checks. The
# layouts of both revisions are built first, one after the other, then each grade's (flow/grade.mk); then the base,
# the ECO revision and each grade are judged in lanes side by side, and the hand-off folders gathered. The tops'
# sign-off runs take turns (flock), since two at once would not fit in memory. Every step runs, also after a failure,
# and the result counts them. It runs outside CI.
SIGNOFF_LAYOUTS := views-ntb_port final-ntb_cluster views-ntb_cluster final-ido views-ido final-ido-top views-ido-top
SIGNOFF_BASE := check-routed-ntb_port $(LEVELS:%=signoff-%) scan-checks scan-shift-selftest \
	scan-shift-selftest-ntb_cluster reset-sim-selftest reset-pulse own-checks checks-selftest
SIGNOFF_ECO := equiv-ido reset-pulse-ido signoff-ntb_port_ido signoff-ntb_cluster_ido scan-checks-ido own-checks-ido
SIGNOFF_LOCK := build/.top-signoff.lock

# $(call run_steps,NAME,STEPS) runs every step, also after a failure, and counts the results
define run_steps
	@passed=0; failed=0; missed=""; \
	for step in $(2); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; echo "== $$step FAILED"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# $(call run_steps) for a list of steps given on the command line
.PHONY: run-steps
run-steps:
	$(call run_steps,$(RUN_STEPS_NAME),$(RUN_STEPS))

.PHONY: signoff signoff-layouts signoff-base signoff-eco $(LEVELS:%=signoff-%)
signoff:
	@mkdir -p build/signoff-lanes; rm -f build/signoff-lanes/*.log; start=$$SECONDS; layouts=0; \
	$(MAKE) --no-print-directory signoff-layouts || layouts=1; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory signoff-layouts-$$grade || layouts=1; done; \
	$(MAKE) --no-print-directory signoff-base > build/signoff-lanes/base.log 2>&1 & base_pid=$$!; \
	$(MAKE) --no-print-directory signoff-eco > build/signoff-lanes/eco.log 2>&1 & eco_pid=$$!; \
	grade_pids=""; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory signoff-grade-$$grade > build/signoff-lanes/$$grade.log 2>&1 & grade_pids="$$grade_pids $$!"; \
	done; \
	wait $$base_pid; base=$$?; wait $$eco_pid; eco=$$?; grades=0; \
	for pid in $$grade_pids; do wait $$pid || grades=1; done; \
	cat build/signoff-lanes/base.log build/signoff-lanes/eco.log $(GRADES:%=build/signoff-lanes/%.log); \
	handoff=0; $(MAKE) --no-print-directory handoff || handoff=1; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory handoff-$$grade GRADE=$$grade || handoff=1; done; \
	echo "== handoff exit $$handoff"; \
	grep -h '^signoff-[a-z0-9-]*: ' build/signoff-lanes/*.log; \
	echo "signoff took $$(( (SECONDS - start) / 60 )) minutes"; \
	[ $$layouts -eq 0 ] && [ $$base -eq 0 ] && [ $$eco -eq 0 ] && [ $$grades -eq 0 ] && [ $$handoff -eq 0 ]

signoff-layouts:
	$(call run_steps,signoff-layouts,$(SIGNOFF_LAYOUTS))

signoff-base:
	$(call run_steps,signoff-base,$(SIGNOFF_BASE))

signoff-eco:
	$(call run_steps,signoff-eco,$(SIGNOFF_ECO))

signoff-ntb_port:
	$(SIGNOFF) run $(call level_config,ntb_port) -j $(SIGNOFF_CORES) --record --out $(NTB_PORT_BUILD)/signoff

signoff-ntb_cluster:
	@mkdir -p build
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run $(call level_config,ntb_cluster) -j $(SIGNOFF_CORES) --record \
	  --out $(NTB_CLUSTER_BUILD)/signoff

# Power by group from a level's sign-off run, for the power record (runs/power/power_record.rst). The top's figure
# holds each partition at the power_mw of the partition's own run.
.PHONY: power-record-ntb_port power-record-ntb_cluster
power-record-ntb_port:
	python3 flow/power_record.py $(NTB_PORT_BUILD)/signoff $(NTB_PORT_BUILD)/final/ntb_port.def \
	  signoff/ntb_port$(GRADE_SUFFIX).limits.toml

power-record-ntb_cluster:
	python3 flow/power_record.py $(NTB_CLUSTER_BUILD)/signoff $(NTB_CLUSTER_BUILD)/final/ntb_cluster.def \
	  signoff/ntb_cluster$(GRADE_SUFFIX).limits.toml --partition-report $(NTB_PORT_BUILD)/signoff/report.json

# The release bars on the six configurations, each in a folder of its own, on the layouts that make signoff built.
RELEASE_CONFIGS := ntb_port ntb_cluster ntb_port_ido ntb_cluster_ido ntb_port_1200 ntb_cluster_1200

.PHONY: release $(RELEASE_CONFIGS:%=release-%)
release:
	$(call run_steps,release,$(RELEASE_CONFIGS:%=release-%))

$(RELEASE_CONFIGS:%=release-%): release-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --release --out build/release/$*

# CI runs every step, also after a failure, and counts the results. The top is placed on the partition's views,
# so the partition is routed for them. Each speed grade is synthesized, its partition routed for its views, its top
# placed on them, and both levels' early sign-off run on those layouts. Steps on routed layouts run in make signoff. The sign-off groups of both levels
# read only the RTL and the bench, so they run in the background beside the flow's steps, each with its log in
# build/ci; a step that leaves no result counts as failed.
FLOORPLAN_CHECK ?= check-floorplan-ntb_port check-floorplan-ntb_cluster
CI_BACKGROUND := $(LEVELS:%=ci-signoff-%)
CI_GRADE_STEPS := $(LEVELS:%=synth-%) views-ntb_port place-ntb_cluster $(LEVELS:%=early-%)
CI_STEPS := cycle-match reset-pulse reset-pulse-ido $(LEVELS:%=synth-%) place-ntb_port equiv-ntb_port views-ntb_port \
	check-supply-sources place-ntb_cluster check-bump-sources $(LEVELS:%=early-%) $(FLOORPLAN_CHECK) \
	$(foreach grade,$(GRADES),$(CI_GRADE_STEPS:%=grade-$(grade)-%))

.PHONY: ci
ci:
	@mkdir -p build/ci; rm -f build/ci/*.result; passed=0; failed=0; missed=""; \
	for step in $(CI_BACKGROUND); do \
	  echo "== $$step started in the background (build/ci/$$step.log)"; \
	  ( start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; \
	    then echo "passed in $$((SECONDS - start)) s"; else echo "FAILED in $$((SECONDS - start)) s"; fi \
	    > build/ci/$$step.result ) & \
	done; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "== $$step passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); missed="$$missed $$step"; echo "== $$step FAILED in $$((SECONDS - start)) s"; \
	  fi; \
	done; \
	wait; \
	for step in $(CI_BACKGROUND); do \
	  echo "== $$step (background)"; cat build/ci/$$step.log; \
	  result=$$(cat build/ci/$$step.result 2>/dev/null || echo "FAILED: no result"); \
	  echo "== $$step $$result"; \
	  case "$$result" in passed*) passed=$$((passed + 1));; *) failed=$$((failed + 1)); missed="$$missed $$step";; esac; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
