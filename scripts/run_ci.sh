#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run_ci.sh
# CI prelude, then two step groups side by side
#------------------------------------------------------------------------------
set -u

# The prelude builds what both groups read (derived kit, macro views, the
# release 1.4 copies), so that neither group rebuilds a shared file while
# the other reads it. The derivative's group then skips the macro views.
mkdir -p build/ci
rm -f build/ci/*.log

bash scripts/run_steps.sh $CI_PRELUDE > build/ci/prelude.log 2>&1
prelude=$?
cat build/ci/prelude.log

bash scripts/run_steps.sh $CI_STEPS > build/ci/base.log 2>&1 &
base_pid=$!
EARLY_PREREQ= W128_CI_PREREQ= bash scripts/run_steps.sh $CI_W128_STEPS > build/ci/w128.log 2>&1 &
w128_pid=$!
wait $base_pid
base=$?
wait $w128_pid
w128=$?

cat build/ci/base.log build/ci/w128.log

passed=0
failed=0
for log in build/ci/prelude.log build/ci/base.log build/ci/w128.log; do
  counts=$(tail -n 1 "$log")
  if [[ "$counts" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
  else
    echo "run_ci: $log has no closing count"
    failed=$((failed + 1))
  fi
done
grep -h "^failed steps:" build/ci/prelude.log build/ci/base.log build/ci/w128.log
echo "ci: $passed passed, $failed failed"
[ "$prelude" -eq 0 ] && [ "$base" -eq 0 ] && [ "$w128" -eq 0 ] && [ "$failed" -eq 0 ]
