#!/bin/bash
# usage: scripts/flat_timing.sh [--build DIR] REPORT
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build

while [ $# -gt 0 ]; do
  case $1 in
    --build) build=${2:?}; shift 2 ;;
    -*) echo "flat_timing: FAIL unknown option $1"; exit 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 1 ]; then
  echo "usage: $0 [--build DIR] REPORT"
  echo "flat_timing: FAIL no report file given"
  exit 2
fi
if ! command -v sta >/dev/null; then
  echo "flat_timing: FAIL sta is not on the PATH"
  exit 2
fi

FLAT_TIMING_REPORT=$1 FLAT_TIMING_BUILD=$build \
  exec sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl"
