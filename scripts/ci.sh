#!/bin/sh
# Checks of every landing: the locked limits, the bench and its mutants, the
# flow through placement, the early sign-off on the placed database, and the
# floorplan check with its planted faults. The function checks run beside
# the flow, each on its own share of the cores.
set -u

log_dir=build/ci
mkdir -p $log_dir
passed=0
failed=0

step() {
  name=$1
  log=$2
  status=$3
  if [ "$status" -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log: $log)"
    tail -20 "$log"
    failed=$((failed + 1))
  fi
}

signoff run signoff/mdp_slice.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff/ci_function > $log_dir/function.log 2>&1 &
function_pid=$!

make place > $log_dir/flow.log 2>&1
flow_status=$?
step "flow through detailed placement" $log_dir/flow.log $flow_status

# The early sign-off and the floorplan checks read the placed database side
# by side.
if [ $flow_status -eq 0 ]; then
  signoff run signoff/mdp_slice.toml --early build/flow/results/asap7/mdp_slice/base/3_place.odb -j 8 \
    --out build/signoff/ci_early > $log_dir/early.log 2>&1 &
  early_pid=$!

  openroad -no_init -exit scripts/check_floorplan.tcl > $log_dir/floorplan.log 2>&1
  status=$?
  grep -q "check_floorplan: passed" $log_dir/floorplan.log || status=1
  step "floorplan and scan check" $log_dir/floorplan.log $status

  sh scripts/check_floorplan_faults.sh > $log_dir/floorplan_faults.log 2>&1
  step "floorplan check on planted faults" $log_dir/floorplan_faults.log $?

  wait $early_pid
  status=$?
  grep -q "^SIGNOFF PARTIAL" $log_dir/early.log || status=1
  step "early sign-off on the placed database" $log_dir/early.log $status
fi

wait $function_pid
status=$?
grep -q "^SIGNOFF PARTIAL" $log_dir/function.log || status=1
step "lock, design, bench, coverage and mutants" $log_dir/function.log $status
grep "^FIGURE\|figures:" $log_dir/function.log

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
