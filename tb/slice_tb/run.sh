#!/usr/bin/env bash
# ============================================================================
# run.sh  Run the slice port testbench in the simulator
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build/maint_fix/slice_tb}
simulator=${SIM_RUN:-tools/sim.sh}
mkdir -p "$build"

# Same runs as the sign-off entry of the bench
runs=("lists 1" "store 2" "aging 3")
status=0
for run in "${runs[@]}"; do
  read -r test seed <<< "$run"
  log="$build/$test.log"
  rm -f "$log"
  SIM_SEED=$seed TOOL_THREADS=1 "$simulator" mrl_slice_xtb "$log" -f tb/slice_tb/files.f \
    "+test=$test" "+seed=$seed" > /dev/null 2>&1
  result=$(grep -hs '^BENCH' "$log" | tail -1)
  echo "$test: ${result:-no result}"
  if [ "$result" != "BENCH PASS" ]; then
    status=1
  fi
done
exit $status
