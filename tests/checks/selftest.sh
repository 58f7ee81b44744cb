set -u

for setting in "$@"; do
  declare "$setting"
done

cases=0
missed=""
here=$CHECKS_SELFTEST

doctor() {
  $DOCTOR "$@" >> $here/doctor.log 2>&1 || { echo "doctor $1 $3: failed, see $here/doctor.log"; missed="$missed doctor-$1"; }
}

# expect NAME PATTERN TARGET [OVERRIDES]: the target must fail and print a line that matches PATTERN
expect() {
  local name=$1 pattern=$2
  shift 2
  cases=$((cases + 1))
  if $MAKE "$@" CHECKS_BUILD=$here/$name > $here/$name.log 2>&1; then
    echo "$name: not caught, $1 passed"
    missed="$missed $name"
  elif grep -q -E -e "$pattern" $here/$name.log; then
    echo "$name: caught, $(grep -m 1 -E -e "$pattern" $here/$name.log | cut -c 1-150)"
  else
    echo "$name: failed without a line like '$pattern', see $here/$name.log"
    missed="$missed $name"
  fi
}

# control NAME TARGET [OVERRIDES]: the target must pass
control() {
  local name=$1
  shift
  cases=$((cases + 1))
  if $MAKE "$@" CHECKS_BUILD=$here/$name > $here/$name.log 2>&1; then
    echo "$name: passes, as it should"
  else
    echo "$name: fails on an input that meets every limit, see $here/$name.log"
    missed="$missed $name"
  fi
}

# flat timing
mkdir -p $here/sdc-period $here/sdc-hold
doctor replace $SDC_DIR/func.sdc $here/sdc-period/func.sdc "period $PERIOD" "period 500"
doctor replace $SDC_DIR/func.sdc $here/sdc-hold/func.sdc "uncertainty -hold 10" "uncertainty -hold 400"
doctor spef-corners $PARTITION_PARASITICS $here/spef-half --cut SS TT FF
doctor spef-corners $PARTITION_PARASITICS $here/spef-half-ff --cut FF
doctor spef-corners $PARTITION_PARASITICS $here/spef-no-ff --drop FF
expect flat-period "^FAIL setup func SS" check-flat-timing CHECKS_MODES=func CHECKS_SDC_DIR=$here/sdc-period
expect flat-hold "^FAIL hold func FF" check-flat-timing CHECKS_MODES=func CHECKS_SDC_DIR=$here/sdc-hold
expect flat-half-spef "^FAIL parasitics func: .*without parasitics: [1-9][0-9]* in partitions" check-flat-timing \
  CHECKS_MODES=func CHECKS_PARTITION_PARASITICS=$here/spef-half
expect flat-half-ff "^FAIL parasitics func: .*corners at SS/TT/FF: 0/0/[1-9][0-9]* in the partition" check-flat-timing \
  CHECKS_MODES=func CHECKS_PARTITION_PARASITICS=$here/spef-half-ff
expect flat-no-ff "^Error.*/FF.spef is missing" check-flat-timing CHECKS_MODES=func \
  CHECKS_PARTITION_PARASITICS=$here/spef-no-ff

# clock tree, on the real sinks squeezed into a window that meets every limit
arrivals=$here/flat-period/flat/func/clock_arrivals.tsv
doctor arrivals $arrivals $here/good.tsv
doctor arrivals $arrivals $here/late-partition.tsv --match '^u_port3/' --shift 120
doctor arrivals $arrivals $here/late-all.tsv --match '.' --shift 300
control clock-good check-clock-tree CHECKS_ARRIVALS=$here/good.tsv
expect clock-late-partition "^FAIL window SS" check-clock-tree CHECKS_ARRIVALS=$here/late-partition.tsv
expect clock-late-all "^FAIL insertion SS" check-clock-tree CHECKS_ARRIVALS=$here/late-all.tsv
expect clock-no-table "^FAIL clock_tree: cannot run" check-clock-tree CHECKS_ARRIVALS=$here/missing.tsv

