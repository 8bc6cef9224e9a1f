#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
source sim/bench_files.sh

build=build/bench
mkdir -p "$build"
threads=${THREADS:-4}

# BUILD
# The project's simulator runs the bench by default (tools/sim_run.sh keeps
# its command line). ENGINE=verilator builds the bench as sign-off does.
engine=${ENGINE:-simulator}
bench_files > "$build/files.f"
if [ "$engine" = verilator ]; then
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       -j "$threads" --top-module zfp_tb --Mdir "$build/obj" -o zfp_tb \
       $(bench_files) > "$build/verilator.log" 2>&1; then
    grep -m 20 -E '%Error' "$build/verilator.log"
    echo "build failed, see $build/verilator.log"
    exit 2
  fi
fi

if [ "$engine" = verilator ]; then
  runner=("$build/obj/zfp_tb")
else
  runner=(tools/sim_run.sh "$build/files.f" "$build/sim")
fi

# RUNS
passed=0
failed=0
start=$(date +%s.%N)
for args in "${BENCH_RUNS[@]}"; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  t0=$(date +%s.%N)
  timeout 300 "${runner[@]}" $args +period_ns=$CLK_PERIOD_NS > "$log" 2>&1
  rc=$?
  t1=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %s %6.1f s  %s\n' "$name" "$result" "$(echo "$t1 - $t0" | bc)" \
    "$(grep -m 1 'BENCH FAIL' "$log" | cut -c1-150)"
done
printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
