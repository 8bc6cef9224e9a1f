#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
source sim/bench_files.sh

build=build/bench
mkdir -p "$build"
bench_files > "$build/files.f"

log="$build/slot.log"
timeout 1800 tools/sim_run.sh "$build/files.f" "$build/sim" +test=slot +period_ns=$CLK_PERIOD_NS > "$log" 2>&1
rc=$?
grep -E '^(SLOT|FIGURE)' "$log"
if [ $rc -ne 0 ] || grep -q 'BENCH FAIL' "$log" || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
  grep -m 5 'BENCH FAIL' "$log"
  echo "slot run FAILED, see $log"
  exit 1
fi
echo "slot run passed"
