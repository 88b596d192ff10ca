#!/bin/sh
# Planted faults: each read-back of make views must fail on one bad view.
# Runs on the views that make views left in VIEWS_DIR.
set -u

views=$VIEWS_DIR
design=mdp_slice
caught=0
missed=0
[ -s $views/work/pins.tsv ] || { echo "views-faults: FAIL no views in $views (run make views first)"; exit 1; }

# A copy of the views, linked file by file, with one view replaced by the
# output of a filter: fault NAME FILE COMMAND... The model read-back's own
# tables are left out, so that a fault's read-back writes its own and not,
# through the link, over those of the views.
fault() {
  name=$1
  file=$2
  shift 2
  copy=$views/faults/$name
  rm -rf $copy
  mkdir -p $copy/work
  for entry in $views/$design* $views/work/*; do
    case $entry in */work/model_*.tsv | */work/model_summary_*.tsv) continue ;; esac
    ln -s $(realpath $entry) $copy/${entry#$views/}
  done
  rm $copy/$file
  "$@" < $views/$file > $copy/$file
}

# A read-back run on the copy: expect NAME COMMAND...
expect() {
  name=$1
  shift
  if (export VIEWS_DIR=$views/faults/$name; "$@") > $views/faults/$name.log 2>&1; then
    echo "views-faults: MISSED $name (log: $views/faults/$name.log)"
    missed=$((missed + 1))
  elif grep -q '^views: FAIL' $views/faults/$name.log; then
    echo "views-faults: caught $name: $(grep '^views: FAIL' $views/faults/$name.log | tail -1 | cut -c1-200)"
    caught=$((caught + 1))
  else
    echo "views-faults: MISSED $name, the read-back stopped without a finding (log: $views/faults/$name.log)"
    missed=$((missed + 1))
  fi
}

read_layout() {
  # VIEWS_DIR on the command line, since make passes its own down in MAKEFLAGS
  eval "$VIEWS_RUN VIEWS_DIR=$VIEWS_DIR RUN_SCRIPT=scripts/views/read_layout.tcl RUN_LOG_NAME_STEM=fault_$1 VIEW_READ=$2"
}

# LEF with one signal pin left out
fault lef_pin $design.lef awk '/^  PIN egress_last$/ { skip = 1 } !skip { print } /^  END egress_last$/ { skip = 0 }'
expect lef_pin read_layout lef_pin lef

# LEF with the obstruction of M3 left out
fault lef_obstruction $design.lef awk '/^    LAYER M3 ;$/ && obstruction { getline; next } /^  OBS$/ { obstruction = 1 } { print }'
expect lef_obstruction read_layout lef_obstruction lef

# Netlist whose output egress_last has become an inout
fault netlist_direction $design.v sed 's/^ output egress_last;/ inout egress_last;/'
expect netlist_direction read_layout netlist_direction netlist

# The netlist without physical-only cells given as the physical one
fault physical_cells ${design}_physical.v cat $views/$design.v
expect physical_cells read_layout physical_cells physical

# Read-back of the timing models of one mode and corner
read_model() {
  env VIEW_MODE=$1 VIEW_CORNER=$2 sta -no_init -no_splash -exit scripts/views/read_model.tcl
}

# Late timing model of the fast corner read as the slow one
fault model_corner ${design}_func_SS_max.lib \
  sed 's/^library (mdp_slice_func_FF_max)/library (mdp_slice_func_SS_max)/' $views/${design}_func_FF_max.lib
expect model_corner read_model func SS

# Boundary SDC of the fast corner read with the slow models
fault sdc_corner ${design}_func_SS.sdc cat $views/${design}_func_FF.sdc
expect sdc_corner read_model func SS

# Early model whose clock-to-output delays are the late ones, as a model with
# one arc from the latest path gives them
fault early_is_late ${design}_func_FF_min.lib \
  sed 's/^library (mdp_slice_func_FF_max)/library (mdp_slice_func_FF_min)/' $views/${design}_func_FF_max.lib
expect early_is_late read_model func FF

# Late model of shift mode whose clock-to-output delays lack the late
# derate, as a model written without derates gives them
fault nominal_delays ${design}_shift_SS_max.lib awk '
  /cell_(rise|fall)\(/ { scale = 1 }
  scale && /values\(/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
    text = ""
    for (index_ = 1; index_ <= count; index_++) text = text (index_ > 1 ? ", " : "") sprintf("%.3f", values[index_] / 1.05)
    $0 = substr($0, 1, RSTART) text substr($0, RSTART + RLENGTH - 1)
    scale = 0
  }
  { print }'
expect nominal_delays read_model shift SS

# GDS in which the first standard-cell master that the database places has
# lost its layout
copy=$views/faults/gds_cell
rm -rf $copy
mkdir -p $copy
master=$(awk '$2 == "CORE" { print $1; exit }' $views/work/masters.tsv)
$PYTHON_EXE - $views/$design.gds $copy/emptied.gds "$master" <<'END'
import sys

import klayout.db as db

source, target, master = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
layout.cell(master).clear()
layout.write(target)
END
expect gds_cell $PYTHON_EXE scripts/views/gds.py $copy/emptied.gds $views/work $copy/copied.gds

echo "views-faults: $caught caught, $missed missed"
[ $missed -eq 0 ]
