#!/usr/bin/env bash
# ============================================================================
# run.sh  Run every maintenance testbench case in the simulator
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build/maint_fix/maint}
simulator=${SIM_RUN:-tools/sim.sh}
seed=${SEED:-1}
mkdir -p "$build"

tests="init churn reserve cap expiry_burst lifetime hold tick_skip scan_race swap_race parked_walk idle_ticks fallback"
status=0
for test in $tests; do
  log="$build/${test}_seed$seed.log"
  rm -f "$log"
  SIM_SEED=$seed TOOL_THREADS=1 "$simulator" tb_maint "$log" -f tb/maint/files.f \
    "+test=$test" "+seed=$seed" > /dev/null 2>&1
  result=$(grep -hs "^tb_maint $test: \(PASS\|FAIL\)" "$log" | tail -1)
  echo "${result:-tb_maint $test: no result}"
  if [ "$result" != "tb_maint $test: PASS" ]; then
    status=1
  fi
done
exit $status
