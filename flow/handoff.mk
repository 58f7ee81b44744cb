# Hand-off: one folder per revision with the databases, layouts, views, netlists, parasitics and constraints of both
# levels, the sign-off reports of timing, clocks and IR drop, and the cycle-match result, with a list of its files.
# Every file must exist; the target builds nothing of the layouts and fails on the first one missing.
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# $(call handoff_files,PARTITION_BUILD,PARTITION_VIEWS,TOP_BUILD,TOP_VIEWS,CONSTRAINTS_SUFFIX)
handoff_files = \
  $(1)/final/ntb_port.odb $(1)/final/ntb_port.def $(1)/final/ntb_port.gds $(1)/final/ntb_port.v $(1)/final/ntb_port.spef \
  $(2)/ntb_port.lef $(HANDOFF_CORNERS:%=$(2)/ntb_port_%.lib) \
  $(3)/final/ntb_cluster.odb $(3)/final/ntb_cluster.def $(3)/final/ntb_cluster.gds $(3)/final/ntb_cluster.v \
  $(3)/final/ntb_cluster.spef $(4)/ntb_cluster.lef $(HANDOFF_CORNERS:%=$(4)/ntb_cluster_%.lib) \
  $(foreach mode,$(HANDOFF_MODES),constraints/ntb_port$(5)/$(mode).sdc constraints/ntb_cluster$(5)/$(mode).sdc)

# $(call handoff_reports,SIGNOFF_FOLDER): each level's sign-off report with its clock figures, timing paths by mode
# and corner, and IR drop
handoff_reports = $(1)/report.json $(1)/ir/VDD.voltage.csv $(1)/ir/VSS.voltage.csv \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(foreach report,setup hold,$(1)/timing/$(mode)/$(corner)/$(report).rpt)))

# $(call handoff_checks,CHECKS_FOLDER): the clock tree, flat timing and summed IR drop over both levels
handoff_checks = $(1)/check-clock-tree.log $(1)/check-flat-timing.log $(1)/check-ir.log $(1)/flat/func/clock_arrivals.tsv

HANDOFF_base = $(call handoff_files,$(NTB_PORT_BUILD),$(NTB_PORT_VIEWS),$(NTB_CLUSTER_BUILD),$(NTB_CLUSTER_VIEWS))
HANDOFF_base_REPORTS = $(call handoff_reports,$(NTB_PORT_BUILD)/signoff) $(call handoff_reports,$(NTB_CLUSTER_BUILD)/signoff) \
  $(call handoff_checks,$(CHECKS_BUILD))
HANDOFF_ido = $(call handoff_files,$(ECO_PARTITION),$(ECO_PARTITION_VIEWS),$(ECO_TOP),$(ECO_TOP)/views)
HANDOFF_ido_REPORTS = $(call handoff_reports,$(ECO_PARTITION)/signoff) $(call handoff_reports,$(ECO_TOP)/signoff) \
  $(call handoff_checks,$(ECO_BUILD)/checks)
# a speed grade's folder is gathered with GRADE set (flow/grade.mk), which points the base's folders at the grade's
$(foreach grade,$(GRADES),$(eval HANDOFF_$(grade) = $$(call handoff_files,$$(NTB_PORT_BUILD),$$(NTB_PORT_VIEWS),\
  $$(NTB_CLUSTER_BUILD),$$(NTB_CLUSTER_VIEWS),_$(grade))))
$(foreach grade,$(GRADES),$(eval HANDOFF_$(grade)_REPORTS = $$(HANDOFF_base_REPORTS)))

.PHONY: handoff $(addprefix handoff-,base ido $(GRADES))
handoff: handoff-base handoff-ido

handoff-base: cycle-match
handoff-ido: cycle-match-ido
$(GRADES:%=handoff-%): cycle-match

$(addprefix handoff-,base ido $(GRADES)): handoff-%:
	@$(if $(filter $*,$(GRADES)),[ "$(GRADE)" = "$*" ] || { echo "handoff $*: run it as make handoff-$* GRADE=$*"; exit 1; },\
	  [ -z "$(GRADE)" ] || { echo "handoff $*: not with GRADE=$(GRADE)"; exit 1; })
	@rm -rf $(HANDOFF)/$*
	@mkdir -p $(HANDOFF)/$*/ntb_port $(HANDOFF)/$*/ntb_cluster $(HANDOFF)/$*/constraints $(HANDOFF)/$*/reports
	@for file in $(HANDOFF_$*); do \
	  [ -s $$file ] || { echo "handoff $*: $$file is missing"; exit 1; }; \
	  case $$file in \
	    constraints/*) mkdir -p $(HANDOFF)/$*/$$(dirname $$file); cp $$file $(HANDOFF)/$*/$$file;; \
	    *ntb_cluster*) cp $$file $(HANDOFF)/$*/ntb_cluster/;; \
	    *) cp $$file $(HANDOFF)/$*/ntb_port/;; \
	  esac; \
	done
	@for file in $(HANDOFF_$*_REPORTS); do \
	  [ -s $$file ] || { echo "handoff $*: report $$file is missing"; exit 1; }; \
	  target=$(HANDOFF)/$*/reports/$$(echo $$file | sed -e 's#^build/##' -e 's#/signoff/#/#'); \
	  mkdir -p $$(dirname $$target); cp $$file $$target; \
	done
	@cp $(if $(filter ido,$*),$(ECO_BUILD)/cycle_match,$(CYCLE_MATCH_BUILD))/sim-*.log $(HANDOFF)/$*/reports/
	@cd $(HANDOFF)/$* && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "handoff $*: $$(wc -l < $(HANDOFF)/$*/MANIFEST) files in $(HANDOFF)/$*"
