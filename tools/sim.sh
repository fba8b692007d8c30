#!/usr/bin/env bash
# ============================================================================
# sim.sh  Poppy run of a check's testbench
# ============================================================================

set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: sim.sh TOP LOG FILE... [+PLUSARG...]" >&2
  exit 2
fi
top=$1
log=$2
shift 2

# Files listed in SIM_LIBRARIES only give modules that others instantiate
library_args=()
for file in ${SIM_LIBRARIES:-}; do
  library_args+=(-v "$file")
done

# Cell netlists run without the models' specify blocks
timing_args=()
if [ "${SIM_CELLS:-0}" = 1 ]; then
  timing_args+=(-nospecify)
fi

threads=${TOOL_THREADS:-2}
poppy sim --top "$top" --threads "$threads" --build-threads "$threads" \
  --seed "${SIM_SEED:-1}" "${timing_args[@]}" "${library_args[@]}" "$@" > "$log" 2>&1
status=$?
echo "simulator exit $status" >> "$log"
exit $status
