FLOW_HOME ?= /opt/orfs/flow

# synthesis
SYNTH_THREADS := 8
SYNTH := gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_SUMMARY := -e 'FLOW-040' -e '^cells'

# place and route
PNR := laypnr -exit -no_init
# laypnr's hold repair pads by default also ends that already meet the margin; this option pads only those under it.
# The top's routing stage gives it to its hold repairs (flow/ntb_cluster/route.tcl, FLOW_HOLD_OPTIONS).
PNR_HOLD_UNDER_MARGIN_ONLY := -hold_missed_only

# simulation
SIM := poppy sim

# equivalence
EQUIV_THREADS := 3
EQUIV := bash tools/eqcheck.sh
EQUIV_INPUTS := tools/eqcheck.sh tools/eqcheck.yaml.in
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# short simulations: gate-level netlists without timing, the kit's cell models as libraries
SIM_CHECK_FLAGS := --timescale 1ns/1ps --threads 2 --build-threads 2
SIM_BENCH_FLAGS := --timescale 1ns/1ps
SIM_NETLIST_FLAGS := -nospecify
SIM_LIBRARY := -v
SIM_FILES := -f
SIM_TOP := --top
SIM_DEFINE := -D
