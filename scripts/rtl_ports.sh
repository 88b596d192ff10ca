#!/bin/sh
# Four-state RTL run at the ports: 'unknowns' or 'latency'
set -u

test=${1:-}
dir=${PORTS_DIR:-build/own_checks/rtl}
fault=${PORTS_FAULT:-}

fail() {
  echo "rtl_ports: FAIL $*"
  exit 1
}

case $test in
  unknowns|latency) ;;
  *) fail "give the run: unknowns or latency" ;;
esac
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p $dir
rm -f $dir/ports.vvp $dir/$test.log

iverilog -g2012 -o $dir/ports.vvp -s rtl_ports_tb scripts/rtl_ports_tb.v rtl/*.v sim/models/*.v > $dir/compile.log 2>&1 ||
  { head -40 $dir/compile.log; fail "the RTL does not compile"; }
vvp -n $dir/ports.vvp +test=$test ${fault:+"+fault=$fault"} > $dir/$test.log 2>&1
grep '^PORTS' $dir/$test.log | head -20
grep -q "^PORTS PASS $test" $dir/$test.log || fail "$test, see $dir/$test.log"
echo "rtl_ports: $test passed"
