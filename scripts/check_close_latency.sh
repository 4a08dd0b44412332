#!/bin/bash
# Close latency check
# Usage: [LIMIT=N] scripts/check_close_latency.sh [--log FILE] [PLUSARG ...]
set -euo pipefail
cd "$(dirname "$0")/.."

# Another design, such as the release 1.1 copy, comes in through DESIGN_JSON
design=${DESIGN_JSON:-design.json}
out=${CHECK_DIR:-build/latency}
mkdir -p "$out"

fail() {
  echo "close-latency: FAIL ($*)"
  exit 1
}

limit=${LIMIT:-10}
[[ $limit =~ ^[0-9]+$ ]] || fail "LIMIT $limit is not a number of cycles"

# Judge a saved log instead of running the bench
log=""
if [[ ${1:-} == --log ]]; then
  [[ $# -ge 2 ]] || fail "--log needs a file"
  log=$2
  shift 2
  [[ $# -eq 0 ]] || fail "plusargs cannot be given with --log"
  [[ -f $log ]] || fail "no log $log"
  echo "close-latency: judging $log"
fi

if [[ -z $log ]]; then
  for tool in verilator python3 sha256sum timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
  done
  [[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  [[ -f $cells ]] || fail "no cell model $cells"
  read -r top timescale < <(python3 -c 'import json; b = json.load(open("'"$design"'"))["bench"]; print(b["top"], b["timescale"])') || true
  [[ -n ${timescale:-} ]] || fail "no bench top and timescale in $design"
  sources=$(python3 -c 'import json; d = json.load(open("'"$design"'")); print(" ".join(d["files"] + ["models/fakeregfile_32x46.v"] + d["bench"]["files"]))')

  # Write the stall probe
  # It is bound into every build but does nothing without +close_stall=N. With
  # it, the bench holds both consumers not ready for N cycles after each last
  # index beat, which delays the first vertex beat of every draw-end wave.
  cat > "$out/close_stall.sv.new" <<'EOF'
module wpk_close_stall;
  int hold = 0;
  int left = 0;
  int saved[2];
  initial void'($value$plusargs("close_stall=%d", hold));
  always @(posedge wave_packer_tb.core_clk) begin
    if (hold > 0) begin
      if (left > 0) begin
        left--;
        if (left == 0) wave_packer_tb.ready_mode = saved;
      end else if (wave_packer_tb.idx_valid && wave_packer_tb.idx_ready && wave_packer_tb.idx_last) begin
        saved = wave_packer_tb.ready_mode;
        wave_packer_tb.ready_mode = '{wave_packer_tb.ReadyHeld, wave_packer_tb.ReadyHeld};
        left = hold;
      end
    end
  end
endmodule
bind wave_packer_tb wpk_close_stall u_close_stall();
EOF
  if cmp -s "$out/close_stall.sv.new" "$out/close_stall.sv"; then
    rm "$out/close_stall.sv.new"
  else
    mv "$out/close_stall.sv.new" "$out/close_stall.sv"
  fi

  # Build the bench unless its sources are unchanged
  # The C++ is compiled without optimization, because the bench's largest file
  # takes about 15 minutes at -O1 and under 2 at -O0, while the run takes a
  # second either way.
  build=(verilator --binary --timing -j 4 --timescale "$timescale" --top-module "$top"
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD
    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0"
    --Mdir "$out/obj" -o bench $sources "$out/close_stall.sv" -v "$cells")
  stamp=$( (echo "${build[*]}"; verilator --version; sha256sum $sources "$out/close_stall.sv" "$cells") | sha256sum)
  if [[ -x $out/obj/bench && -f $out/build.stamp && $(cat "$out/build.stamp") == "$stamp" ]]; then
    echo "close-latency: sources unchanged, reusing $out/obj/bench"
  else
    echo "close-latency: building the bench with $(verilator --version | cut -d' ' -f1-2)"
    rm -rf "$out/build.stamp" "$out/obj"
    start=$SECONDS
    "${build[@]}" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; fail "bench build failed, see $out/build.log"; }
    echo "$stamp" > "$out/build.stamp"
    echo "close-latency: built in $((SECONDS - start)) s"
  fi

  # Run the latency test at the core period
  log=$out/run.log
  plusargs=(+test=latency +period_ns=1.111 "$@")
  echo "close-latency: running ${plusargs[*]}"
  status=0
  timeout 600 "$out/obj/bench" "${plusargs[@]}" > "$log" 2>&1 || status=$?
  grep -E '^(FIGURE|BENCH|wave_packer_tb:)|close latency' "$log" || true
  [[ $status -eq 0 ]] || fail "bench exited with status $status, see $log"
fi

# Read the figure and the pass line
figures=$(grep -c '^FIGURE close_latency_cycles' "$log" || true)
cycles=$(sed -nE 's/^FIGURE close_latency_cycles ([0-9]+)$/\1/p' "$log" | head -1)
failure=$(grep -m1 '^BENCH FAIL' "$log" || true)
[[ -z $failure ]] || fail "${cycles:+$cycles cycles, limit $limit, }$failure"
[[ $figures -eq 1 ]] || fail "$figures close_latency_cycles figures in $log, expected 1"
[[ -n $cycles ]] || fail "unreadable figure: $(grep '^FIGURE close_latency_cycles' "$log")"
grep -qx 'BENCH PASS' "$log" || fail "$cycles cycles, limit $limit, but no BENCH PASS in $log"
[[ $cycles -le $limit ]] || fail "$cycles cycles, limit $limit"
echo "close-latency: PASS ($cycles cycles, limit $limit)"
