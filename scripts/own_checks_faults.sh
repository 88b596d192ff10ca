#!/bin/sh
# Each planted fault must make its own check fail with its own message
set -u

cases=tests/cases/own_check_faults.txt
log_dir=${OWN_LOG_DIR:-build/own_checks}/faults
mkdir -p $log_dir
export SCAN_DIR=$log_dir/scan
export PORTS_DIR=$log_dir/rtl
export LATENCY_DIR=$log_dir/latency

# A layout netlist whose depth bank 3 is the withdrawn macro. Settings name
# the files made here as @faults@.
mkdir -p $log_dir/withdrawn
sed '0,/^ *fakeram_256x64 \(.*u_depth_store\.g_bank\[3\]\)/s//  fakeram_256x128 \1/' \
  ${WITHDRAWN_NETLIST:-build/flow/results/asap7/mdp_slice/base/6_final.v} > $log_dir/withdrawn/6_final.v

passed=0
failed=0
while read -r name check setting expected; do
  case $name in ''|'#'*) continue ;; esac
  setting=$(echo "$setting" | sed "s|@faults@|$log_dir|")
  case $check in
    scan) command="sh scripts/scan_shift.sh" ;;
    unknowns|latency) command="sh scripts/rtl_ports.sh $check" ;;
    cells) command="openroad -no_init -exit scripts/check_final_cells.tcl" ;;
    clock) command="openroad -no_init -exit scripts/clock_figures.tcl" ;;
    connectivity) command="openroad -no_init -exit scripts/check_connectivity.tcl" ;;
    withdrawn) command="sh scripts/check_withdrawn.sh" ;;
    latency_rtl) command="sh scripts/latency.sh rtl" ;;
    latency_netlist) command="sh scripts/latency.sh netlist" ;;
    *) echo "FAIL $name: no check named $check"; failed=$((failed + 1)); continue ;;
  esac
  if env "$setting" $command > $log_dir/$name.log 2>&1 < /dev/null; then
    echo "FAIL $name: the check passed"
    failed=$((failed + 1))
  elif grep -q -- "$expected" $log_dir/$name.log; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: no message '$expected'"
    grep 'FAIL' $log_dir/$name.log | head -5
    failed=$((failed + 1))
  fi
done < $cases

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
