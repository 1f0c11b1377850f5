#!/bin/bash
# Proves a netlist equal to its RTL with eqcheck, against the reference of
# gatesyn ref, in functional mode: the scan enable is held at 0 and the scan
# outputs are taken off both designs. EQUIV_LIBS names the Liberty files.
# Usage: equiv.sh TOP SOURCES NETLIST STAGES WORK_DIR CLOCK SCAN_OUT SCAN_ENABLE
set -euo pipefail

top=$1
sources=$2
netlist=$(realpath "$3")
stages=$(realpath "$4")
clock=$6
scan_out=$7
scan_enable=$8
root=$PWD

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$5")
rm -rf "$work"
mkdir -p "$work/in"

absolute=()
for source in $sources; do
  absolute+=("$root/$source")
done
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done

gatesyn ref --top "$top" "${libs[@]}" --remove-port "$scan_out" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${absolute[@]}" \
  > "$work/ref.log" 2>&1

# The netlist's scan output becomes an inner wire
python3 - "$netlist" "$work/in/net.v" "$scan_out" <<'PY'
import re, sys
source, target, port = sys.argv[1:]
text = open(source).read()
head, sep, body = text.partition(');')
names = [name.strip() for name in head[head.index('(') + 1:].split(',')]
if port not in names:
    sys.exit(f'{port} is no port of {source}')
names.remove(port)
head = head[:head.index('(') + 1] + ',\n    '.join(names)
body, count = re.subn(rf'^(\s*)output(\s+\[[0-9:]+\])?\s+{re.escape(port)};',
                      rf'\1wire\2 {port};', body, count=1, flags=re.M)
if count != 1:
    sys.exit(f'no declaration of {port} in {source}')
open(target, 'w').write(head + sep + body)
PY

cp -r "$stages" "$work/in/stages"

quoted=$(printf "'%s', " $EQUIV_LIBS)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['$clock']
constants: {$scan_enable: 0}
hints: ['in/stages']
budget_wall_s: 1200
threads: ${EQUIV_THREADS:-6}
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit ${status:-0}
