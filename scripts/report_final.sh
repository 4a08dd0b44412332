#!/bin/bash
# Final figures of the flow
set -euo pipefail

flow=${FLOW:-build/flow}
for file in $flow/final/wave_packer.odb $flow/grt/grt.log $flow/route/violations.rpt; do
  if [ ! -f $file ]; then
    echo "report: FAIL, $file is missing"
    exit 1
  fi
done

# Time each corner in its own session
for corner in slow fast; do
  echo "report: timing at $corner, extracted"
  CORNER=$corner FLOW_DIR=$flow openroad -no_init -no_splash -exit -threads 4 \
    -log $flow/final/report_$corner.log flow/report.tcl > /dev/null
  grep -E '^(report|slvt share|clock |memory )' $flow/final/report_$corner.log
done

# Give global routing's overflow and the router's violations
# The incremental routes after repair write a congestion report only where
# overflow remains.
echo "report: global routing overflow, first route"
grep -A12 'Final congestion report' $flow/grt/grt.log | grep -E '^(Layer|M[0-9]|Total)'
congested=$(find $flow/grt -name 'congestion*.rpt' -size +0 | wc -l)
echo "report: $congested congestion reports after repair"
echo "report: $(grep -c 'violation type' $flow/route/violations.rpt || true) router violations"
