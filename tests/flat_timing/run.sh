#!/bin/bash
# usage: tests/flat_timing/run.sh [--build DIR]
# Each case links the routed inputs of DIR (build by default) into a folder of
# its own and breaks one of them.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
good=$root/build
if [ "${1:-}" = --build ]; then
  good=$(cd "${2:?}" && pwd)
fi
work=$root/build/flat_timing/tests
failures=0

inputs="snap_top/6_final.v snap_top/6_final.spef snap_slice/6_final.v snap_slice/6_final.spef
  views/fakeram7_128x64.lib views/fakeram7_256x32.lib"
for file in $inputs; do
  if [ ! -s "$good/$file" ]; then
    echo "flat_timing tests: FAIL $good/$file is missing, so no case can be built"
    exit 1
  fi
done

make_case() {
  local dir=$work/$1
  rm -rf "$dir"
  mkdir -p "$dir/snap_top" "$dir/snap_slice" "$dir/views"
  for file in $inputs; do
    ln -s "$good/$file" "$dir/$file"
  done
}

expect_fail() {
  local name=$1 pattern=$2 dir=$work/$1
  "$root/scripts/flat_timing.sh" --build "$dir" "$dir/report.txt" > "$dir/output.txt" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$dir/output.txt")
  if [ $status -ne 0 ] && [[ $verdict == "flat_timing: FAIL"* ]] && grep -qE -- "$pattern" <<< "$verdict"; then
    echo "$name: failed as it must: $verdict"
  else
    echo "$name: wrong outcome, exit $status: $verdict"
    failures=$((failures + 1))
  fi
}

# slice SPEF missing
make_case missing_spef
rm "$work/missing_spef/snap_slice/6_final.spef"
expect_fail missing_spef 'missing input .*snap_slice/6_final\.spef'

# the top's SPEF in place of the slice's
make_case wrong_spef
ln -sf "$good/snap_top/6_final.spef" "$work/wrong_spef/snap_slice/6_final.spef"
expect_fail wrong_spef 'is not a SPEF of snap_slice'

# slice SPEF cut after its first net
make_case short_spef
rm "$work/short_spef/snap_slice/6_final.spef"
awk '{ print } /^\*END/ { exit }' "$good/snap_slice/6_final.spef" > "$work/short_spef/snap_slice/6_final.spef"
expect_fail short_spef 'drivers lack parasitics'

# One leaf clock buffer is taken out of the slice netlist. In the slice SPEF
# its output net goes and its input pin becomes a plain node of the input net,
# so that parasitics still match and only the clock check can catch it.
make_case clock_buffer
dir=$work/clock_buffer
buffer=$(awk '$2 ~ /^clkbuf_leaf_/ && $3 ~ /^\(/ { print $2; exit }' "$good/snap_slice/6_final.v")
if [ -z "$buffer" ]; then
  echo "clock_buffer: no leaf clock buffer found in $good/snap_slice/6_final.v"
  failures=$((failures + 1))
else
  rm "$dir/snap_slice/6_final.v" "$dir/snap_slice/6_final.spef"
  awk -v buffer="$buffer" '
    $2 == buffer && $3 ~ /^\(/ { skipping = 1 }
    !skipping { print }
    skipping && /\);$/ { skipping = 0 }
  ' "$good/snap_slice/6_final.v" > "$dir/snap_slice/6_final.v"
  awk -v buffer="$buffer" '
    NR == FNR {
      if ($2 == buffer && $1 ~ /^\*[0-9]+$/) { mapped = $1 }
      next
    }
    FNR == 1 {
      pattern = "^" buffer ":"
      if (mapped != "") { pattern = pattern "|^\\" mapped ":" }
    }
    /^\*D_NET/ { block = $0 "\n"; net = $2; inside = 1; drop = 0; node = ""; next }
    inside && $1 == "*I" && $2 ~ pattern {
      if ($3 == "O") { drop = 1 }
      node = $2
      next
    }
    inside {
      if (node != "") {
        for (field = 1; field <= NF; field++) { if ($field == node) { $field = net ":900000" } }
      }
      block = block $0 "\n"
      if ($1 == "*END") {
        if (!drop) { printf "%s", block }
        inside = 0
      }
      next
    }
    { print }
  ' "$good/snap_slice/6_final.spef" "$good/snap_slice/6_final.spef" > "$dir/snap_slice/6_final.spef"
  echo "clock_buffer: $buffer taken out"
  expect_fail clock_buffer 'clock pins see no clock'
fi

# The corner sessions write no clock groups, or a line cut short. Both must
# fail the run even though every other figure passes.
real_sta=$(command -v sta)
for groups in missing garbled; do
  make_case groups_$groups
  dir=$work/groups_$groups
  mkdir -p "$dir/bin"
  ln -s "$root/tests/flat_timing/sta_stub.sh" "$dir/bin/sta"
  case $groups in
    missing) pattern='wrote no clock groups' ;;
    garbled) pattern='clock group line not understood' ;;
  esac
  PATH=$dir/bin:$PATH REAL_STA=$real_sta STUB_GROUPS=$groups expect_fail groups_$groups "$pattern"
done

if [ $failures -ne 0 ]; then
  echo "flat_timing tests: FAIL $failures cases"
  exit 1
fi
echo "flat_timing tests: PASS"
