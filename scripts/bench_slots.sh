#!/bin/sh
# The testbench on the RTL at other WHEEL_SLOTS values
set -u

slot_values=${BENCH_SLOTS:-32 128}
tests=${BENCH_TESTS:-}
dir=${BENCH_SLOTS_DIR:-build/bench_slots}
run_seconds=${BENCH_RUN_SECONDS:-300}
jobs=${BENCH_JOBS:-6}

fail() {
  echo "bench-slots: FAIL $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p $dir

# Sources as sign-off builds the bench: the design's files, the bench's
# files and the own models of the macros
python3 - design.json signoff/mdp_slice.toml > $dir/sources.txt << 'EOF' || fail "design.json or signoff/mdp_slice.toml cannot be read"
import json, sys, tomllib
design = json.load(open(sys.argv[1]))
config = tomllib.load(open(sys.argv[2], "rb"))
bench = design["bench"]
print("top", bench["top"])
print("period", design["clocks"][0]["period_ns"])
for name in design["files"]:
    print("rtl", name)
for macro in config.get("macro", []):
    for name in macro["model"]:
        print("model", name)
for name in bench["files"]:
    print("bench", name)
for line in bench["plusargs"]:
    print("run", line)
EOF

# Every test asked for must be a run of the bench
for name in $tests; do
  grep -q "^run .*+test=$name\( \|$\)" $dir/sources.txt || fail "no run of test $name in design.json"
done

top=$(awk '$1 == "top" { print $2 }' $dir/sources.txt)
period=$(awk '$1 == "period" { print $2 }' $dir/sources.txt)
models=$(awk '$1 == "model" || $1 == "bench" { print $2 }' $dir/sources.txt)
[ -n "$top" ] && [ -n "$period" ] || fail "no bench top or clock period in design.json"
grep -q '^rtl rtl/mdp_slice.v$' $dir/sources.txt || fail "design.json does not name rtl/mdp_slice.v"

passed=0
failed=0
for slots in $slot_values; do
  work=$dir/slots_$slots
  rm -rf $work
  mkdir -p $work

  # Copy of the top with another default, the other files as they are
  sed "s/^\(  parameter WHEEL_SLOTS = \)64$/\1$slots/" rtl/mdp_slice.v > $work/mdp_slice.v
  grep -q "^  parameter WHEEL_SLOTS = $slots$" $work/mdp_slice.v || fail "$slots slots: WHEEL_SLOTS default not found in rtl/mdp_slice.v"
  rtl=$(awk -v top=$work/mdp_slice.v '$1 == "rtl" { print ($2 == "rtl/mdp_slice.v") ? top : $2 }' $dir/sources.txt)

  # Verilated as for --binary, then built in two steps. The bench's
  # scenarios form one very long function that the compiler takes minutes
  # to optimize, so sources above 4 MB are compiled without optimization.
  if ! verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
      --top-module $top -o bench --Mdir $work/obj -Imodel -Itb -Irtl $models $rtl > $work/build.log 2>&1; then
    tail -20 $work/build.log
    echo "bench-slots: $slots slots: build FAIL (log: $work/build.log)"
    failed=$((failed + 1))
    continue
  fi
  {
    echo "include V$top.mk"
    echo "OPT_FAST = -O1"
    echo "OPT_GLOBAL = -O1"
    find $work/obj -maxdepth 1 -name '*.cpp' -size +4M | while read -r source; do
      object=$(basename ${source%.cpp}).o
      echo "$object: private OPT_FAST = -O0"
      echo "$object: private VK_PCH_I_FAST ="
    done
  } > $work/obj/bench_slots.mk
  if ! make -s -C $work/obj -f bench_slots.mk -j $jobs >> $work/build.log 2>&1 || [ ! -x $work/obj/bench ]; then
    tail -20 $work/build.log
    echo "bench-slots: $slots slots: build FAIL (log: $work/build.log)"
    failed=$((failed + 1))
    continue
  fi

  awk '$1 == "run" { $1 = ""; sub(/^ /, ""); print }' $dir/sources.txt > $work/runs.txt
  while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    test_name=$(echo "$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
    if [ -n "$tests" ] && ! echo " $tests " | grep -q " $test_name "; then
      continue
    fi
    log=$work/run.$name.log
    start=$(date +%s.%N)
    timeout $run_seconds $work/obj/bench +verilator+seed+1 $plusargs +period_ns=$period > $log 2>&1 < /dev/null
    status=$?
    seconds=$(echo "$start $(date +%s.%N)" | awk '{ printf "%.1f", $2 - $1 }')
    last=$(grep -v '^- ' $log | grep -v '^\s*$' | tail -1)
    if [ $status -eq 124 ]; then
      verdict="FAIL (timed out after $run_seconds s)"
    elif [ "$last" = "BENCH PASS" ] && [ $status -eq 0 ] && ! grep -q 'BENCH FAIL\|%Error' $log; then
      verdict="PASS"
    else
      first=$(grep -m 1 'check failed\|^model: cycle\|^model: instrument\|^model: class\|BENCH FAIL\|%Error' $log)
      verdict="FAIL (exit $status: ${first:-$last})"
    fi
    echo "bench-slots: $slots slots, $name: $verdict, ${seconds} s"
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done < $work/runs.txt
done

echo "bench-slots: $passed passed, $failed failed (logs in $dir)"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
