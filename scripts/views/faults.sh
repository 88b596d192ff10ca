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
# port slack tables are left out, so that a fault's read-back writes its
# own and not, through the link, over those of the views.
fault() {
  name=$1
  file=$2
  shift 2
  copy=$views/faults/$name
  rm -rf $copy
  mkdir -p $copy/work
  for entry in $views/$design* $views/work/*; do
    case $entry in */work/model_*.tsv) continue ;; esac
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
    echo "views-faults: caught $name: $(grep -m1 '^views: FAIL' $views/faults/$name.log | cut -c1-200)"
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

# Timing model of the fast corner read as the slow one
fault model_corner ${design}_SS.lib sed 's/^library (mdp_slice_FF)/library (mdp_slice_SS)/' $views/${design}_FF.lib
expect model_corner env VIEW_CORNER=SS VIEW_MODEL_MODE=func sta -no_init -no_splash -exit scripts/views/read_model.tcl

# Boundary SDC of the fast corner read with the slow model
fault sdc_corner ${design}_func_SS.sdc cat $views/${design}_func_FF.sdc
expect sdc_corner env VIEW_CORNER=SS VIEW_MODEL_MODE=func sta -no_init -no_splash -exit scripts/views/read_model.tcl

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
