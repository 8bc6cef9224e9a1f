#!/usr/bin/env bash
set -u
filelist=$1
build=$2
shift 2
mkdir -p "$build"
poppy sim -f "$filelist" --top "${SIM_TOP:-zfp_tb}" --timescale 1ns/1ps --seed 1 \
  --threads 4 --build-threads 4 --cache "$build/cache" "$@"