# SLVT share
doctor def-masters $PARTITION_DEF $here/slvt.def '_ASAP7_75t_[RL]$' '_ASAP7_75t_SL' --every 2
doctor def-drop $PARTITION_DEF $here/short.def
expect slvt-half "^FAIL slvt partition ntb_port" check-slvt CHECKS_PARTITION_DEF=$here/slvt.def
expect slvt-short-def "^FAIL slvt_share: cannot run: .*COMPONENTS declares" check-slvt CHECKS_PARTITION_DEF=$here/short.def

# utilization, on the real cells in outlines that set the figure
doctor def-utilization $PARTITION_DEF $here/util-52.4.def 52.4
doctor def-utilization $PARTITION_DEF $here/util-53.1.def 53.1
doctor def-utilization $PARTITION_DEF $here/util-54.9.def 54.9
doctor def-utilization $PARTITION_DEF $here/util-55.2.def 55.2
doctor def-masters $here/util-53.1.def $here/filled.def '^FILLER_' 'TAPCELL_'
doctor replace $PARTITION_DEF $here/no-die.def "DIEAREA" "DIEAREA_GONE"
control utilization-53.1 check-utilization CHECKS_PARTITION_DEF=$here/util-53.1.def
control utilization-54.9 check-utilization CHECKS_PARTITION_DEF=$here/util-54.9.def
expect utilization-low "^FAIL utilization: 52\.[34][0-9]%" check-utilization CHECKS_PARTITION_DEF=$here/util-52.4.def
expect utilization-high "^FAIL utilization: 55\.[12][0-9]%" check-utilization CHECKS_PARTITION_DEF=$here/util-55.2.def
expect utilization-taps "^FAIL utilization: " check-utilization CHECKS_PARTITION_DEF=$here/filled.def
expect utilization-no-die "^FAIL utilization: cannot run: .*no DIEAREA" check-utilization \
  CHECKS_PARTITION_DEF=$here/no-die.def

# channels
doctor def-move $TOP_DEF $here/wide.def u_port3 20
doctor def-move $TOP_DEF $here/overlap.def u_port1 -2
expect channels-wide "^FAIL channel u_port2-u_port3" check-channels CHECKS_TOP_DEF=$here/wide.def
expect channels-overlap "^FAIL channel u_port0-u_port1: .*overlap" check-channels CHECKS_TOP_DEF=$here/overlap.def

# IR drop, with the partition's files standing in for the top's
doctor voltages $PARTITION_IR $here/ir-drop VDD 0.600
doctor voltages $PARTITION_IR $here/ir-garbled VSS 0.0x1
expect ir-drop "^FAIL ir VDD" check-ir CHECKS_PARTITION_IR=$here/ir-drop CHECKS_TOP_IR=$PARTITION_IR
expect ir-garbled "^FAIL ir_sum: cannot run: .*unreadable number" check-ir CHECKS_PARTITION_IR=$here/ir-garbled \
  CHECKS_TOP_IR=$PARTITION_IR
expect ir-no-top "^FAIL ir_sum: cannot run: .*missing/VDD.voltage.csv" check-ir CHECKS_TOP_IR=$here/missing

# metal gaps, on the partition's GDS alone, each with one bar added across a wire's line end: on M3 at 14 nm (edges
# of 90 and 18 nm, as the router left one at the top), on M3 at 21 nm (over S.1's 18 nm, under S.2's 25 nm for a
# line end) and on M5 at 30 nm (over S.1's 24 nm, under S.2's 40 nm between line ends)
doctor gds-gap $PARTITION_GDS $here/gap-m3.gds --top ntb_port --layer 30 --width 18 --gap 14 --vertical
doctor gds-gap $PARTITION_GDS $here/gap-m3-end.gds --top ntb_port --layer 30 --width 18 --gap 21 --vertical
doctor gds-gap $PARTITION_GDS $here/gap-m5-end.gds --top ntb_port --layer 50 --width 24 --gap 30 --vertical
doctor gds-drop $PARTITION_GDS $here/no-m3.gds --layer 30
control gaps-partition check-metal-gaps CHECKS_GAP_LAYOUTS=ntb_port=$PARTITION_GDS
expect gaps-m3 "^FAIL M3 ntb_port: 1 gaps under the rule \(S\.2\)" check-metal-gaps \
  CHECKS_GAP_LAYOUTS=ntb_port=$here/gap-m3.gds
