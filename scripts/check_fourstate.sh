#!/bin/bash
# Four-state reset simulation in Icarus
# Usage: scripts/check_fourstate.sh [PLUSARG ...]
set -euo pipefail
cd "$(dirname "$0")/.."

# Another design, such as the release 1.1 copy, comes in through DESIGN_JSON
design=${DESIGN_JSON:-design.json}
out=${CHECK_DIR:-build/fourstate}
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design"'"))["files"]))')

# Build the RTL with the macro model and the clock-gate cell
echo "fourstate: compiling"
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
    tests/fourstate/fourstate_tb.v $rtl models/fakeregfile_32x46.v -y "$(dirname "$cells")" -l "$cells" \
    > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "fourstate: compile failed"; exit 1; }

# Run and require the pass line
echo "fourstate: running $*"
vvp -n "$out/fourstate.vvp" "$@" | tee "$out/run.log"
grep -q "^fourstate: PASS" "$out/run.log"
