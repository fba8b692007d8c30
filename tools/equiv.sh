#!/usr/bin/env bash
# ============================================================================
# equiv.sh  eqcheck of a placed netlist against its RTL
# ============================================================================

set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: equiv.sh TOP NETLIST STAGES WORK RTL..." >&2
  exit 2
fi
top=$1
netlist=$2
stages=$3
work=$4
shift 4

# eqcheck refuses inputs reached through a link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Reference, without the scan outputs
lib_args=()
for lib in $EQUIV_LIBS $EQUIV_MACRO_LIBS; do
  lib_args+=(--lib "$lib")
done
remove_args=()
for port in $EQUIV_REMOVE_PORTS; do
  remove_args+=(--remove-port "$port")
done
box_args=()
for box in ${EQUIV_BLACKBOXES:-}; do
  box_args+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" "${box_args[@]}" \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@"

# Netlist copy in which the scan outputs are inner wires
python3 - "$netlist" "$work/in/net.v" $EQUIV_REMOVE_PORTS <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    text, count = re.subn(r'^(\s*)output(\s+(\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                          r'\1wire\2' + port + ';', text, flags=re.M)
    if count != 1:
        sys.exit(f'equiv.sh: no output declaration of {port} in {source}')
    header = re.search(r'module\s+\w+\s*\((.*?)\);', text, flags=re.S)
    names = [name.strip() for name in header.group(1).split(',')]
    kept = ', '.join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
open(target, 'w').write(text)
EOF

# A finding of x or an undriven net lets the reference's x match any value
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
  golden_x=dont_care
fi

libs=$(for lib in $EQUIV_LIBS $EQUIV_MACRO_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
constants=$(printf "%s, " $EQUIV_CONSTANTS | sed 's/=/: /g')
clocks=$(printf "'%s', " ${EQUIV_CLOCKS:-clk})

# With more than one clock the control rule is off, so glitches and
# crossings between the clocks are not judged here
control_rule=""
if [ "$(echo ${EQUIV_CLOCKS:-clk} | wc -w)" -gt 1 ]; then
  control_rule="control_rule: off"
fi
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
$control_rule
constants: {${constants%, }}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: $TOOL_THREADS
budget_wall_s: $EQUIV_WALL_S
EOF

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence: $top netlist proved equal to its RTL" ;;
  1) echo "equivalence: $top netlist differs from its RTL (see $work/report.json)" ;;
  *) echo "equivalence: no proof for $top (eqcheck exit $status)" ;;
esac
exit $status