expect gaps-m3-end "^FAIL M3 ntb_port: 1 gaps under the rule \(S\.2\)" check-metal-gaps \
  CHECKS_GAP_LAYOUTS=ntb_port=$here/gap-m3-end.gds
expect gaps-m5-end "^FAIL M5 ntb_port: 1 gaps under the rule \(S\.2\)" check-metal-gaps \
  CHECKS_GAP_LAYOUTS=ntb_port=$here/gap-m5-end.gds
# the SRAMs' pins, which the GDS leaves empty: the wire onto an SRAM pin cut back to end 30 nm short of the pin's end
# (over S.1's 24 nm, under S.2's 40 nm between line ends); without the LEFs, the SRAM cells stop the check; with the
# LEF's pins moved 1 mm east, off the die, no pin meets a wire and the check stops
gap_lefs=($GAP_LEFS)
doctor gds-pin-gap $PARTITION_GDS $here/pin-gap.gds --top ntb_port --gap 30 ${gap_lefs[@]/#/--lef=}
shifted=""
for lef in ${gap_lefs[@]}; do
  doctor lef-shift $lef $here/shifted-$(basename $lef) --east 1000
  shifted="$shifted $here/shifted-$(basename $lef)"
done
expect gaps-sram-pin "^FAIL M4 ntb_port: 1 gaps under the rule \(S\.2\)" check-metal-gaps \
  CHECKS_GAP_LAYOUTS=ntb_port=$here/pin-gap.gds
expect gaps-no-lef "^FAIL metal_gaps: cannot run: .*is empty in the GDS and no --lef gives its pins" check-metal-gaps \
  CHECKS_GAP_LAYOUTS=ntb_port=$PARTITION_GDS CHECKS_GAP_LEFS=
expect gaps-lef-off "^FAIL metal_gaps: cannot run: .*no pin of the black boxes .* meets its metal" check-metal-gaps \
  CHECKS_GAP_LAYOUTS=ntb_port=$PARTITION_GDS "CHECKS_GAP_LEFS=$shifted"

# M8, on the top's GDS: a bar of 50 x 500 nm whose end stands 41 nm above the top edge of the supply strap at y 116.5
# to 118.5 um (S.2 asks 43 nm between an edge under 80 nm and one of 80 nm or more)
doctor gds-box $TOP_GDS $here/bar-m8.gds --top ntb_cluster --layer 80 --box 200.000 118.541 200.050 119.041
expect gaps-m8 "^FAIL M8 ntb_cluster: 1 gaps under the rule \(S\.2\)" check-metal-gaps \
  CHECKS_GAP_LAYOUTS=ntb_cluster=$here/bar-m8.gds

expect gaps-no-m3 "^FAIL metal_gaps: cannot run: .*no shape on M3" check-metal-gaps \
  CHECKS_GAP_LAYOUTS=ntb_port=$here/no-m3.gds
expect gaps-no-top "^FAIL metal_gaps: cannot run: .*has no cell ntb_cluster" check-metal-gaps \
  CHECKS_GAP_LAYOUTS=ntb_cluster=$PARTITION_GDS

if [ -n "$missed" ]; then
  echo "checks-selftest: FAIL,$missed of $cases cases"
  exit 1
fi
echo "checks-selftest: PASS, $cases cases"
