#!/usr/bin/env bash
# usage: scan_sim.sh WORK TOP CELL_LIST DESIGN_LIST
set -u
work=$1
top=$2
cells=$3
design=$4

# Cell models go in as libraries, so that only the cells in use are built
args=()
while read -r file; do
  [ -n "$file" ] && args+=(-v "$file")
done < "$cells"

mkdir -p "$work"
exec poppy sim "${args[@]}" -f "$design" --top "$top" -nospecify --timescale 1ns/1ps \
  --threads "${SCAN_SIM_THREADS:-4}" --build-threads "${SCAN_SIM_THREADS:-4}" --cache "$work/cache"
