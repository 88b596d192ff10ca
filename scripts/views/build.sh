#!/bin/sh
# Hand-off views of the final results, each read back once
set -u

views=$VIEWS_DIR
results=$VIEWS_RESULTS
design=mdp_slice
corners="SS TT FF"
jobs=${VIEWS_JOBS:-4}

# Failures are collected in a file, since sessions run in the background
failures=$views/work/failures
fail() {
  echo "views: FAIL $*" | tee -a $failures
}
stop_on_failure() {
  [ ! -s $failures ] || { echo "views: FAIL"; exit 1; }
}

# One flow session: session SCRIPT STEM [NAME=VALUE ...]
session() {
  script=$1
  stem=$2
  shift 2
  (
    for setting in "$@"; do export "$setting"; done
    eval "$VIEWS_RUN RUN_SCRIPT=$script RUN_LOG_NAME_STEM=$stem" > /dev/null 2>&1
  ) || fail "$script $* (log: $views/logs/$stem.log)"
}

for file in $results/6_final.odb $results/6_final.gds; do
  [ -f $file ] || { echo "views: FAIL $file is missing"; exit 1; }
done
rm -rf $views/work $views/logs $views/$design*
mkdir -p $views/work $views/logs
: > $failures
export VIEWS_DIR=$views
started=$(date +%s)

# Modes and their SDC as the sign-off reads them
python3 -c '
import tomllib
for mode in tomllib.load(open("signoff/mdp_slice.toml", "rb"))["mode"]:
    print(mode["name"], " ".join(mode["sdc"]))
' > $views/work/modes.txt || fail "modes of signoff/mdp_slice.toml not read"
while read mode sdc; do
  [ "${sdc#* }" = "$sdc" ] || fail "mode $mode reads more than one SDC"
done < $views/work/modes.txt
stop_on_failure

# Abstract, netlists and parasitics, then the GDS
session scripts/views/layout.tcl layout
stop_on_failure
$PYTHON_EXE scripts/views/gds.py $results/6_final.gds $views/work $views/$design.gds \
  > $views/logs/gds.log 2>&1 || fail "GDS (log: $views/logs/gds.log)"
grep '^views:' $views/logs/gds.log

# Boundary SDC with the flat port slack, the figures of the timing models,
# and the hold inside the block: one flow session a corner, mode and task
count=0
for corner in $corners; do
  while read mode sdc; do
    for task in boundary measure; do
      session scripts/views/timing.tcl ${task}_${mode}_$corner \
        VIEW_TASK=$task VIEW_CORNER=$corner VIEW_MODE=$mode VIEW_SDC=$sdc &
      count=$((count + 1))
      [ $((count % jobs)) -ne 0 ] || wait
    done
    if [ $corner = FF ]; then
      session scripts/views/internal_hold.tcl internal_hold_$mode VIEW_MODE=$mode VIEW_SDC=$sdc &
      count=$((count + 1))
      [ $((count % jobs)) -ne 0 ] || wait
    fi
  done < $views/work/modes.txt
done
wait
stop_on_failure
grep -h '^views:' $views/logs/internal_hold_*.log

# Timing models in OpenSTA, one session a mode and corner
for corner in $corners; do
  while read mode sdc; do
    VIEW_CORNER=$corner VIEW_MODE=$mode sta -no_init -no_splash -exit scripts/views/model.tcl \
      > $views/logs/model_${mode}_$corner.log 2>&1 || fail "model of $mode at $corner (log: $views/logs/model_${mode}_$corner.log)"
  done < $views/work/modes.txt
done
stop_on_failure

# Read-back: LEF and netlists in OpenROAD, the models in OpenSTA
for view in lef netlist physical; do
  session scripts/views/read_layout.tcl read_$view VIEW_READ=$view &
done
wait
for corner in $corners; do
  while read mode sdc; do
    VIEW_CORNER=$corner VIEW_MODE=$mode sta -no_init -no_splash -exit scripts/views/read_model.tcl \
      > $views/logs/read_model_${mode}_$corner.log 2>&1 || fail "models of $mode at $corner (log: $views/logs/read_model_${mode}_$corner.log)"
  done < $views/work/modes.txt
done
cat $views/logs/read_*.log | grep '^views:' | grep -v 'difference'

# Port, read-back and internal hold tables of the integration notes
python3 scripts/views/port_table.py doc/integration.rst > $views/logs/port_table.log 2>&1 \
  || fail "integration tables (log: $views/logs/port_table.log)"
grep '^views:' $views/logs/port_table.log

echo "views: $(($(date +%s) - started)) s"
stop_on_failure
echo "views: passed"
