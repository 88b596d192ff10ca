#!/bin/sh
# No withdrawn memory view in the layout netlist, the databases or the GDS
set -u

fail() {
  echo "check_withdrawn: FAIL $*"
  exit 1
}

python=${PYTHON_EXE:-python3}
command -v openroad > /dev/null || fail "openroad is not installed"
$python -c 'import klayout.db' 2> /dev/null || fail "$python has no klayout module (set PYTHON_EXE)"
status=0

# Netlist and databases
databases=$(openroad -no_init -exit scripts/check_withdrawn.tcl 2>&1)
database_status=$?
echo "$databases" | grep '^check_withdrawn:' || echo "$databases" | tail -5
[ $database_status -eq 0 ] && echo "$databases" | grep -q '^check_withdrawn: netlist and databases passed' || status=1

# GDS
$python scripts/check_withdrawn_gds.py 2>&1 || status=1

[ $status -eq 0 ] || fail "see the lines above"
echo "check_withdrawn: passed"
