#!/bin/bash
#------------------------------------------------------------------------------
# mutant_equiv.sh
# eqcheck job: drain wrap-flag mutant against the RTL
#------------------------------------------------------------------------------
set -euo pipefail

work=$1
power_up=$2

case $power_up in
  0|1) ;;
  *) echo "mutant_equiv.sh: power-up value must be 0 or 1, not '$power_up'"; exit 1 ;;
esac

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with the inputs one level below.
rm -rf "$work"
mkdir -p "$work/in" "$work/rtl"
work=$(realpath "$work")
root=$(pwd)

lib_args=()
yaml_libs=()
for lib in $LIBS; do
  lib_args+=(--lib "$lib")
  yaml_libs+=("'$lib'")
done

#------------------------------------------------------------------------------
# Mutated copy of the RTL
#------------------------------------------------------------------------------

# Mutant 102 forces the push term of entry 3 high in the wrap flag's enable,
# so the flag is never written and keeps its power-up value. Each power-up
# value gets its own run.
cp $RTL_FILES "$work/rtl/"
python3 - "$work/rtl/rob_drain.sv" "$power_up" <<'PY'
import sys
path, value = sys.argv[1], sys.argv[2]
text = open(path).read()
line = "        span_wraps[entry]  <= (span_end[entry] > 9'd256);\n      end\n    end\n  end\n"
if text.count(line) != 1:
    sys.exit("mutant_equiv.sh: the wrap flag update of rob_drain.sv was not found once")
stuck = ("        if (entry == Depth - 1)\n"
         "          span_wraps[entry]  <= 1'b%s;\n"
         "        else\n"
         "          span_wraps[entry]  <= (span_end[entry] > 9'd256);\n"
         "      end\n    end\n  end\n") % value
open(path, "w").write(text.replace(line, stuck))
PY

mutant_files=()
for file in $RTL_FILES; do
  mutant_files+=("$work/rtl/$(basename "$file")")
done

#------------------------------------------------------------------------------
# Reference and mutant netlist
#------------------------------------------------------------------------------

$SYNTH ref --top "$TOP" "${lib_args[@]}" --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# The mutant is built by the flow's own synthesis script, so its netlist and
# hints differ from those of the flow by the mutation alone.
DESIGN_TOP=$TOP SYNTH_DIR="$work/in" SYNTH_NETLIST="$work/in/net.v" SYNTH_THREADS=$EQCHECK_THREADS \
SYNTH_LIBS="$LIBS" SYNTH_RTL="${mutant_files[*]}" \
  $SYNTH tools/synth.tcl > "$work/synth.log" 2>&1
mv "$work/in/1_synth.hints" "$work/in/hints"
rm -rf "$work/in/1_synth.stages"

#------------------------------------------------------------------------------
# Job
#------------------------------------------------------------------------------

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

needs=$(sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec")

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(IFS=,; echo "${yaml_libs[*]}")]
mode: reset
reset: $(VALUE=0 yaml_map $RESETS)
reset_cycles: 4
golden_x: $golden_x
coarse_cells: true
clock: $(yaml_list $CLOCKS)
control_rule: off
constants: $(VALUE=0 yaml_map $HELD_LOW)
hints: ['in/hints']
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'trace.vcd'
threads: $EQCHECK_THREADS
budget_wall_s: $EQCHECK_WALL_S
$needs
YAML

cd "$work"
status=0
start=$(date +%s)
$EQCHECK --config job.yaml > run.log 2>&1 || status=$?
echo "eqcheck: $(( $(date +%s) - start )) s"
tail -5 run.log
cd "$root"
case $status in
  0) echo "eqcheck: mutant with the flag at $power_up is equivalent" ;;
  1) echo "eqcheck: mutant with the flag at $power_up is NOT equivalent"; exit 1 ;;
  2) echo "eqcheck: no answer, which counts as a failure"; exit 1 ;;
  *) echo "eqcheck: refused or could not run (exit $status)"; exit 1 ;;
esac
