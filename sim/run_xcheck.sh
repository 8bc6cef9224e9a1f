#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
source sim/bench_files.sh

build=build/xcheck
mkdir -p "$build"
# SOURCES may name another file list, to try a modified copy of the RTL
list=${SOURCES:-$build/files.f}
[ -n "${SOURCES:-}" ] || bench_files > "$list"

log="$build/xcheck.log"
timeout 900 tools/sim_run.sh "$list" "$build" +test=xcheck +period_ns=$CLK_PERIOD_NS > "$log" 2>&1
rc=$?
grep -E 'BENCH (PASS|FAIL)' "$log" | head -20
last=$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -n 1)
if [ $rc -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
  echo "xcheck FAILED (exit $rc), see $log"
  exit 1
fi
echo "xcheck passed"
