#!/bin/sh
# Scan shift simulation of the layout netlist through all 16 chains
set -u

db=${SCAN_DB:-build/flow/results/asap7/mdp_slice/base/6_final.odb}
dir=${SCAN_DIR:-build/own_checks/scan}
platform=${PLATFORM_DIR:-build/flow/platform/asap7}
libs=$platform/lib/NLDM

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

for tool in openroad yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$db" ] || fail "$db is missing"
[ -d "$libs" ] || fail "the platform's Liberty folder $libs is missing"
mkdir -p $dir
rm -f $dir/netlist.v $dir/chains.txt $dir/cells.v $dir/clock_gates.v $dir/shift.vvp

# Chains and netlist from the database
SCAN_DB=$db SCAN_DIR=$dir openroad -no_init -exit scripts/scan_chains.tcl > $dir/chains.log 2>&1 ||
  { cat $dir/chains.log; fail "tracing the chains of $db failed"; }
grep '^scan_chains:' $dir/chains.log
[ -f $dir/netlist.v ] && [ -f $dir/chains.txt ] || fail "no netlist or chain table from $db"

# Cell models from the kit's Liberty, one corner, every Vt
read_libs=""
for family in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT RVT SLVT; do
    file=$(ls $libs/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib* 2> /dev/null | head -1)
    [ -n "$file" ] || fail "no TT Liberty of $family $vt in $libs"
    read_libs="$read_libs read_liberty -ignore_miss_func $file;"
  done
done
yosys -q -p "$read_libs opt_clean -purge; write_verilog -noattr $dir/cells.v" > $dir/cells.log 2>&1 ||
  { cat $dir/cells.log; fail "yosys could not build cell models"; }

# Yosys leaves the integrated clock gates out, since their Liberty gives a
# state table and no function. Each gets a model of its own: the enable is
# latched while CLK is low.
gates=$(zcat -f $libs/asap7sc7p5t_SEQ_*VT_TT_nldm_2*.lib* | sed -n 's/^ *cell (\(ICG[A-Za-z0-9_]*\)).*/\1/p' | sort -u)
[ -n "$gates" ] || fail "no clock gate cells in the Liberty"
for gate in $gates; do
  cat << EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
done > $dir/clock_gates.v

# Simulation
iverilog -g2012 -o $dir/shift.vvp -s scan_shift_tb scripts/scan_shift_tb.v $dir/netlist.v \
  $dir/cells.v $dir/clock_gates.v sim/models/*.v > $dir/compile.log 2>&1 ||
  { head -40 $dir/compile.log; fail "the netlist does not compile"; }
vvp -n $dir/shift.vvp +chains=$dir/chains.txt > $dir/shift.log 2>&1
grep '^SCAN' $dir/shift.log
grep -q '^SCAN PASS' $dir/shift.log || fail "see $dir/shift.log"
echo "scan_shift: passed"
