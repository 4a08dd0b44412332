#!/bin/bash
# AHB register crossing sweep in Icarus
# Usage: scripts/check_handshake_sweep.sh [RTL_DIR] [OUT_DIR] [PLUSARGS...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/handshake_sweep}
shift $(( $# < 2 ? $# : 2 ))

fail() {
    echo "handshake-sweep: FAIL ($*)"
    exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

# Require Icarus 13, because 12 leaves the clock gate cell's delayed inputs undriven
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found '$(iverilog -V 2>/dev/null | head -1)'"

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=$root/tests/handshake_sweep_tb.sv
sources="$rtl/wpk_ahb_regs.v $rtl/wpk_sync.v $rtl/wpk_clock_gate.v $rtl/wpk_reset_sync.v"
for file in "$cells" "$bench" $sources; do
    [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$out" || fail "cannot create $out"

# Build the register block with the clock gate cell
echo "handshake-sweep: compiling $rtl"
iverilog -g2012 -o "$out/handshake_sweep.vvp" -s handshake_sweep_tb \
    "$bench" $sources -y "$(dirname "$cells")" -l "$cells" \
    > "$out/compile.log" 2>&1 || { grep -i error "$out/compile.log" | head -20; fail "compile failed, see $out/compile.log"; }

# Run the sweep and show its progress
# The exit status of vvp goes to a file, because the pipe hides it.
echo "handshake-sweep: running with '$*', output in $out"
rm -f "$out/run.status"
{ timeout 300 vvp -n "$out/handshake_sweep.vvp" "$@" 2>&1 || echo $? > "$out/run.status"; } \
    | tee "$out/run.log" | grep --line-buffered -v '^handshake-sweep: \(PASS\|FAIL\) (' || true

# Require exactly one result line
result=$(grep '^handshake-sweep: \(PASS\|FAIL\) (' "$out/run.log" || true)
if [ -f "$out/run.status" ]; then
    status=$(cat "$out/run.status")
    [ "$status" != 124 ] || fail "simulation timed out after 300 s"
    fail "simulation exited with status $status"
fi
[ "$(printf '%s\n' "$result" | grep -c .)" = 1 ] || fail "simulation ended without exactly one result line"
case $result in
    "handshake-sweep: PASS ("*)
        ! grep -q '^handshake-sweep: first break' "$out/run.log" || fail "a break was reported with a PASS line"
        echo "$result"
        exit 0
        ;;
    "handshake-sweep: FAIL ("*)
        echo "$result"
        exit 1
        ;;
esac
fail "unparsed result '$result'"
