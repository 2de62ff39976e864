#!/usr/bin/env bash
# Estimator loop latency of kearney_sdm in Verilator
#
# Exit status 1 means that an interval took more than the limit, 2 that the
# measurement could not be made or the simulation failed.
set -uo pipefail
cd "$(dirname "$0")/.."

limit=12
out=build/loop_latency
tests="workload gaps"
threads=2
while [ $# -gt 0 ]; do
  case $1 in
    --limit) limit=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --tests) tests=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "usage: $0 [--limit CYCLES] [--out DIR] [--tests 'NAME ...'] [--threads N]"; exit 2 ;;
  esac
done

fail() {
  echo "LOOP FAIL: $*"
  exit 2
}

[[ $limit =~ ^[0-9]+$ ]] || fail "limit '$limit' is not a number of cycles"
command -v verilator > /dev/null || fail "verilator is not on PATH"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -r "$cells" ] || fail "no kit cell models at $cells"
mkdir -p "$out" || fail "cannot make $out"

# Design files, as designs/kearney_sdm.json lists them
files=$(python3 -c '
import json
print(" ".join(json.load(open("designs/kearney_sdm.json"))["files"]))
') || fail "cannot read designs/kearney_sdm.json"

# The kit's model of the clock gate cell comes in as a library. Verilator 5.046
# reads its UDP table, and 5.032 stops on it.
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -j "$threads" --threads 1 \
  --top-module loop_latency --Mdir "$out/obj" -o loop_latency \
  $files sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v tb/kearney_sdm_tb.sv \
  tests/loop_latency.sv -v "$cells" > "$out/build.log" 2>&1 \
  || fail "the build failed, see $out/build.log"

# Runs
: > "$out/intervals.txt"
for test in $tests; do
  log=$out/$test.log
  timeout 600 "$out/obj/loop_latency" +test="$test" > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] || fail "run $test exited with status $status, see $log"
  grep -qx "BENCH PASS" "$log" || fail "run $test did not pass its bench, see $log"
  if grep -Eq "BENCH FAIL|%Error|Assertion failed|LOOP ERROR" "$log"; then
    grep -E "BENCH FAIL|%Error|Assertion failed|LOOP ERROR" "$log" | head -5
    fail "run $test reported errors, see $log"
  fi

  # Every LOOP line must be one of the known forms
  echo "LOOP run $test"
  open=0
  while read -r line; do
    if [[ $line =~ ^LOOP\ interval\ ([0-9]+)\ cycles\ ([0-9]+)$ ]]; then
      echo "$line"
      echo "$test ${BASH_REMATCH[1]} ${BASH_REMATCH[2]}" >> "$out/intervals.txt"
    elif [[ $line =~ ^LOOP\ interval\ [0-9]+\ open\ after\ ([0-9]+)\ cycles\ in\ partition\ [0-3]$ ]]; then
      echo "$line"
      if [ "${BASH_REMATCH[1]}" -gt "$limit" ]; then
        open=1
      fi
    elif [[ $line =~ ^LOOP\ interval\ [0-9]+\ cut\ by\ a\ core\ reset\ in\ partition\ [0-3]$ ]]; then
      echo "$line"
    elif [[ $line =~ ^LOOP\ measured\ ([0-9]+)\ errors\ 0$ ]]; then
      [ "${BASH_REMATCH[1]}" -gt 0 ] || fail "run $test measured no interval"
    else
      fail "run $test printed an unknown line: $line"
    fi
  done < <(grep "^LOOP" "$log")
  grep -Eq "^LOOP measured [0-9]+ errors 0$" "$log" || fail "run $test printed no summary"
  if [ $open -ne 0 ]; then
    echo "LOOP FAIL: run $test left an interval without its update for more than $limit cycles"
    exit 1
  fi
done

# Verdict over all runs
count=$(wc -l < "$out/intervals.txt")
[ "$count" -gt 0 ] || fail "no interval was measured"
max=$(awk '$3 > max { max = $3 } END { print max + 0 }' "$out/intervals.txt")
awk '{ n[$3]++ } END { for (c in n) printf "LOOP distribution cycles %d intervals %d\n", c, n[c] }' \
  "$out/intervals.txt" | sort -n -k4
echo "LOOP intervals $count"
echo "LOOP max $max limit $limit"
if [ "$max" -gt "$limit" ]; then
  echo "LOOP FAIL: an interval took $max cycles, over the limit of $limit"
  exit 1
fi
echo "LOOP PASS"
