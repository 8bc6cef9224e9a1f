#!/usr/bin/env bash
# Runs a unit bench: run_unit.sh SOURCE_DIR TOP FILE...
# The files are taken under SOURCE_DIR, the package first.
set -u
cd "$(dirname "$0")/.."
source_dir=$1
top=$2
shift 2

build=build/unit/$top
mkdir -p "$build"
for file in "$@"; do
  [ -f "$source_dir/$file" ] || { echo "unit bench $top: no $source_dir/$file"; exit 1; }
  echo "$source_dir/$file"
done > "$build/files.f"

log="$build/run.log"
SIM_TOP=$top timeout 300 tools/sim_run.sh "$build/files.f" "$build/sim" > "$log" 2>&1
rc=$?
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ $rc -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
  grep -m 10 'BENCH FAIL' "$log"
  echo "unit bench $top FAILED (exit $rc), see $log"
  exit 1
fi
echo "unit bench $top passed"
