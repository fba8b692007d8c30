#!/usr/bin/env bash
# ============================================================================
# run.sh  Lint the slice RTL and run the slice testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build/rtl_slice}
# The join bench needs the maintenance unit, the default bench its stub.
bench=${SLICE_BENCH:-stub}
if [ "$bench" = join ]; then
  files=tb/slice/slice_join.f
  top=mrl_slice_join_tb
else
  files=tb/slice/slice_stub.f
  top=mrl_slice_tb
fi
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"

# Lint, design files only; the stub and the bench are tested code, not design
grep '^rtl/\|^model/' tb/slice/slice_stub.f > "$build/lint.f"
printf '`verilator_config\nlint_off -file "*tb/slice/*"\n' > "$build/lint.vlt"
if ! verilator --lint-only -Wall --top-module mrl_slice "$build/lint.vlt" -f "$build/lint.f" \
     tb/slice/mrl_clock_gate_cell.sv tb/slice/mrl_slice_tb_pkg.sv \
     tb/slice/mrl_slice_maint_stub.sv tb/slice/mrl_slice_maint_shim.sv > "$build/lint.log" 2>&1; then
  cat "$build/lint.log"
  echo "lint: FAIL"
  exit 1
fi
echo "lint: clean"

# Build
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$top" -f "$files" -Mdir "$build/$bench" -o slice_tb \
  > "$build/build_$bench.log" 2>&1

# Runs
status=0
for seed in $seeds; do
  log="$build/${bench}_seed$seed.log"
  if ! "$build/$bench/slice_tb" "+seed=$seed" > "$log" 2>&1; then
    status=1
  fi
  if ! grep -q '^BENCH PASS' "$log"; then
    status=1
  fi
  echo "seed $seed: $(grep '^BENCH' "$log" || echo 'no result')"
done
exit $status
