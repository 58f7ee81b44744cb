#!/bin/bash
set -euo pipefail
top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
out=$4
shift 4
root=$(pwd)
rtl=()
for file in "$@"; do rtl+=("$root/$file"); done

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
libs=()
for vt in LVT SLVT RVT; do
  libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  libs+=("$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libs+=("$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
for sram in fakeram_256x128 fakeram7_64x256 fakeram7_256x32; do
  libs+=("$platform/lib/NLDM/$sram.lib")
done

# the checker refuses links and inputs beside its job
rm -rf "$out"
mkdir -p "$out/in"
cd "$(realpath "$out")"

# reference without the scan outputs, which the RTL holds low
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out \
  --findings in/ref.findings -o in/ref.v "${rtl[@]}" > ref.log 2>&1

# the netlist keeps its chains, with scan_out turned into an inner wire
python3 - "$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, declared = re.subn(r'\boutput\s*(\[[^\]]*\])?\s*scan_out\s*;', lambda m: 'wire %s scan_out;' % (m.group(1) or ''), text, count=1)
head = re.search(r'\bmodule\s+\w+\s*\((.*?)\)\s*;', text, re.S)
ports = [p.strip() for p in head.group(1).split(',')]
kept = [p for p in ports if p != 'scan_out']
if not declared or len(kept) != len(ports) - 1:
    sys.exit('scan_out is not a port of %s' % sys.argv[1])
text = text[:head.start(1)] + ', '.join(kept) + text[head.end(1):]
open(sys.argv[2], 'w').write(text)
PY
cp -r "$stages" in/stages

# Registers are paired one to one. Where the RTL leaves a value open (x,
# undriven, full or parallel case) the netlist may take any value there, which
# only a job with free registers can allow, so the findings are printed.
x_rule="golden_x: free"
if grep -E '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then
  x_rule="golden_x: dont_care\nmode: replace"
fi

# A netlist with spare flops in its chains is compared from a reset of EQUIV_RESET cycles: the checker then lets
# the unused spares, which nothing shows, stand unpaired, and wants every register to take the reset.
if [ -n "${EQUIV_RESET:-}" ]; then
  x_rule="golden_x: free\nmode: reset\nregisters: free\nunread: spare\nthree_state: refuse\nreset: {rst_n: 0}"
  x_rule="$x_rule\nreset_cycles: $EQUIV_RESET\nresets: all\ncontrols: plain\ncontrol_rule: off"
fi

quote() { local first=1; for word in "$@"; do [ $first = 1 ] || printf ', '; printf "'%s'" "$word"; first=0; done; }
sed -e "s|@TOP@|$top|" \
    -e "s|@LIBS@|$(quote "${libs[@]}")|" \
    -e "s|@X_RULE@|$x_rule|" \
    -e "s|@CLOCKS@|$(quote ${EQUIV_CLOCKS:-clk})|" \
    -e "s|@CONSTANTS@|${EQUIV_CONSTANTS:-scan_en: 0}|" \
    -e "s|@IGNORED@|$(quote 'TAPCELL*' 'FILLER*' 'DECAP*')|" \
    -e "s|@THREADS@|${EQUIV_THREADS:-3}|" \
    -e "s|@WALL@|${EQUIV_WALL:-1800}|" \
    "$root/tools/eqcheck.yaml.in" > job.yaml

eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
echo "eqcheck $top: exit $status"
exit $status
