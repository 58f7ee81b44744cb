# The ECO revision's sources: a copy of rtl/, tb/ and the design files with the patches of eco/ido applied in name
# order. The design files of the copy name the copied sources, so that synthesis, the simulator and sign-off read
# the patched revision from them.
ECO_NAME := ido
ECO_BUILD := build/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/models/*.sv tb/ref/*.sv designs/*.json)) $(ECO_PATCHES)

.PHONY: eco-sources
eco-sources:
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco-sources: no patches in eco/$(ECO_NAME)"; exit 1; }
	@sum=$$(cat $(ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(ECO_SRC)/stamp 2>/dev/null)" = "$$sum" ]; then \
	  echo "eco-sources: inputs unchanged"; exit 0; \
	fi; \
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb designs $(ECO_SRC)/ || exit 1; \
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	    || { cat $(ECO_SRC)/patch.log; echo "eco-sources: $$patch does not apply"; exit 1; }; \
	  echo "eco-sources: applied $$patch"; \
	done; \
	for design in $(ECO_SRC)/designs/*.json; do \
	  sed -i -e 's#"rtl/#"$(ECO_SRC)/rtl/#g' -e 's#"tb/#"$(ECO_SRC)/tb/#g' $$design || exit 1; \
	done; \
	echo $$sum > $(ECO_SRC)/stamp

# The ECO revision against the base revision's frozen reference, cycle by cycle, with IDO clear: there it must act
# as the base revision. With IDO set the bypass changes the order by design.
.PHONY: cycle-match-ido
cycle-match-ido: eco-sources
	@$(MAKE) --no-print-directory cycle-match CYCLE_MATCH_BUILD=$(ECO_BUILD)/cycle_match CYCLE_MATCH_ARGS=+ido_clear \
	  CYCLE_MATCH_RTL="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(ECO_SRC)/designs/ntb_port.json)"

# The ECO revision advertises one posted header credit fewer than it has slots. With the transaction layer at
# the full 28, the wrap case must make the header store report a held slot written, so this run passes only
# when that assertion fires. Set IDO_WRAP_CREDITS=27 to see it fail.
IDO_WRAP_CREDITS := 28

.PHONY: bench-ido-wrap
bench-ido-wrap: eco-sources
	@$(MAKE) --no-print-directory tb-files TB_DESIGN=$(ECO_SRC)/designs/ntb_cluster.json TB_BUILD=$(ECO_BUILD)/tb
	@log=$(ECO_BUILD)/tb/ido_wrap-$(IDO_WRAP_CREDITS).log; \
	$(SIM) $(SIM_FILES) $(ECO_BUILD)/tb/files.f $(SIM_TOP) ntb_tb $(SIM_BENCH_FLAGS) +test=ido_wrap +seed=1 \
	  +period_ns=$(TB_PERIOD_NS) +ido_bypass +posted_hdr_credits=$(IDO_WRAP_CREDITS) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'posted slot [0-9]* written while its TLP is held' $$log; then \
	  echo "bench-ido-wrap: pass, $$(grep -c 'posted slot [0-9]* written while its TLP is held' $$log) held slots written at $(IDO_WRAP_CREDITS) credits"; \
	else \
	  echo "bench-ido-wrap: FAIL, no held slot written at $(IDO_WRAP_CREDITS) credits (exit $$status, $$log)"; \
	  exit 1; \
	fi

# The ECO revision's partition is made once on the base's routed database: the changed RTL is synthesized, the patch
# toward that netlist is proved net by net (a SAT solver from python-sat, in a virtual environment of its own), and
# the stage applies it, places and routes the new cells and repairs the new paths.
ECO_PARTITION := $(ECO_BUILD)/ntb_port
# the nets at which the change enters the base revision's logic: synthesis keeps them, and only they take over
ECO_KEEP_NETS := eco/$(ECO_NAME)/keep_nets.txt
ECO_VENV := build/eco-venv
ECO_PYTHON := $(ECO_VENV)/bin/python
ECO_SAT_VERSION := 1.9.dev24
ECO_LIBERTY = $(foreach group,AO_%_211120 OA_%_211120 SIMPLE_%_211120 INVBUF_%_220122 SEQ_%_220123,\
  $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_SS_nldm,$(group)).lib*)))

$(ECO_PYTHON):
	python3 -m venv $(ECO_VENV)
	$(ECO_VENV)/bin/pip install --quiet python-sat==$(ECO_SAT_VERSION)

.PHONY: synth-ido patch-ido eco-ido final-ido views-ido equiv-ido
synth-ido: eco-sources
	@mkdir -p $(ECO_PARTITION)/synth
	@files="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(ECO_SRC)/designs/ntb_port.json)"; \
	if $(call stale,$(ECO_PARTITION)/synth/stamp,$$files $(TAP_NETS_ntb_port) $(ECO_KEEP_NETS) constraints/ntb_port/func.sdc tools/synth.tcl tools/tools.mk,\
	    $(ECO_PARTITION)/synth/ntb_port.v,$(SYNTH) $(SYNTH_THREADS) $(SYNTH_VERSION)); then \
	  echo "synthesis of the ECO revision's ntb_port"; \
	  rm -f $(ECO_PARTITION)/synth/stamp; \
	  SYNTH_KEEP_NETS='$(TAP_NETS_ntb_port) $(ECO_KEEP_NETS)' $(SYNTH) ntb_port $(ECO_PARTITION)/synth constraints/ntb_port/func.sdc $(SYNTH_THREADS) $$files \
	    > $(ECO_PARTITION)/synth/synth.log 2>&1 || { tail -20 $(ECO_PARTITION)/synth/synth.log; exit 1; }; \
	  echo $$sum > $(ECO_PARTITION)/synth/stamp; \
	else \
	  echo "synthesis of the ECO revision's ntb_port: inputs unchanged"; \
	fi
	@grep -h $(SYNTH_SUMMARY) $(ECO_PARTITION)/synth/synth.log | cut -c1-200

patch-ido: synth-ido $(ECO_PYTHON) $(NTB_PORT_BUILD)/final/ntb_port.odb
	@mkdir -p $(ECO_PARTITION)/patch
	@inputs="$(NTB_PORT_BUILD)/final/ntb_port.v $(ECO_PARTITION)/synth/ntb_port.v $(ECO_KEEP_NETS) flow/eco/sat_patch.py flow/eco/netlists.py"; \
	if $(call stale,$(ECO_PARTITION)/patch/stamp,$$inputs,$(ECO_PARTITION)/patch/patch.tcl,$(ECO_SAT_VERSION)); then \
	  rm -f $(ECO_PARTITION)/patch/stamp; \
	  $(ECO_PYTHON) flow/eco/sat_patch.py --base $(NTB_PORT_BUILD)/final/ntb_port.v \
	    --new $(ECO_PARTITION)/synth/ntb_port.v --liberty $(ECO_LIBERTY) --ignore 'port:scan_out*' \
	    --take-over $(ECO_KEEP_NETS) \
	    --tcl $(ECO_PARTITION)/patch/patch.tcl --report $(ECO_PARTITION)/patch/patch.rpt \
	    > $(ECO_PARTITION)/patch/run.log 2>&1 || { tail -5 $(ECO_PARTITION)/patch/run.log; exit 1; }; \
	  echo $$sum > $(ECO_PARTITION)/patch/stamp; \
	fi
	@cat $(ECO_PARTITION)/patch/run.log

$(ECO_PARTITION)/eco/inputs.sha: $(NTB_PORT_BUILD)/final/inputs.sha flow/ntb_port/ido.tcl flow/eco/patch.tcl FORCE
	$(stamp)

eco-ido: patch-ido $(ECO_PARTITION)/eco/inputs.sha
	@if ! [ -s $(ECO_PARTITION)/eco/ntb_port.odb ] || \
	    ! cmp -s $(ECO_PARTITION)/eco/inputs.sha $(ECO_PARTITION)/eco/done.sha || \
	    ! cmp -s $(ECO_PARTITION)/patch/stamp $(ECO_PARTITION)/eco/patch.sha; then \
	  FLOW_THREADS=$(FLOW_THREADS) FLOW_BASE=$(NTB_PORT_BUILD) FLOW_RESULTS=$(ECO_PARTITION) \
	    FLOW_PATCH=$(ECO_PARTITION)/patch/patch.tcl FLOW_SDC='$(NTB_PORT_SDC)' $(PNR) flow/ntb_port/ido.tcl \
	    > $(ECO_PARTITION)/eco/run.log 2>&1 || { tail -20 $(ECO_PARTITION)/eco/run.log; exit 1; }; \
	  cp $(ECO_PARTITION)/eco/inputs.sha $(ECO_PARTITION)/eco/done.sha; \
	  cp $(ECO_PARTITION)/patch/stamp $(ECO_PARTITION)/eco/patch.sha; \
	fi
	@grep '^eco:' $(ECO_PARTITION)/eco/run.log

final-ido: eco-ido
	@mkdir -p $(ECO_PARTITION)/final
	@if ! [ -s $(ECO_PARTITION)/final/ntb_port.gds ] || ! cmp -s $(ECO_PARTITION)/eco/done.sha $(ECO_PARTITION)/final/done.sha \
	    || ! cmp -s $(ECO_PARTITION)/eco/patch.sha $(ECO_PARTITION)/final/patch.sha; then \
	  FLOW_THREADS=$(FLOW_THREADS) FLOW_RESULTS=$(ECO_PARTITION) FLOW_SDC='$(NTB_PORT_SDC)' $(PNR) flow/ntb_port/finish.tcl \
	    > $(ECO_PARTITION)/final/run.log 2>&1 || { tail -20 $(ECO_PARTITION)/final/run.log; exit 1; }; \
	  $(KLAYOUT) -b -r flow/lib/stream.py -rd def=$(ECO_PARTITION)/final/ntb_port.def \
	    -rd gds=$(ECO_PARTITION)/final/ntb_port.gds -rd top=ntb_port -rd 'empty=fakeram.*' \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd 'lefs=$(abspath $(PLATFORM_LEFS))' -rd 'cells=$(PLATFORM_GDS)' \
	    > $(ECO_PARTITION)/final/stream.log 2>&1 || { tail -20 $(ECO_PARTITION)/final/stream.log; exit 1; }; \
	  cp $(ECO_PARTITION)/eco/done.sha $(ECO_PARTITION)/final/done.sha; \
	  cp $(ECO_PARTITION)/eco/patch.sha $(ECO_PARTITION)/final/patch.sha; \
	fi
	@grep '^final:' $(ECO_PARTITION)/final/run.log

# the ECO netlist against the changed RTL, from a reset, since its chains hold spare flops that nothing shows
equiv-ido: final-ido
	@EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_RESET=2 $(EQUIV) ntb_port $(ECO_PARTITION)/final/ntb_port.v $(ECO_PARTITION)/synth/stages \
	  $(ECO_PARTITION)/equiv $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(ECO_SRC)/designs/ntb_port.json)

# the ECO partition's abstract and timing views, each corner in a session of its own
ECO_PARTITION_VIEWS := $(ECO_PARTITION)/views
views-ido: final-ido
	@mkdir -p $(ECO_PARTITION_VIEWS)
	@if ! [ -s $(ECO_PARTITION_VIEWS)/ntb_port_FF.lib ] || ! cmp -s $(ECO_PARTITION)/final/done.sha $(ECO_PARTITION_VIEWS)/done.sha \
	    || ! cmp -s $(ECO_PARTITION)/final/patch.sha $(ECO_PARTITION_VIEWS)/patch.sha; then \
	  FLOW_THREADS=$(FLOW_THREADS) FLOW_RESULTS=$(ECO_PARTITION) FLOW_SDC='$(NTB_PORT_SDC)' \
	    FLOW_VIEW=$(ECO_PARTITION_VIEWS)/ntb_port.lef $(PNR) flow/ntb_port/abstract.tcl \
	    > $(ECO_PARTITION_VIEWS)/lef.log 2>&1 || { tail -20 $(ECO_PARTITION_VIEWS)/lef.log; exit 1; }; \
	  for corner in $(NTB_PORT_CORNERS); do \
	    FLOW_THREADS=$(FLOW_THREADS) FLOW_RESULTS=$(ECO_PARTITION) FLOW_SDC='$(NTB_PORT_SDC)' FLOW_CORNER=$$corner \
	      FLOW_VIEW=$(ECO_PARTITION_VIEWS)/ntb_port_$$corner.lib $(PNR) flow/ntb_port/timing_model.tcl \
	      > $(ECO_PARTITION_VIEWS)/$$corner.log 2>&1 || { tail -20 $(ECO_PARTITION_VIEWS)/$$corner.log; exit 1; }; \
	  done; \
	  cp $(ECO_PARTITION)/final/done.sha $(ECO_PARTITION_VIEWS)/done.sha; \
	  cp $(ECO_PARTITION)/final/patch.sha $(ECO_PARTITION_VIEWS)/patch.sha; \
	fi
	@ls $(ECO_PARTITION_VIEWS)

# The ECO revision's top is the base top's layout with the ECO partition inside: its GDS is streamed again with the
# ECO partition's GDS, and its timing views are written again from the ECO partition's views.
ECO_TOP := $(ECO_BUILD)/ntb_cluster

.PHONY: final-ido-top views-ido-top
final-ido-top: final-ido views-ido $(NTB_CLUSTER_BUILD)/final/ntb_cluster.odb
	@mkdir -p $(ECO_TOP)/final
	@for file in ntb_cluster.odb ntb_cluster.def ntb_cluster.v ntb_cluster.spef; do \
	  cmp -s $(NTB_CLUSTER_BUILD)/final/$$file $(ECO_TOP)/final/$$file || cp $(NTB_CLUSTER_BUILD)/final/$$file $(ECO_TOP)/final/; \
	done
	@$(KLAYOUT) -b -r flow/lib/stream.py -rd def=$(ECO_TOP)/final/ntb_cluster.def -rd gds=$(ECO_TOP)/final/ntb_cluster.gds \
	  -rd top=ntb_cluster -rd 'empty=fakeram.*' -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd 'lefs=$(abspath $(PLATFORM_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(ECO_PARTITION_VIEWS)/ntb_port.lef)' \
	  -rd 'cells=$(PLATFORM_GDS) $(ECO_PARTITION)/final/ntb_port.gds' > $(ECO_TOP)/final/stream.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/final/stream.log; exit 1; }
	@ls -la $(ECO_TOP)/final/ntb_cluster.gds

views-ido-top: final-ido-top
	@mkdir -p $(ECO_TOP)/views
	@FLOW_THREADS=$(FLOW_THREADS) FLOW_RESULTS=$(ECO_TOP) FLOW_SDC='$(NTB_CLUSTER_SDC)' FLOW_PARTITION_VIEWS=$(ECO_PARTITION_VIEWS) \
	  FLOW_VIEW=$(ECO_TOP)/views/ntb_cluster.lef $(PNR) flow/ntb_cluster/abstract.tcl > $(ECO_TOP)/views/lef.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/views/lef.log; exit 1; }
	@for corner in $(NTB_PORT_CORNERS); do \
	  FLOW_THREADS=$(FLOW_THREADS) FLOW_RESULTS=$(ECO_TOP) FLOW_SDC='$(NTB_CLUSTER_SDC)' \
	    FLOW_PARTITION_VIEWS=$(ECO_PARTITION_VIEWS) FLOW_CORNER=$$corner FLOW_VIEW=$(ECO_TOP)/views/ntb_cluster_$$corner.lib \
	    $(PNR) flow/ntb_cluster/timing_model.tcl > $(ECO_TOP)/views/$$corner.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/views/$$corner.log; exit 1; }; \
	done
	@ls $(ECO_TOP)/views

# sign-off of the ECO revision, partition first, since the top reads the partition's report
.PHONY: signoff-ntb_port_ido signoff-ntb_cluster_ido
signoff-ntb_port_ido:
	$(SIGNOFF) run signoff/ntb_port_ido.toml -j $(SIGNOFF_CORES) --record --out $(ECO_PARTITION)/signoff

signoff-ntb_cluster_ido:
	@mkdir -p build
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/ntb_cluster_ido.toml -j $(SIGNOFF_CORES) --record --out $(ECO_TOP)/signoff

# The project's checks on the ECO revision's layouts: flat timing, clock, SLVT, utilization, channels and IR of both
# levels, then scan shift through the lengthened chains and the four-state reset runs, each in folders of their own.
ECO_CHECKS_VARS = CHECKS_BUILD=$(ECO_BUILD)/checks \
  CHECKS_TOP_NETLIST=$(ECO_TOP)/final/ntb_cluster.v CHECKS_TOP_PARASITICS=$(ECO_TOP)/signoff/parasitics \
  CHECKS_TOP_DEF=$(ECO_TOP)/final/ntb_cluster.def CHECKS_TOP_GDS=$(ECO_TOP)/final/ntb_cluster.gds \
  CHECKS_TOP_IR=$(ECO_TOP)/signoff/ir \
  CHECKS_TOP_REPORT=$(ECO_TOP)/signoff/report.json \
  CHECKS_PARTITION_NETLIST=$(ECO_PARTITION)/final/ntb_port.v CHECKS_PARTITION_PARASITICS=$(ECO_PARTITION)/signoff/parasitics \
  CHECKS_PARTITION_DEF=$(ECO_PARTITION)/final/ntb_port.def CHECKS_PARTITION_GDS=$(ECO_PARTITION)/final/ntb_port.gds \
  CHECKS_PARTITION_LEF=$(ECO_PARTITION_VIEWS)/ntb_port.lef \
  CHECKS_PARTITION_IR=$(ECO_PARTITION)/signoff/ir CHECKS_PARTITION_REPORT=$(ECO_PARTITION)/signoff/report.json
ECO_SCAN_VARS = SCAN_BUILD=$(ECO_BUILD)/scan SCAN_NETLIST_ntb_port=$(ECO_PARTITION)/final/ntb_port.v \
  SCAN_NETLIST_ntb_cluster=$(ECO_TOP)/final/ntb_cluster.v \
  SCAN_RTL_ntb_cluster="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ECO_SRC)/designs/ntb_cluster.json)"

.PHONY: own-checks-ido scan-checks-ido
own-checks-ido:
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECKS_VARS)

scan-checks-ido: eco-sources
	@$(MAKE) --no-print-directory scan-checks $(ECO_SCAN_VARS)

# Pictures of the ECO partition: the cells that the ECO stage added, marked over the base's cells.
.PHONY: pictures-ido
pictures-ido: final-ido
	@mkdir -p runs/ntb_port
	@python3 -c 'import re, sys; names = lambda p: {m.group(1) for m in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", open(p).read().split("END COMPONENTS")[0], re.M) if not m.group(2).startswith(("FILLER", "DECAP", "TAPCELL"))}; print("\n".join(sorted(names(sys.argv[2]) - names(sys.argv[1]))))' \
	  $(NTB_PORT_BUILD)/final/ntb_port.def $(ECO_PARTITION)/final/ntb_port.def > $(ECO_PARTITION)/final/added_cells.txt
	@echo "pictures-ido: $$(wc -l < $(ECO_PARTITION)/final/added_cells.txt) cells added"
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_PARTITION)/final/ntb_port.def PICTURE_PNG=runs/ntb_port/eco \
	  PICTURE_MARKED=$(ECO_PARTITION)/final/added_cells.txt \
	  $(OPENROAD) -gui -no_splash flow/picture.tcl > $(ECO_PARTITION)/final/picture.log 2>&1
