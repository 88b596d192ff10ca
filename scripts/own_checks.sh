#!/bin/sh
# The project's own checks of the RTL and the final layout, beside signoff
set -u

log_dir=${OWN_LOG_DIR:-build/own_checks}
mkdir -p $log_dir
export SCAN_DIR=${SCAN_DIR:-$log_dir/scan}
export PORTS_DIR=${PORTS_DIR:-$log_dir/rtl}
export LATENCY_DIR=${LATENCY_DIR:-$log_dir/latency}
passed=0
failed=0

# A check passes on a zero exit and its own pass line in the log
check() {
  name=$1
  log=$log_dir/$2.log
  pass_line=$3
  shift 3
  if "$@" > $log 2>&1 && grep -q "$pass_line" $log; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log: $log)"
    failed=$((failed + 1))
  fi
  grep -E '^(SCAN|PORTS|LATENCY [0-9]+ snapshots:|check_final_cells:|check_floorplan:|check_withdrawn:|check_withdrawn_gds:|clock_figures:|scan_shift:|rtl_ports:|latency:) ' $log | cut -c1-300
}

check "scan shift through every chain" scan "^scan_shift: passed" \
  sh scripts/scan_shift.sh
check "no unknown control output after reset (RTL)" unknowns "^rtl_ports: unknowns passed" \
  sh scripts/rtl_ports.sh unknowns
check "release tick to header within 8 cycles, one-cycle depth read (RTL)" latency "^rtl_ports: latency passed" \
  sh scripts/rtl_ports.sh latency
check "SLVT share and utilization of the final database, memory views in its DEF" final_cells "^check_final_cells: passed" \
  openroad -no_init -exit scripts/check_final_cells.tcl
check "floorplan, scan and memory views of the final database and netlist" final_floorplan "^check_floorplan: passed" \
  openroad -no_init -exit scripts/check_floorplan.tcl
check "logic connectivity of the final database against the placed one" connectivity "^check_connectivity: passed" \
  openroad -no_init -exit scripts/check_connectivity.tcl
check "clock insertion, skew and port register offsets" clock "^clock_figures: passed" \
  openroad -no_init -exit scripts/clock_figures.tcl
check "no withdrawn memory view in the final netlist, floorplan and final databases, and GDS" withdrawn "^check_withdrawn: passed" \
  sh scripts/check_withdrawn.sh
check "due pop to first egress beat within 8 cycles, one-cycle snapshot read (RTL)" latency_rtl "^latency: rtl passed" \
  sh scripts/latency.sh rtl
check "due pop to first egress beat within 8 cycles, one-cycle snapshot read (final netlist)" latency_netlist "^latency: netlist passed" \
  sh scripts/latency.sh netlist

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
