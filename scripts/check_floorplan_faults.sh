#!/bin/sh
# Each planted fault must make check_floorplan.tcl fail with its own message

cases=tests/cases/floorplan_faults.txt
log_dir=build/check_floorplan_faults
mkdir -p $log_dir

# A platform copy that still holds a withdrawn view
mkdir -p $log_dir/platform/lef
touch $log_dir/platform/lef/fakeram_256x128.lef

if ! openroad -no_init -exit scripts/check_floorplan.tcl > $log_dir/clean.log 2>&1; then
  grep 'check_floorplan:' $log_dir/clean.log
  echo "check_floorplan_faults: the unplanted design must pass first"
  exit 1
fi

passed=0
failed=0
while read -r name setting expected; do
  case $name in ''|'#'*) continue ;; esac
  if env "$setting" openroad -no_init -exit scripts/check_floorplan.tcl > $log_dir/$name.log 2>&1; then
    echo "FAIL $name: the check passed"
    failed=$((failed + 1))
  elif grep -q "FAIL.*$expected" $log_dir/$name.log; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: no message '$expected'"
    grep 'check_floorplan:' $log_dir/$name.log
    failed=$((failed + 1))
  fi
done < $cases

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
