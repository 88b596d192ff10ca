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

# Four cases at a time, each into its own log
run_case() {
  name=$1
  setting=$2
  expected=$3
  if env "$setting" openroad -no_init -exit scripts/check_floorplan.tcl > $log_dir/$name.log 2>&1; then
    echo "FAIL $name: the check passed" > $log_dir/$name.result
  elif grep -q "FAIL.*$expected" $log_dir/$name.log; then
    echo "PASS $name" > $log_dir/$name.result
  else
    { echo "FAIL $name: no message '$expected'"; grep 'check_floorplan:' $log_dir/$name.log; } > $log_dir/$name.result
  fi
}

names=""
running=0
while read -r name setting expected; do
  case $name in ''|'#'*) continue ;; esac
  rm -f $log_dir/$name.result
  run_case "$name" "$setting" "$expected" &
  names="$names $name"
  running=$((running + 1))
  if [ $running -eq 4 ]; then
    wait
    running=0
  fi
done < $cases
wait

passed=0
failed=0
for name in $names; do
  if [ ! -f $log_dir/$name.result ]; then
    echo "FAIL $name: no result"
    failed=$((failed + 1))
    continue
  fi
  cat $log_dir/$name.result
  if grep -q '^PASS' $log_dir/$name.result; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
