#!/bin/sh
# Pop-to-header latency and snapshot read: 'rtl' or 'netlist'
set -u

view=${1:-}
dir=${LATENCY_DIR:-build/own_checks/latency}/$view
netlist=${LATENCY_NETLIST:-build/flow/results/asap7/mdp_slice/base/6_final.v}
platform=${PLATFORM_DIR:-build/flow/platform/asap7}
fault=${LATENCY_FAULT:-}

fail() {
  echo "latency: FAIL $*"
  exit 1
}

case $view in
  rtl|netlist) ;;
  *) fail "give the view: rtl or netlist" ;;
esac
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p $dir
rm -f $dir/latency.vvp $dir/run.log

if [ $view = rtl ]; then
  sources="rtl/*.v"
  defines=""
else
  [ -f "$netlist" ] || fail "the netlist $netlist is missing"

  # Kit cell models, one copy per Vt flavour
  # The kit ships the RVT models only. The L and SL cells have the same
  # function, so the run-time copies differ in the suffix of the names.
  cells=$platform/verilog/stdcell
  rm -f $dir/cells_*.v
  for family in AO INVBUF OA SEQ SIMPLE; do
    model=$(ls $cells/asap7sc7p5t_${family}_RVT_TT_*.v 2> /dev/null | head -1)
    [ -n "$model" ] || fail "no $family cell models in $cells"
    for flavour in R L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $model > $dir/cells_${family}_$flavour.v
    done
  done
  sources="$netlist $dir/cells_*.v"
  defines="-DNETLIST"
fi

# Compile and run
iverilog -g2012 $defines -o $dir/latency.vvp -s latency_tb tb/latency_tb.v $sources sim/models/*.v \
  > $dir/compile.log 2>&1 || { grep -v '^.*sorry: ifnone' $dir/compile.log | head -40; fail "the $view does not compile"; }
vvp -n $dir/latency.vvp ${fault:+"+fault=$fault"} > $dir/run.log 2>&1
grep '^LATENCY' $dir/run.log | head -40
grep -q '^LATENCY PASS' $dir/run.log || fail "$view, see $dir/run.log"
grep -q '^LATENCY FAIL' $dir/run.log && fail "$view, see $dir/run.log"
echo "latency: $view passed"
