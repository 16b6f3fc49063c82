#!/usr/bin/env bash
# usage: scripts/reset_xsim.sh snap_slice|snap_top NETLIST... (the top with the slice's)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
fail() { echo "reset_xsim: FAIL $*"; exit 1; }

level=${1:-}
[[ $# -ge 2 ]] || fail "usage: reset_xsim.sh snap_slice|snap_top NETLIST..."
shift
# macro count from the specification, section Levels
case $level in
  snap_slice) macros=14 ;;
  snap_top) macros=58 ;;
  *) fail "unknown level '$level'" ;;
esac
limit=${SIM_TIMEOUT:-900}

for tool in iverilog vvp awk timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for netlist in "$@"; do
  [[ -s $netlist ]] || fail "missing netlist $netlist"
done
grep -q "^module $level\b" "$@" || fail "no module $level in $*"
if [[ $level == snap_top ]]; then
  grep -q '^module snap_slice\b' "$@" || fail "the top needs the slice netlist as well"
fi
models=("$root"/models/fakeram7_128x64.sv "$root"/models/fakeram7_256x32.sv "$root"/models/ICGx1_ASAP7_75t_R.v)
for model in "${models[@]}" "$root"/tests/sim/reset_xsim_tb.sv; do
  [[ -f $model ]] || fail "missing $model"
done

cells=$("$root"/scripts/cell_models.sh) || fail "no cell models"

work=${RESET_WORK:-$root/build/gatesim/reset_$level}
rm -rf "$work"
mkdir -p "$work"

# netlist copies with legal names
copies=()
for netlist in "$@"; do
  copy=$work/${#copies[@]}_$(basename "$netlist")
  collisions=$(awk -f "$root"/tests/sim/netlist_copy.awk "$netlist" "$netlist" 2>&1 >"$copy") ||
    fail "could not copy $netlist"
  [[ $collisions =~ ^[0-9]+$ ]] || fail "could not copy $netlist: $collisions"
  if (( collisions )); then
    echo "reset_xsim: note: $collisions instances of $(basename "$netlist") share a net's name, renamed in the copy"
  fi
  copies+=("$copy")
done

# The macro models start with random words and have no switch for X, so the
# testbench overwrites every word before the first clock edge.
awk -v top=$level -f "$root"/tests/sim/sram_paths.awk "${copies[@]}" > "$work/memories.txt" ||
  fail "$(head -1 "$work/memories.txt")"
found=$(wc -l < "$work/memories.txt")
(( found == macros )) || fail "$found macros in the netlist, $macros expected"
unknown=$(awk '$1 != "fakeram7_128x64" && $1 != "fakeram7_256x32" { print $1 }' "$work/memories.txt" | sort -u)
[[ -z $unknown ]] || fail "no model for $unknown"
{
  echo "initial begin"
  echo "  #0.1;"
  while read -r type path; do
    words=256
    [[ $type == fakeram7_128x64 ]] && words=128
    echo "  for (int i = 0; i < $words; i++) $path[i] = 'x;"
    echo "  memories++;"
  done < "$work/memories.txt"
  echo "end"
} > "$work/memories.svh"

defines=()
[[ $level == snap_top ]] && defines=(-DSNAP_TOP)
timeout "$limit" iverilog -g2012 -o "$work/reset_xsim.vvp" -s reset_xsim_tb -I"$work" "${defines[@]}" \
  "$root"/tests/sim/reset_xsim_tb.sv "${copies[@]}" "$cells"/asap7_cells.v "$cells"/asap7_clock_gates.v \
  "${models[@]}" > "$work/build.log" 2>&1 || fail "iverilog failed or timed out (see $work/build.log)"
# RESET_NS shortens or lengthens the reset, 80 ns when unset
plusargs=()
[[ -n ${RESET_NS:-} ]] && plusargs=(+reset_ns="$RESET_NS")
timeout "$limit" vvp -n "$work/reset_xsim.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
(( status == 124 )) && fail "the simulation timed out after $limit s (see $work/sim.log)"
(( status == 0 )) || fail "the simulation exited with $status (see $work/sim.log)"

grep '^reset_xsim_tb: ' "$work/sim.log" | grep -v ': done' | sed 's/^reset_xsim_tb:/reset_xsim:/'
summary=$(grep '^reset_xsim_tb: done' "$work/sim.log") || fail "the simulation did not finish (see $work/sim.log)"
[[ $summary =~ done,\ ([0-9]+)\ macros\ set\ to\ X,\ ([0-9]+)\ core\ cycles\ idle,\ ([0-9]+)\ ring\ edges,\ ([0-9]+)\ unknown ]] ||
  fail "cannot read '$summary'"
(( BASH_REMATCH[1] == macros )) || fail "${BASH_REMATCH[1]} of $macros macros were set to X"
(( BASH_REMATCH[4] == 0 )) || fail "${BASH_REMATCH[4]} unknown control output samples (see $work/sim.log)"
ring=""
[[ $level == snap_top ]] && ring=" and ${BASH_REMATCH[3]} ring edges"
echo "reset_xsim: PASS $level, control outputs known after reset and ${BASH_REMATCH[2]} idle core cycles$ring, $macros macros started X"
