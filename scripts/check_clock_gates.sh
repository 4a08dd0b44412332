#!/bin/bash
# Tag group clock gate simulation in Icarus
# Usage: scripts/check_clock_gates.sh [--mutant pair_valid] [PLUSARG ...]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "clock-gates: FAIL ($*)"
    exit 1
}

mutant=""
if [ "${1:-}" = "--mutant" ]; then
    mutant=${2:-}
    shift 2 || fail "--mutant needs a name"
    [ "$mutant" = "pair_valid" ] || fail "unknown mutant '$mutant'"
fi

# Check the tools and inputs
for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

# Require Icarus 13, because 12 never raises idx_ready on this RTL
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found '$(iverilog -V 2>/dev/null | head -1)'"

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=tests/clock_gate/clock_gate_tb.v
# Another design, such as the release 1.1 copy, comes in through DESIGN_JSON
design=${DESIGN_JSON:-design.json}
memory=models/fakeregfile_32x46.v
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design"'"))["files"]))') \
    || fail "cannot read the file list from $design"
for file in "$cells" "$bench" "$memory" $rtl; do
    [ -f "$file" ] || fail "$file not found"
done

out=${CHECK_DIR:-build/clock_gates}
name=clock_gates
mkdir -p "$out" || fail "cannot create $out"

# Tie pair_valid to 1 in a copy of the reuse lookup
if [ -n "$mutant" ]; then
    name=clock_gates_$mutant
    mkdir -p "$out/$mutant"
    copy=$out/$mutant/wpk_reuse_lookup.v
    # The reuse lookup as the design's file list names it, which for a later
    # release is its patched copy
    lookup=
    for file in $rtl; do
        [ "$(basename "$file")" = wpk_reuse_lookup.v ] && lookup=$file
    done
    [ -n "$lookup" ] || fail "no wpk_reuse_lookup.v in the design's files"
    sed 's/^\( *wire *pair_valid *= *\)|r2_tri_valid;/\11'"'"'b1;/' "$lookup" > "$copy"
    [ "$(diff "$lookup" "$copy" | grep -c '^>')" = 1 ] || fail "mutant pair_valid not applied"
    grep -n "pair_valid *=" "$copy" | sed 's/^/clock-gates: mutant line /'
    rtl=${rtl/$lookup/$copy}
fi

# Build the RTL with the macro model and the clock gate cell
echo "clock-gates: compiling${mutant:+ with mutant $mutant}"
iverilog -g2012 -o "$out/$name.vvp" -s clock_gate_tb \
    "$bench" $rtl "$memory" -y "$(dirname "$cells")" -l "$cells" \
    > "$out/${name}_compile.log" 2>&1 || { cat "$out/${name}_compile.log"; fail "compile failed"; }

# Run and require the pass line
echo "clock-gates: running${*:+ $*}"
vvp -n "$out/$name.vvp" "$@" 2>&1 | tee "$out/${name}_run.log" | grep --line-buffered -v "^clock-gates: \(PASS\|FAIL\)"
status=${PIPESTATUS[0]}
if [ $status -eq 0 ] && grep -q "^clock-gates: PASS" "$out/${name}_run.log"; then
    grep "^clock-gates: PASS" "$out/${name}_run.log"
    exit 0
fi
grep -q "^clock-gates: FAIL" "$out/${name}_run.log" || fail "simulation ended without a result, exit $status"
grep "^clock-gates: FAIL" "$out/${name}_run.log"
exit 1
