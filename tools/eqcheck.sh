#!/bin/bash
#------------------------------------------------------------------------------
# eqcheck.sh
# eqcheck job: layout netlist against the RTL
#------------------------------------------------------------------------------
set -euo pipefail

work=$1
netlist=$2
hints=$3

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with the inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
root=$(pwd)

lib_args=()
yaml_libs=()
for lib in $LIBS; do
  lib_args+=(--lib "$lib")
  yaml_libs+=("'$lib'")
done

# Reference from the RTL, without the scan outputs, which the layout rewires
$SYNTH ref --top "$TOP" "${lib_args[@]}" --remove-port "$SCAN_OUT" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# Netlist copy without the scan outputs
python3 - "$netlist" "$work/in/net.v" "$SCAN_OUT" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
port = sys.argv[3]
head = re.sub(r",\s*%s\b" % port, "", head)
head = re.sub(r"\(\s*%s\s*," % port, "(", head)
body, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?%s\s*;" % port, lambda m: "wire " + (m.group(1) or "") + port + ";", body)
if count != 1 or re.search(r"\b%s\b" % port, head):
    sys.exit("eqcheck.sh: the netlist's port %s was not removed" % port)
open(sys.argv[2], "w").write(head + ";" + body)
PY

cp -r "$hints" "$work/in/hints"

# An x in the reference (an index past the end, an x constant) may take any
# value in the netlist; without one the check stays strict.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

yaml_list() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  (IFS=,; echo "[${items[*]}]")
}

yaml_map() {
  local items=()
  for item in "$@"; do
    items+=("$item: $VALUE")
  done
  (IFS=,; echo "{${items[*]}}")
}

# Keys that the synthesis hints ask of the job, such as clock_gates
needs=$(sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec")

# EQUIV_PAIRED=1 compares the registers pair by pair from any state (mode
# strict), in place of a comparison from the reset. The job then names no
# reset, and an x of the reference takes no value that serves.
claim="mode: reset
reset: $(VALUE=0 yaml_map $RESETS)
reset_cycles: 4
golden_x: $golden_x"
if [ "${EQUIV_PAIRED:-0}" = 1 ]; then
  claim="mode: strict
golden_x: free"
fi

# The designs are compared from a reset of both domains, which synthesis
# needs named: without it the netlist may start in a state that the RTL lacks.
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(IFS=,; echo "${yaml_libs[*]}")]
$claim
coarse_cells: true
clock: $(yaml_list $CLOCKS)
control_rule: off
constants: $(VALUE=0 yaml_map $HELD_LOW)
hints: ['in/hints']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $EQCHECK_THREADS
budget_wall_s: $EQCHECK_WALL_S
$needs
YAML

cd "$work"
status=0
$EQCHECK --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log

# The points that the run found to differ, by the reference's register
# names, and the registers that found no partner, in points.txt: one
# 'differs NAME[BIT]' or 'unpaired SIDE NAME' a line.
python3 - eqcheck.log in/ref.v points.txt <<'PY'
import re, sys
log = open(sys.argv[1]).read()
ref = open(sys.argv[2]).read()
lines = []
for match in re.finditer(r"points that differ[^:]*\(\d+\): (.*)", log):
    for point in match.group(1).split(", "):
        cell = re.match(r"(\S+?)(\[\d+\])?:data$", point.strip())
        if not cell:
            sys.exit("eqcheck.sh: point not understood: " + point)
        body = re.search(r"\) %s \((.*?)\);" % re.escape(cell.group(1)), ref, re.S)
        q = body and re.search(r"\.Q\(\\?(\S+?)\s*\)", body.group(1))
        if not q:
            sys.exit("eqcheck.sh: no register %s in the reference" % cell.group(1))
        lines.append("differs %s%s" % (q.group(1), cell.group(2) or ""))
for match in re.finditer(r"registers without partner \(none found\): (.*)", log):
    for item in match.group(1).split(", "):
        side, name = item.strip().split(" ", 1)
        lines.append("unpaired %s %s" % (side, name))
open(sys.argv[3], "w").write("".join(line + "\n" for line in lines))
PY
cd "$root"
case $status in
  0) echo "eqcheck: equivalent" ;;
  1) echo "eqcheck: NOT equivalent"; exit 1 ;;
  2) echo "eqcheck: no answer, which counts as a failure"; exit 1 ;;
  *) echo "eqcheck: refused or could not run (exit $status)"; exit 1 ;;
esac
