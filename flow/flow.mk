FLOW_THREADS := 6
OPENROAD ?= openroad
NTB_PORT_NETLIST ?= build/ntb_port/synth/ntb_port.v
NTB_PORT_SDC ?= constraints/ntb_port/func.sdc
NTB_PORT_BUILD ?= build/ntb_port
NTB_PORT_SYNTH ?= synth-ntb_port
NTB_PORT_VIEWS ?= $(NTB_PORT_BUILD)/views
NTB_CLUSTER_NETLIST ?= build/ntb_cluster/synth/ntb_cluster.v
NTB_CLUSTER_SDC ?= constraints/ntb_cluster/func.sdc
NTB_CLUSTER_BUILD ?= build/ntb_cluster
NTB_CLUSTER_SYNTH ?= synth-ntb_cluster

FLOW_LIB = $(sort $(wildcard flow/lib/*.tcl))
KLAYOUT ?= klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
PLATFORM_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A stage reruns only when the content of its inputs changes: the stamp holds their hash and is rewritten only when that
# differs, so a fresh checkout with new file dates reuses build/.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(PNR) $(FLOW_THREADS) $(FLOW_HOME)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run_stage,SCRIPT,RESULTS,NETLIST,SDC,MORE_ENVIRONMENT,LOG_NAME)
define run_stage
	@mkdir -p $(@D)
	FLOW_THREADS=$(FLOW_THREADS) FLOW_RESULTS=$(2) FLOW_NETLIST=$(3) FLOW_SDC='$(4)' $(5) $(PNR) $(1) \
	  > $(@D)/$(or $(6),run).log 2>&1 || { rm -f $@; tail -20 $(@D)/$(or $(6),run).log; exit 1; }
endef

# $(call stream_gds,DEF,GDS,TOP,CELLS_WITHOUT_LAYOUT,MORE_LEFS,MORE_GDS)
define stream_gds
	$(KLAYOUT) -b -r flow/lib/stream.py -rd def=$(1) -rd gds=$(2) -rd top=$(3) -rd 'empty=$(4)' \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd 'lefs=$(abspath $(PLATFORM_LEFS) $(5))' \
	  -rd 'cells=$(PLATFORM_GDS) $(6)' \
	  > $(@D)/stream.log 2>&1 || { rm -f $@; tail -20 $(@D)/stream.log; exit 1; }
endef

# partition
$(NTB_PORT_BUILD)/floorplan/inputs.sha: $(FLOW_LIB) flow/ntb_port/setup.tcl flow/ntb_port/floorplan.tcl \
    flow/ntb_port/pdn.tcl flow/ntb_port/pins.tcl $(NTB_PORT_NETLIST) $(NTB_PORT_SDC) FORCE
	$(stamp)

$(NTB_PORT_NETLIST): $(NTB_PORT_SYNTH) ;

$(NTB_PORT_BUILD)/floorplan/ntb_port.odb: $(NTB_PORT_BUILD)/floorplan/inputs.sha
	$(call run_stage,flow/ntb_port/floorplan.tcl,$(NTB_PORT_BUILD),$(NTB_PORT_NETLIST),$(NTB_PORT_SDC))

$(NTB_PORT_BUILD)/place/inputs.sha: $(NTB_PORT_BUILD)/floorplan/inputs.sha flow/ntb_port/place.tcl FORCE
	$(stamp)

$(NTB_PORT_BUILD)/place/ntb_port.odb: $(NTB_PORT_BUILD)/place/inputs.sha | $(NTB_PORT_BUILD)/floorplan/ntb_port.odb
	$(call run_stage,flow/ntb_port/place.tcl,$(NTB_PORT_BUILD),$(NTB_PORT_NETLIST),$(NTB_PORT_SDC))

floorplan-ntb_port: $(NTB_PORT_BUILD)/floorplan/ntb_port.odb
place-ntb_port: $(NTB_PORT_BUILD)/place/ntb_port.odb

# clock tree, routing and the final layout, with its parasitics and GDS
$(NTB_PORT_BUILD)/clock/inputs.sha: $(NTB_PORT_BUILD)/place/inputs.sha flow/ntb_port/clock.tcl FORCE
	$(stamp)

$(NTB_PORT_BUILD)/clock/ntb_port.odb: $(NTB_PORT_BUILD)/clock/inputs.sha | $(NTB_PORT_BUILD)/place/ntb_port.odb
	$(call run_stage,flow/ntb_port/clock.tcl,$(NTB_PORT_BUILD),,$(NTB_PORT_SDC))

$(NTB_PORT_BUILD)/route/inputs.sha: $(NTB_PORT_BUILD)/clock/inputs.sha flow/ntb_port/route.tcl FORCE
	$(stamp)

$(NTB_PORT_BUILD)/route/ntb_port.odb: $(NTB_PORT_BUILD)/route/inputs.sha | $(NTB_PORT_BUILD)/clock/ntb_port.odb
	$(call run_stage,flow/ntb_port/route.tcl,$(NTB_PORT_BUILD),,$(NTB_PORT_SDC))

# hold repair on the routed database, with the margin that the top needs
$(NTB_PORT_BUILD)/eco/inputs.sha: $(NTB_PORT_BUILD)/route/inputs.sha flow/ntb_port/eco.tcl FORCE
	$(stamp)

$(NTB_PORT_BUILD)/eco/ntb_port.odb: $(NTB_PORT_BUILD)/eco/inputs.sha | $(NTB_PORT_BUILD)/route/ntb_port.odb
	$(call run_stage,flow/ntb_port/eco.tcl,$(NTB_PORT_BUILD),,$(NTB_PORT_SDC))

$(NTB_PORT_BUILD)/final/inputs.sha: $(NTB_PORT_BUILD)/eco/inputs.sha flow/ntb_port/finish.tcl flow/lib/stream.py FORCE
	$(stamp)

$(NTB_PORT_BUILD)/final/ntb_port.odb: $(NTB_PORT_BUILD)/final/inputs.sha | $(NTB_PORT_BUILD)/eco/ntb_port.odb
	$(call run_stage,flow/ntb_port/finish.tcl,$(NTB_PORT_BUILD),,$(NTB_PORT_SDC))
	$(call stream_gds,$(@D)/ntb_port.def,$(@D)/ntb_port.gds,ntb_port,fakeram.*)

clock-ntb_port: $(NTB_PORT_BUILD)/clock/ntb_port.odb
route-ntb_port: $(NTB_PORT_BUILD)/route/ntb_port.odb
eco-ntb_port: $(NTB_PORT_BUILD)/eco/ntb_port.odb
final-ntb_port: $(NTB_PORT_BUILD)/final/ntb_port.odb

# floorplan and scan targets on the routed partition
check-routed-ntb_port: $(NTB_PORT_BUILD)/final/ntb_port.odb
	CHECK_DEF=$(NTB_PORT_BUILD)/final/ntb_port.def CHECK_STAGE=routed \
	  $(OPENROAD) -no_splash -exit tests/check_floorplan.tcl

# floorplan and scan targets on the placed partition
check-floorplan-ntb_port: $(NTB_PORT_BUILD)/place/ntb_port.odb
	CHECK_DEF=$(NTB_PORT_BUILD)/place/ntb_port.def CHECK_STAGE=placed \
	  $(OPENROAD) -no_splash -exit tests/check_floorplan.tcl

# pictures go to the level's run records, a speed grade's to its own folder (flow/grade.mk)
PICTURES_ntb_port ?= runs/ntb_port
PICTURES_ntb_cluster ?= runs/ntb_cluster

NTB_PORT_MODULES = u_ing_parse u_xlat_cache u_miss_if u_data_buf u_order_lists u_release u_credit u_egress

pictures-ntb_port: $(NTB_PORT_BUILD)/place/ntb_port.odb
	@mkdir -p $(PICTURES_ntb_port)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(NTB_PORT_BUILD)/place/ntb_port.def PICTURE_PNG=$(PICTURES_ntb_port)/place \
	  PICTURE_GROUPS='$(NTB_PORT_MODULES)' \
	  $(OPENROAD) -gui -no_splash flow/picture.tcl > $(NTB_PORT_BUILD)/place/picture.log 2>&1

pictures-route-ntb_port: $(NTB_PORT_BUILD)/route/ntb_port.odb
	@mkdir -p $(PICTURES_ntb_port)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(NTB_PORT_BUILD)/route/ntb_port.def PICTURE_PNG=$(PICTURES_ntb_port)/route \
	  PICTURE_GROUPS='$(NTB_PORT_MODULES)' \
	  $(OPENROAD) -gui -no_splash flow/picture.tcl > $(NTB_PORT_BUILD)/route/picture.log 2>&1

# The partition's abstract and timing views, from its routed database. Each corner's view is written in a session
# of its own with that corner alone loaded.
NTB_PORT_CORNERS = SS TT FF

$(NTB_PORT_VIEWS)/inputs.sha: $(NTB_PORT_BUILD)/final/inputs.sha $(FLOW_LIB) flow/ntb_port/abstract.tcl \
    flow/ntb_port/timing_model.tcl $(NTB_PORT_SDC) FORCE
	$(stamp)

$(NTB_PORT_VIEWS)/ntb_port.lef: $(NTB_PORT_VIEWS)/inputs.sha | $(NTB_PORT_BUILD)/final/ntb_port.odb
	$(call run_stage,flow/ntb_port/abstract.tcl,$(NTB_PORT_BUILD),,$(NTB_PORT_SDC),FLOW_VIEW=$@,lef)

$(NTB_PORT_VIEWS)/ntb_port_%.lib: $(NTB_PORT_VIEWS)/inputs.sha | $(NTB_PORT_BUILD)/final/ntb_port.odb
	$(call run_stage,flow/ntb_port/timing_model.tcl,$(NTB_PORT_BUILD),,$(NTB_PORT_SDC),FLOW_CORNER=$* FLOW_VIEW=$@,$*)

# the partition's mean register latency, written beside each view by the same session
$(NTB_PORT_VIEWS)/ntb_port_%.latency: $(NTB_PORT_VIEWS)/ntb_port_%.lib
	@[ -s $@ ] || { echo "$@ was not written with $<"; exit 1; }

views-ntb_port: $(NTB_PORT_VIEWS)/ntb_port.lef $(NTB_PORT_CORNERS:%=$(NTB_PORT_VIEWS)/ntb_port_%.lib)

# top
NTB_CLUSTER_SHIFT_SDC ?= constraints/ntb_cluster/shift.sdc
NTB_CLUSTER_ENV = FLOW_PARTITION_VIEWS=$(NTB_PORT_VIEWS) FLOW_SHIFT_SDC=$(NTB_CLUSTER_SHIFT_SDC)

$(NTB_CLUSTER_BUILD)/floorplan/inputs.sha: $(FLOW_LIB) flow/ntb_cluster/setup.tcl flow/ntb_cluster/floorplan.tcl \
    flow/ntb_cluster/pdn.tcl flow/ntb_cluster/pins.tcl $(NTB_CLUSTER_NETLIST) $(NTB_CLUSTER_SDC) \
    $(NTB_PORT_VIEWS)/ntb_port.lef $(NTB_PORT_VIEWS)/ntb_port_SS.lib FORCE
	$(stamp)

$(NTB_CLUSTER_NETLIST): $(NTB_CLUSTER_SYNTH) ;

$(NTB_CLUSTER_BUILD)/floorplan/ntb_cluster.odb: $(NTB_CLUSTER_BUILD)/floorplan/inputs.sha
	$(call run_stage,flow/ntb_cluster/floorplan.tcl,$(NTB_CLUSTER_BUILD),$(NTB_CLUSTER_NETLIST),$(NTB_CLUSTER_SDC),\
	  $(NTB_CLUSTER_ENV))

$(NTB_CLUSTER_BUILD)/place/inputs.sha: $(NTB_CLUSTER_BUILD)/floorplan/inputs.sha flow/ntb_cluster/place.tcl \
    flow/ntb_cluster/scan.tcl FORCE
	$(stamp)

$(NTB_CLUSTER_BUILD)/place/ntb_cluster.odb: $(NTB_CLUSTER_BUILD)/place/inputs.sha \
    | $(NTB_CLUSTER_BUILD)/floorplan/ntb_cluster.odb
	$(call run_stage,flow/ntb_cluster/place.tcl,$(NTB_CLUSTER_BUILD),$(NTB_CLUSTER_NETLIST),$(NTB_CLUSTER_SDC),\
	  $(NTB_CLUSTER_ENV))

floorplan-ntb_cluster: $(NTB_CLUSTER_BUILD)/floorplan/ntb_cluster.odb
place-ntb_cluster: $(NTB_CLUSTER_BUILD)/place/ntb_cluster.odb

# clock tree, routing and the final layout, merged with the partition's GDS
$(NTB_CLUSTER_BUILD)/clock/inputs.sha: $(NTB_CLUSTER_BUILD)/place/inputs.sha flow/ntb_cluster/clock.tcl \
    $(NTB_PORT_VIEWS)/ntb_port_FF.lib $(NTB_PORT_VIEWS)/ntb_port_SS.latency $(NTB_CLUSTER_SHIFT_SDC) FORCE
	$(stamp)

$(NTB_CLUSTER_BUILD)/clock/ntb_cluster.odb: $(NTB_CLUSTER_BUILD)/clock/inputs.sha | $(NTB_CLUSTER_BUILD)/place/ntb_cluster.odb
	$(call run_stage,flow/ntb_cluster/clock.tcl,$(NTB_CLUSTER_BUILD),,$(NTB_CLUSTER_SDC),$(NTB_CLUSTER_ENV))

$(NTB_CLUSTER_BUILD)/route/inputs.sha: $(NTB_CLUSTER_BUILD)/clock/inputs.sha flow/ntb_cluster/route.tcl tools/tools.mk FORCE
	$(stamp)

$(NTB_CLUSTER_BUILD)/route/ntb_cluster.odb: $(NTB_CLUSTER_BUILD)/route/inputs.sha | $(NTB_CLUSTER_BUILD)/clock/ntb_cluster.odb
	$(call run_stage,flow/ntb_cluster/route.tcl,$(NTB_CLUSTER_BUILD),,$(NTB_CLUSTER_SDC),\
	  $(NTB_CLUSTER_ENV) FLOW_HOLD_OPTIONS='$(PNR_HOLD_UNDER_MARGIN_ONLY)')

$(NTB_CLUSTER_BUILD)/final/inputs.sha: $(NTB_CLUSTER_BUILD)/route/inputs.sha flow/ntb_cluster/finish.tcl flow/lib/stream.py \
    $(NTB_PORT_BUILD)/final/inputs.sha FORCE
	$(stamp)

$(NTB_CLUSTER_BUILD)/final/ntb_cluster.odb: $(NTB_CLUSTER_BUILD)/final/inputs.sha | $(NTB_CLUSTER_BUILD)/route/ntb_cluster.odb \
    $(NTB_PORT_BUILD)/final/ntb_port.odb
	$(call run_stage,flow/ntb_cluster/finish.tcl,$(NTB_CLUSTER_BUILD),,$(NTB_CLUSTER_SDC),$(NTB_CLUSTER_ENV))
	$(call stream_gds,$(@D)/ntb_cluster.def,$(@D)/ntb_cluster.gds,ntb_cluster,fakeram.*,\
	  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(abspath $(NTB_PORT_VIEWS)/ntb_port.lef),$(NTB_PORT_BUILD)/final/ntb_port.gds)

# the top's hand-off views, each corner's in a session of its own
NTB_CLUSTER_VIEWS ?= $(NTB_CLUSTER_BUILD)/views

$(NTB_CLUSTER_VIEWS)/inputs.sha: $(NTB_CLUSTER_BUILD)/final/inputs.sha $(FLOW_LIB) flow/ntb_cluster/abstract.tcl \
    flow/ntb_cluster/timing_model.tcl $(NTB_CLUSTER_SDC) FORCE
	$(stamp)

$(NTB_CLUSTER_VIEWS)/ntb_cluster.lef: $(NTB_CLUSTER_VIEWS)/inputs.sha | $(NTB_CLUSTER_BUILD)/final/ntb_cluster.odb
	$(call run_stage,flow/ntb_cluster/abstract.tcl,$(NTB_CLUSTER_BUILD),,$(NTB_CLUSTER_SDC),$(NTB_CLUSTER_ENV) FLOW_VIEW=$@,lef)

$(NTB_CLUSTER_VIEWS)/ntb_cluster_%.lib: $(NTB_CLUSTER_VIEWS)/inputs.sha | $(NTB_CLUSTER_BUILD)/final/ntb_cluster.odb \
    $(NTB_PORT_VIEWS)/ntb_port_%.lib
	$(call run_stage,flow/ntb_cluster/timing_model.tcl,$(NTB_CLUSTER_BUILD),,$(NTB_CLUSTER_SDC),\
	  $(NTB_CLUSTER_ENV) FLOW_CORNER=$* FLOW_VIEW=$@,$*)

views-ntb_cluster: $(NTB_CLUSTER_VIEWS)/ntb_cluster.lef $(NTB_PORT_CORNERS:%=$(NTB_CLUSTER_VIEWS)/ntb_cluster_%.lib)

clock-ntb_cluster: $(NTB_CLUSTER_BUILD)/clock/ntb_cluster.odb
route-ntb_cluster: $(NTB_CLUSTER_BUILD)/route/ntb_cluster.odb
final-ntb_cluster: $(NTB_CLUSTER_BUILD)/final/ntb_cluster.odb

# the core clock's arrivals on the routed top, for the clock tree record (runs/ntb_cluster/clock_tree.rst)
clock-record-ntb_cluster: $(NTB_CLUSTER_BUILD)/final/ntb_cluster.odb
	FLOW_THREADS=$(FLOW_THREADS) FLOW_RESULTS=$(NTB_CLUSTER_BUILD) FLOW_SDC=$(NTB_CLUSTER_SDC) $(NTB_CLUSTER_ENV) \
	  $(PNR) flow/ntb_cluster/clock_record.tcl > $(NTB_CLUSTER_BUILD)/final/clock_record.log 2>&1 \
	  || { tail -20 $(NTB_CLUSTER_BUILD)/final/clock_record.log; exit 1; }
	@sed -n '/^== SS/,$$p' $(NTB_CLUSTER_BUILD)/final/clock_record.log | tee $(NTB_CLUSTER_BUILD)/final/clock_record.txt

# The top's sign-off configuration carries the bump points that the floorplan writes.
check-bump-sources: $(NTB_CLUSTER_BUILD)/floorplan/ntb_cluster.odb
	python3 flow/ntb_cluster/bump_sources.py $(NTB_CLUSTER_BUILD)/floorplan/bump_sources.toml signoff/ntb_cluster.common.toml --check

# the partition's sign-off feed points against the M6 supply straps of its abstract
check-supply-sources: $(NTB_PORT_VIEWS)/ntb_port.lef
	python3 flow/ntb_port/supply_sources.py $(NTB_PORT_VIEWS)/ntb_port.lef signoff/ntb_port.common.toml

# floorplan and scan targets on the placed top
check-floorplan-ntb_cluster: $(NTB_CLUSTER_BUILD)/place/ntb_cluster.odb
	CHECK_DEF=$(NTB_CLUSTER_BUILD)/place/ntb_cluster.def CHECK_PARTITION_LEF=$(NTB_PORT_VIEWS)/ntb_port.lef \
	  $(OPENROAD) -no_splash -exit tests/check_floorplan_top.tcl

NTB_CLUSTER_GROUPS = u_walker u_apb_regs u_apb_core port_mfill walk_mreq input output

pictures-ntb_cluster: $(NTB_CLUSTER_BUILD)/place/ntb_cluster.odb
	@mkdir -p $(PICTURES_ntb_cluster)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(NTB_CLUSTER_BUILD)/place/ntb_cluster.def PICTURE_PNG=$(PICTURES_ntb_cluster)/place \
	  PICTURE_LEFS=$(NTB_PORT_VIEWS)/ntb_port.lef PICTURE_GROUPS='$(NTB_CLUSTER_GROUPS)' PICTURE_GRID_LAYERS='M7 M8 M9' \
	  $(OPENROAD) -gui -no_splash flow/picture.tcl > $(NTB_CLUSTER_BUILD)/place/picture.log 2>&1

pictures-route-ntb_cluster: $(NTB_CLUSTER_BUILD)/final/ntb_cluster.odb
	@mkdir -p $(PICTURES_ntb_cluster)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(NTB_CLUSTER_BUILD)/final/ntb_cluster.def PICTURE_PNG=$(PICTURES_ntb_cluster)/route \
	  PICTURE_LEFS=$(NTB_PORT_VIEWS)/ntb_port.lef PICTURE_GROUPS='$(NTB_CLUSTER_GROUPS)' PICTURE_GRID_LAYERS='M7 M8 M9' \
	  $(OPENROAD) -gui -no_splash flow/picture.tcl > $(NTB_CLUSTER_BUILD)/final/picture.log 2>&1

# The path classes of each stage's near-path report, in the order of the flow (flow/path_classes.py), for the run
# records; the first placement's are those of place/legal, before any repair.
NEAR_PATH_REPORTS := place/legal place/ clock/tree clock/ route/global route/repaired route/detailed route/ eco/before eco/ \
  final/
.PHONY: path-classes-ntb_port path-classes-ntb_cluster
path-classes-ntb_port path-classes-ntb_cluster: path-classes-%:
	@found=0; for report in $(NEAR_PATH_REPORTS); do \
	  case $$report in */) file=$(LEVEL_BUILD_$*)/$${report%/}/near_paths.rpt;; *) file=$(LEVEL_BUILD_$*)/$${report%/*}/$${report#*/}_near_paths.rpt;; esac; \
	  [ -f $$file ] || continue; found=$$((found + 1)); \
	  python3 flow/path_classes.py $$file $(PATH_CLASSES_ARGS) || exit 1; echo; \
	done; \
	[ $$found -gt 0 ] || { echo "path-classes-$*: no near-path report in $(LEVEL_BUILD_$*)"; exit 1; }

.PHONY: floorplan-ntb_port place-ntb_port check-floorplan-ntb_port pictures-ntb_port views-ntb_port \
  clock-ntb_port route-ntb_port eco-ntb_port final-ntb_port check-routed-ntb_port pictures-route-ntb_port \
  floorplan-ntb_cluster place-ntb_cluster clock-ntb_cluster route-ntb_cluster final-ntb_cluster views-ntb_cluster \
  check-floorplan-ntb_cluster check-bump-sources check-supply-sources pictures-ntb_cluster pictures-route-ntb_cluster clock-record-ntb_cluster \
  FORCE
FORCE:
