#!/usr/bin/env bash
# usage: scripts/scan_shift.sh snap_slice|snap_top NETLIST... (the top with the slice's)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
fail() { echo "scan_shift: FAIL $*"; exit 1; }

level=${1:-}
[[ $# -ge 2 ]] || fail "usage: scan_shift.sh snap_slice|snap_top NETLIST..."
shift
case $level in
  snap_slice) chains=4 ;;
  snap_top) chains=20 ;;
  *) fail "unknown level '$level'" ;;
esac
limit=${SIM_TIMEOUT:-900}

# Verilator has no X, so it starts every flop at a random value instead.
# SIMULATOR=icarus gives the four-state run, which takes minutes for the
# slice and far longer for the top.
simulator=${SIMULATOR:-verilator}

for tool in yosys awk timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
case $simulator in
  verilator) command -v verilator >/dev/null || fail "verilator not found" ;;
  icarus) command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "iverilog or vvp not found" ;;
  *) fail "SIMULATOR must be verilator or icarus" ;;
esac
for netlist in "$@"; do
  [[ -s $netlist ]] || fail "missing netlist $netlist"
done
grep -q "^module $level\b" "$@" || fail "no module $level in $*"
if [[ $level == snap_top ]]; then
  grep -q '^module snap_slice\b' "$@" || fail "the top needs the slice netlist as well"
fi
models=("$root"/models/fakeram7_128x64.sv "$root"/models/fakeram7_256x32.sv "$root"/models/ICGx1_ASAP7_75t_R.v)
for model in "${models[@]}" "$root"/tests/sim/scan_shift_tb.sv; do
  [[ -f $model ]] || fail "missing $model"
done

cells=$("$root"/scripts/cell_models.sh) || fail "no cell models"
cell_files=("$cells"/asap7_cells.v "$cells"/asap7_clock_gates.v "$root"/models/ICGx1_ASAP7_75t_R.v)

work=${SCAN_WORK:-$root/build/gatesim/scan_$level}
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
    echo "scan_shift: note: $collisions instances of $(basename "$netlist") share a net's name, renamed in the copy"
  fi
  copies+=("$copy")
done

# flat netlist for the trace
{
  echo "read_verilog -lib ${cell_files[*]}"
  echo "read_verilog ${copies[*]}"
  echo "hierarchy -top $level"
  echo "flatten"
  echo "write_blif -cname $work/flat.blif"
} > "$work/flatten.ys"
timeout "$limit" yosys -q -l "$work/flatten.log" "$work/flatten.ys" >/dev/null ||
  fail "yosys could not flatten the netlist (see $work/flatten.log)"

# chains from the structure
awk -v chains=$chains -f "$root"/tests/sim/scan_trace.awk "${cell_files[@]}" "$work/flat.blif" > "$work/chains.txt"
trace_status=$?
if grep -q '^error' "$work/chains.txt" || (( trace_status )); then
  grep '^error' "$work/chains.txt" | sed 's/^error/scan_shift: trace:/'
  fail "the chains do not trace from scan_out to scan_in"
fi
[[ $(grep -c '^chain ' "$work/chains.txt") -eq $chains ]] || fail "the trace found $(grep -c '^chain ' "$work/chains.txt") of $chains chains"

# Clocks follow the specification, section Test structure. The slice's four
# chains and the top's chains 0 to 18 are on clk_core, chain 19 on clk_ring.
while read -r _ index length polarity clock first last; do
  expected=clk_core
  [[ $level == snap_top && $index -eq 19 ]] && expected=clk_ring
  [[ $clock == "$expected" ]] || fail "chain $index is on $clock, not $expected"
done < "$work/chains.txt"

# stitch report, where the level has one
report=${SCAN_REPORT:-$root/build/$level/reports/scan_chains.txt}
if [[ -f $report ]]; then
  while read -r index clock count _; do
    traced=$(awk -v k="$index" '$2 == k { print $3 }' "$work/chains.txt")
    [[ -n $traced ]] || fail "chain $index of $report is not in the netlist"
    [[ $traced -eq $count ]] || fail "chain $index has $traced flops in the netlist, $count in $report"
  done < <(awk '{ print $1, $2, $3 }' "$report")
fi

# chain table for the testbench, packed with chain 0 rightmost because
# Icarus has no unpacked parameter arrays
{
  echo "localparam int CHAINS = $chains;"
  echo "localparam bit [32*CHAINS-1:0] LENGTHS = {$(tac "$work/chains.txt" | awk '{ print "32'"'"'d" $3 }' | paste -sd,)};"
  echo "localparam bit [CHAINS-1:0] INVERTED = 'b$(tac "$work/chains.txt" | awk '{ printf "%d", $4 }');"
  echo "localparam bit [CHAINS-1:0] RING = 'b$(tac "$work/chains.txt" | awk '{ printf "%d", $5 == "clk_ring" }');"
} > "$work/chains.svh"

defines=()
[[ $level == snap_top ]] && defines=(-DSNAP_TOP)
sources=("$root"/tests/sim/scan_shift_tb.sv "${copies[@]}" "${cell_files[@]}" "$root"/models/fakeram7_128x64.sv "$root"/models/fakeram7_256x32.sv)

# three threads by default, Verilator's build included
threads=${SIM_THREADS:-3}
if [[ $simulator == verilator ]]; then
  timeout "$limit" verilator --binary --timing -j "$threads" -O1 -CFLAGS -O1 --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module scan_shift_tb \
    --Mdir "$work/obj" -I"$work" "${defines[@]}" "${sources[@]}" > "$work/build.log" 2>&1 ||
    fail "verilator build failed or timed out (see $work/build.log)"
  timeout "$limit" "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$work/sim.log" 2>&1
  status=$?
else
  timeout "$limit" iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I"$work" "${defines[@]}" \
    "${sources[@]}" > "$work/build.log" 2>&1 || fail "iverilog failed or timed out (see $work/build.log)"
  timeout "$limit" vvp -n "$work/scan_shift.vvp" > "$work/sim.log" 2>&1
  status=$?
fi
(( status == 124 )) && fail "the simulation timed out after $limit s (see $work/sim.log)"
(( status == 0 )) || fail "the simulation exited with $status (see $work/sim.log)"

grep 'scan_shift_tb: chain .* cycle' "$work/sim.log" | sed 's/^scan_shift_tb:/scan_shift:/'
summary=$(grep '^scan_shift_tb: done' "$work/sim.log") || fail "the simulation did not finish (see $work/sim.log)"
[[ $summary =~ done,\ ([0-9]+)\ chains,\ ([0-9]+)\ mismatches ]] || fail "cannot read '$summary'"
mismatches=${BASH_REMATCH[2]}
[[ ${BASH_REMATCH[1]} -eq $chains ]] || fail "the testbench shifted ${BASH_REMATCH[1]} chains, not $chains"

# one line a chain, from the trace and the simulation together
lengths=()
while read -r _ index length polarity clock first last; do
  line=$(grep "^scan_shift_tb: chain $index length " "$work/sim.log") || fail "no result for chain $index"
  [[ $line =~ length\ ([0-9]+)\ +[a-z]+,\ ([0-9]+)\ bits ]] || fail "cannot read '$line'"
  [[ ${BASH_REMATCH[1]} -eq $length ]] || fail "chain $index: testbench length ${BASH_REMATCH[1]}, trace $length"
  (( ${BASH_REMATCH[2]} >= length )) || fail "chain $index: only ${BASH_REMATCH[2]} bits compared"
  printf 'scan_shift: chain %2d  %4d flops  %-8s  %-8s  %s bits compared\n' \
    "$index" "$length" "$( ((polarity)) && echo inverted || echo true)" "$clock" "${BASH_REMATCH[2]}"
  lengths+=("$length")
done < "$work/chains.txt"

(( mismatches == 0 )) || fail "$mismatches mismatches over $chains chains (see $work/sim.log)"
echo "scan_shift: PASS $level, $chains chains of $(printf '%s\n' "${lengths[@]}" | sort -n | head -1) to $(printf '%s\n' "${lengths[@]}" | sort -n | tail -1) flops, $simulator"
