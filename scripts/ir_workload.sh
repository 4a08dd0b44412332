#!/bin/bash
# Peak workload activity of the hand-off netlist
# Usage: scripts/ir_workload.sh NETLIST OUT_DIR
set -euo pipefail
netlist=$(realpath -m -- "${1:?netlist}")
out=$(realpath -m -- "${2:?output folder}")
cd "$(dirname "$0")/.."

fail() {
  echo "ir-workload: FAIL ($*)"
  exit 1
}

[[ -s $netlist ]] || fail "no netlist $netlist"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
for tool in verilator python3 sha256sum timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
# Another design, such as the release 1.1 copy, comes in through DESIGN_JSON
design=${DESIGN_JSON:-design.json}
mkdir -p "$out"
read -r top timescale < <(python3 -c 'import json; b = json.load(open("'"$design"'"))["bench"]; print(b["top"], b["timescale"])') || true
[[ -n ${timescale:-} ]] || fail "no bench top and timescale in $design"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design"'"))["bench"]["files"]))')

# Build cell models from the Liberty functions
# Their own signals stay out of the dump, which needs only the nets.
python3 scripts/scan_shift_models.py "$netlist" "$out/cells.v.new" > /dev/null || fail "no cell models"
{ echo "/* verilator tracing_off */"; cat "$out/cells.v.new"; } > "$out/cells.v"
rm "$out/cells.v.new"

# Write the dump probe
# The dump covers the bench's throughput window alone, from the queued draw to
# the last wave drained, so that reset and register set-up do not dilute the
# peak activity. The run stops at the window's end, before the bench's own
# verdict, so a failure inside the window is caught from the log instead.
cat > "$out/dump_probe.sv" <<'EOF'
module ir_dump_probe;
  string file;
  realtime start;
  initial begin
    if (!$value$plusargs("dump=%s", file)) file = "workload.vcd";
    wait (wave_packer_tb.window_on);
    start = $realtime;
    $display("ir-workload: window opens at %0.3f ns", start);
    $dumpfile(file);
    $dumpvars(0, wave_packer_tb.dut);
    wait (!wave_packer_tb.window_on);
    $display("ir-workload: window closes at %0.3f ns, %0.3f ns long", $realtime, $realtime - start);
    $dumpflush;
    $finish;
  end
endmodule
bind wave_packer_tb ir_dump_probe u_ir_dump_probe();
EOF

# Build the bench on the netlist unless its sources are unchanged
# The C++ is compiled without optimization, as for the latency check, since
# the build dominates and the run is short. Most nets of the netlist are named
# with a leading underscore, which Verilator leaves out of the dump unless
# told otherwise.
build=(verilator --binary --timing --trace --trace-underscore -j 4 --timescale "$timescale" --top-module "$top"
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0"
  --output-split-cfuncs 1000
  --Mdir "$out/obj" -o bench $bench "$out/dump_probe.sv" "$netlist" models/fakeregfile_32x46.v "$out/cells.v")
stamp=$( (echo "${build[*]}"; verilator --version; sha256sum $bench "$out/dump_probe.sv" "$netlist" "$out/cells.v") | sha256sum)
if [[ -x $out/obj/bench && -f $out/build.stamp && $(cat "$out/build.stamp") == "$stamp" ]]; then
  echo "ir-workload: sources unchanged, reusing $out/obj/bench"
else
  echo "ir-workload: building the bench on $netlist"
  rm -rf "$out/build.stamp" "$out/obj"
  start=$SECONDS
  "${build[@]}" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; fail "bench build failed, see $out/build.log"; }
  echo "$stamp" > "$out/build.stamp"
  echo "ir-workload: built in $((SECONDS - start)) s"
fi

# Run the workload at the core period
plusargs=(+test=workload +period_ns=1.111 +dump="$out/workload.vcd")
echo "ir-workload: running ${plusargs[*]}"
rm -f "$out/workload.vcd"
status=0
timeout 1200 "$out/obj/bench" "${plusargs[@]}" > "$out/run.log" 2>&1 || status=$?
grep -E '^(ir-workload|BENCH|wave_packer_tb:)|workload:' "$out/run.log" || true
[[ $status -eq 0 ]] || fail "bench exited with status $status, see $out/run.log"
! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$out/run.log" || fail "the bench failed inside the window, see $out/run.log"
grep -q '^ir-workload: window closes' "$out/run.log" || fail "the throughput window never closed, see $out/run.log"
[[ -s $out/workload.vcd ]] || fail "no dump $out/workload.vcd"
echo "ir-workload: wrote $out/workload.vcd ($(du -h "$out/workload.vcd" | cut -f1))"
