FLOW_THREADS := 6
OPENROAD ?= openroad
NTB_PORT_NETLIST ?= build/ntb_port/synth/ntb_port.v
NTB_PORT_SDC ?= constraints/ntb_port/func.sdc
NTB_PORT_BUILD ?= build/ntb_port
NTB_PORT_SYNTH ?= synth-ntb_port

FLOW_LIB = $(sort $(wildcard flow/lib/*.tcl))

# A stage reruns only when the content of its inputs changes: the stamp holds their hash and is rewritten only when that
# differs, so a fresh checkout with new file dates reuses build/.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(PNR) $(FLOW_THREADS) $(FLOW_HOME)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(@D)
	FLOW_THREADS=$(FLOW_THREADS) FLOW_RESULTS=$(NTB_PORT_BUILD) FLOW_NETLIST=$(NTB_PORT_NETLIST) \
	  FLOW_SDC='$(NTB_PORT_SDC)' $(PNR) $(1) > $(@D)/run.log 2>&1 || { rm -f $@; tail -20 $(@D)/run.log; exit 1; }
endef

$(NTB_PORT_BUILD)/floorplan/inputs.sha: $(FLOW_LIB) flow/ntb_port/setup.tcl flow/ntb_port/floorplan.tcl \
    flow/ntb_port/pdn.tcl flow/ntb_port/pins.tcl $(NTB_PORT_NETLIST) $(NTB_PORT_SDC) FORCE
	$(stamp)

$(NTB_PORT_NETLIST): $(NTB_PORT_SYNTH) ;

$(NTB_PORT_BUILD)/floorplan/ntb_port.odb: $(NTB_PORT_BUILD)/floorplan/inputs.sha
	$(call run_stage,flow/ntb_port/floorplan.tcl)

$(NTB_PORT_BUILD)/place/inputs.sha: $(NTB_PORT_BUILD)/floorplan/inputs.sha flow/ntb_port/place.tcl \
    flow/ntb_port/pins.tcl FORCE
	$(stamp)

$(NTB_PORT_BUILD)/place/ntb_port.odb: $(NTB_PORT_BUILD)/place/inputs.sha | $(NTB_PORT_BUILD)/floorplan/ntb_port.odb
	$(call run_stage,flow/ntb_port/place.tcl)

floorplan-ntb_port: $(NTB_PORT_BUILD)/floorplan/ntb_port.odb
place-ntb_port: $(NTB_PORT_BUILD)/place/ntb_port.odb

# floorplan and scan targets on the placed partition
check-floorplan-ntb_port: $(NTB_PORT_BUILD)/place/ntb_port.odb
	CHECK_DEF=$(NTB_PORT_BUILD)/place/ntb_port.def CHECK_STAGE=placed \
	  $(OPENROAD) -no_splash -exit tests/check_floorplan.tcl

NTB_PORT_MODULES = u_ing_parse u_xlat_cache u_miss_if u_data_buf u_order_lists u_release u_credit u_egress

pictures-ntb_port: $(NTB_PORT_BUILD)/place/ntb_port.odb
	@mkdir -p runs/ntb_port
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(NTB_PORT_BUILD)/place/ntb_port.def PICTURE_PNG=runs/ntb_port/place \
	  PICTURE_GROUPS='$(NTB_PORT_MODULES)' \
	  $(OPENROAD) -gui -no_splash flow/picture.tcl > $(NTB_PORT_BUILD)/place/picture.log 2>&1

.PHONY: floorplan-ntb_port place-ntb_port check-floorplan-ntb_port pictures-ntb_port FORCE
FORCE:
