#!/usr/bin/env bash
# usage: tests/sim/bad_inputs.sh SLICE_NETLIST (stitched or final)
# Every broken copy must make its check fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-}
[[ -s $netlist ]] || { echo "bad_inputs: FAIL missing netlist '$netlist'"; exit 1; }
work=$root/build/gatesim/bad
mkdir -p "$work"
result=0

for fault in swap_si scan_enable reset:trig_ready; do
  case=${fault%%:*}
  copy=$work/$case/snap_slice.v
  mkdir -p "$work/$case"
  awk -v fault="$fault" -f "$root"/tests/sim/break_netlist.awk "$netlist" "$netlist" 2>"$work/$case/fault.txt" >"$copy" ||
    { echo "bad_inputs: FAIL could not break the netlist: $(cat "$work/$case/fault.txt")"; exit 1; }
  sed 's/^/bad_inputs: /' "$work/$case/fault.txt"

  if [[ $case == reset ]]; then
    check=(env RESET_WORK="$work/$case/run" "$root"/scripts/reset_xsim.sh snap_slice "$copy")
  else
    check=(env SCAN_WORK="$work/$case/run" "$root"/scripts/scan_shift.sh snap_slice "$copy")
  fi
  if "${check[@]}" > "$work/$case/check.log" 2>&1; then
    echo "bad_inputs: the check passed a netlist with fault $fault"
    result=1
  else
    { grep -E 'trace:|cycle [0-9]+:| is [xz] at' "$work/$case/check.log" | head -3; grep FAIL "$work/$case/check.log"; } | sed 's/^/  /'
  fi
done

(( result == 0 )) && echo "bad_inputs: every fault was caught"
exit $result
