#!/usr/bin/env bash
# Equivalence of a netlist and the RTL with eqcheck

set -euo pipefail

: "${BLOCK:?}" "${BUILD_DIR:?}" "${NETLIST:?}" "${FLOW_ROOT:?}" "${PLATFORM_DIR:?}"
THREADS="${THREADS:-8}"

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below
work="$(realpath -m "$BUILD_DIR")/equiv"
rm -rf "$work"
mkdir -p "$work/in"
cd "$FLOW_ROOT"

# Slow-corner libraries of the flow, as the netlist was built with them
echo "equiv: collecting libraries"
libs=$(FLOW_ROOT="$FLOW_ROOT" BUILD_DIR="$BUILD_DIR" BLOCK="$BLOCK" PLATFORM_DIR="$PLATFORM_DIR" tclsh <<'EOF'
source $::env(FLOW_ROOT)/flow/lib/common.tcl
puts [join [liberty_files SS] " "]
EOF
)
lib_args=()
lib_yaml=""
for lib in $libs; do
  lib_args+=(--lib "$lib")
  lib_yaml+="'$lib', "
done

# Reference from the RTL, without the scan outputs. The RTL ties them low and
# the netlist drives them from the chains, so both sides lose them, and
# scan_en is held at 0.
echo "equiv: writing the reference of $BLOCK"
mapfile -t sources < "$BUILD_DIR/rtl.f"
gatesyn ref --top "$BLOCK" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# Netlist copy whose scan outputs are inner wires
echo "equiv: copying $NETLIST without scan_out"
python3 - "$NETLIST" "$work/in/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1], encoding="utf-8").read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body, count = re.subn(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", lambda m: f"wire {m.group(1) or ''}scan_out;", body, count=1)
if count != 1:
    sys.exit("equiv: no scan_out output in the netlist")
open(sys.argv[2], "w", encoding="utf-8").write(head + ";" + body)
EOF

# Synthesis stages guide the search
if [ -d "$BUILD_DIR/synth_stages" ]; then
  cp -r "$BUILD_DIR/synth_stages" "$work/in/stages"
  hints="hints: ['in/stages']"
else
  echo "equiv: no synthesis stages, searching without hints"
  hints=""
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$BLOCK'
verilog_design2_top: '$BLOCK'
liberty_files: [${lib_yaml%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
$hints
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Only exit 0 is a proof
echo "equiv: running eqcheck in $work"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "equiv: FAIL ($BLOCK, eqcheck exit $status)"
  exit 1
fi
echo "equiv: PASS ($BLOCK, netlist $NETLIST)"
