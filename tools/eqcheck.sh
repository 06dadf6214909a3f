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

# Netlist copy without the scan outputs: $(call without_scan_out,in,out)
without_scan_out() {
  python3 - "$1" "$2" "$SCAN_OUT" <<'PY'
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
}

# Reference from the RTL, without the scan outputs, which the layout rewires,
# or, with REF_NETLIST, that netlist without them (the macros then come from
# the libraries alone, and no hint is read)
if [ -n "${REF_NETLIST:-}" ]; then
  without_scan_out "$REF_NETLIST" "$work/in/ref.v"
  echo "/* the reference is the netlist $REF_NETLIST: no boxes */" > "$work/in/ref.v.boxes"
  : > "$work/in/ref.findings"
else
  $SYNTH ref --top "$TOP" "${lib_args[@]}" --remove-port "$SCAN_OUT" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1
fi

without_scan_out "$netlist" "$work/in/net.v"

if [ -z "${REF_NETLIST:-}" ]; then
  cp -r "$hints" "$work/in/hints"
fi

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
needs=""
hint_line="hints: ['in/hints']"
coarse_line="coarse_cells: true"
if [ -n "${REF_NETLIST:-}" ]; then
  hint_line=""
  coarse_line=""
else
  needs=$(sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec")
fi

# EQUIV_PAIRED=1 compares the registers one to one by name from any state
# (mode strict, registers paired), in place of a comparison from the reset.
# The job then names no reset, and an x of the reference takes no value
# that serves.
claim="mode: reset
reset: $(VALUE=0 yaml_map $RESETS)
reset_cycles: 4
golden_x: $golden_x"
if [ "${EQUIV_PAIRED:-0}" = 1 ]; then
  claim="mode: strict
registers: paired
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
$coarse_line
clock: $(yaml_list $CLOCKS)
control_rule: off
constants: $(VALUE=0 yaml_map $HELD_LOW)
$hint_line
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

# The points that the run found to differ, in points.txt: one 'differs
# NAME' a line with the reference's name of each, and 'truncated' when the
# report lists only some of them.
python3 - report.json points.txt <<'PY'
import json, sys
try:
    report = json.load(open(sys.argv[1]))
    comparison = report["comparison"]
    lines = ["differs %s" % difference["golden"] for difference in comparison["differences"]]
    if comparison["differences_truncated"]:
        lines.append("truncated")
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit("eqcheck.sh: no list of differences in the report: %s" % error)
open(sys.argv[2], "w").write("".join(line + "\n" for line in lines))
PY
cd "$root"
# verdict.txt holds the answer in the project's words: equal, differ, open
# (no answer) or refused.
case $status in
  0) echo equal > "$work/verdict.txt"; echo "eqcheck: equivalent" ;;
  1) echo differ > "$work/verdict.txt"; echo "eqcheck: NOT equivalent"; exit 1 ;;
  2) echo open > "$work/verdict.txt"; echo "eqcheck: no answer, which counts as a failure"; exit 1 ;;
  *) echo refused > "$work/verdict.txt"; echo "eqcheck: refused or could not run (exit $status)"; exit 1 ;;
esac
