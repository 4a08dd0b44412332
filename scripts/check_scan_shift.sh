#!/bin/bash
# Scan shift simulation of the routed netlist
# Usage: scripts/check_scan_shift.sh [--cut | --spare-fault chain|clock]
set -euo pipefail
database=${DATABASE:+$(realpath -m -- "$DATABASE")}
cd "$(dirname "$0")/.."

database=${database:-build/flow/final/wave_packer.odb}
out=build/scan_shift/good
cut=0
fault=
case "${1:-}" in
    "") ;;
    --cut) cut=1; out=build/scan_shift/bad ;;
    --spare-fault)
        fault=${2:-}
        [[ $fault == chain || $fault == clock ]] || { echo "scan-shift: FAIL, --spare-fault takes chain or clock"; exit 2; }
        out=build/scan_shift/spare_$fault ;;
    *) echo "scan-shift: FAIL, unknown option $1"; exit 2 ;;
esac
openroad=(timeout 300 openroad -no_init -no_splash -exit -threads 4)
start=$SECONDS

fail() {
    echo "scan-shift: FAIL, $*"
    exit 1
}

if [[ ! -f $database ]]; then
    fail "no database $database"
fi
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
for tool in openroad iverilog vvp python3; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
rm -rf "$out"
mkdir -p "$out"

# Cut one chain in a copy of the database
if (( cut )); then
    echo "scan-shift: cutting a chain in a copy of $database"
    DATABASE=$database CUT_DATABASE=$out/wave_packer.odb \
        "${openroad[@]}" -log "$out/cut.log" scripts/scan_shift_cut.tcl \
        | sed -un '/^\(scan-shift:\|Error\|\[ERROR\)/p' || fail "could not cut the chain"
    database=$out/wave_packer.odb
fi

# Put one spare flop on a chain or a clock in a copy of the database
if [[ -n $fault ]]; then
    echo "scan-shift: spare flop fault $fault in a copy of $database"
    DATABASE=$database BAD_DATABASE=$out/wave_packer.odb SPARE_FAULT=$fault \
        "${openroad[@]}" -log "$out/spare_bad.log" scripts/spare_bad.tcl \
        | sed -un '/^\(spare-bad:\|Error\|\[ERROR\)/p' || fail "could not make the spare flop fault"
    database=$out/wave_packer.odb
fi

# Walk the chains and write the netlist
echo "scan-shift: walking the chains and writing the netlist of $database"
DATABASE=$database SCAN_SHIFT_DIR=$out \
    "${openroad[@]}" -log "$out/netlist.log" scripts/scan_shift_netlist.tcl \
    | sed -un '/^\(scan-shift:\|Error\|\[ERROR\)/p' || fail "could not write the netlist"
[[ -s $out/wave_packer.v && -s $out/walk.args ]] || fail "netlist or chain walk missing"

# Build cell models from the Liberty functions
python3 scripts/scan_shift_models.py "$out/wave_packer.v" "$out/cells.v" || fail "no cell models"

# Compile the netlist with the memory model
echo "scan-shift: compiling after $((SECONDS - start)) s"
timeout 300 iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
    tests/scan/scan_shift_tb.v "$out/wave_packer.v" "$out/cells.v" models/fakeregfile_32x46.v \
    > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile failed"; }

# Shift and require the pass line
echo "scan-shift: simulating after $((SECONDS - start)) s"
mapfile -t walk < "$out/walk.args"
status=0
timeout 600 vvp -n "$out/scan_shift.vvp" "${walk[@]}" | tee "$out/run.log" || status=$?
if (( status == 124 )); then
    fail "simulation timed out"
fi
(( status == 0 )) || fail "simulator exit status $status"
if ! grep -q '^scan-shift: PASS' "$out/run.log"; then
    grep -q '^scan-shift: FAIL' "$out/run.log" || fail "simulation ended without a verdict"
    exit 1
fi
