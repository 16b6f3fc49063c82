#!/bin/bash
# usage: tests/handoff_sdc_bad.sh, with the environment of check-handoff-sdc
# Each case times the slice in func at FF only, where the worst setup path
# starts at enq_valid, and must fail for its own reason.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
handoff=${HANDOFF_DIR:-build/handoff}
written=${HANDOFF_SDC_DIR:-$handoff/sdc}/snap_slice_func_fast.sdc
work=${HANDOFF_WORK:-$handoff/sdc_work}/tests
failures=0

if [ ! -s "$written" ]; then
  echo "handoff_sdc tests: FAIL $written is missing, so no case can be built"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

expect_fail() {
  local name=$1 pattern=$2
  shift 2
  env HANDOFF_CHECK_ONLY='{snap_slice func fast}' HANDOFF_WORK="$work/$name" "$@" \
    sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > "$work/$name.txt" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$work/$name.txt")
  if [ $status -ne 0 ] && [[ $verdict == "check_handoff_sdc: FAIL"* ]] && grep -qE -- "$pattern" <<< "$verdict"; then
    echo "$name: failed as it must: $verdict"
  else
    echo "$name: wrong outcome, exit $status: $verdict"
    failures=$((failures + 1))
  fi
}

# sign-off report missing
expect_fail missing_report 'snap_slice sign-off report .* is missing' \
  SLICE_SIGNOFF_REPORT="$work/missing/report.json"

# enq_valid's setup budget 20 ps later
mkdir -p "$work/late_budget"
awk '/^set_input_delay .* -max .*\[get_ports \{enq_valid\}\]$/ { $2 = sprintf("%.4f", $2 + 20); moved++ }
  { print }
  END { exit moved == 1 ? 0 : 3 }' "$written" > "$work/late_budget/snap_slice_func_fast.sdc"
if [ $? -ne 0 ]; then
  echo "late_budget: $written holds no single -max input delay on enq_valid"
  failures=$((failures + 1))
else
  expect_fail late_budget 'snap_slice func fast setup slack .* -[12][0-9]\.[0-9]+ ps apart' \
    HANDOFF_SDC_DIR="$work/late_budget"
fi

if [ $failures -ne 0 ]; then
  echo "handoff_sdc tests: FAIL $failures cases"
  exit 1
fi
echo "handoff_sdc tests: PASS"
