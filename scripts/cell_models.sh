#!/usr/bin/env bash
# Writes simulation models of the ASAP7 cells into a build folder (default
# build/gatesim/cells) and prints the folder. Models are rebuilt only when a
# source is newer.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/gatesim/cells}
fail() { echo "cell_models: FAIL $*" >&2; exit 1; }

command -v yosys >/dev/null || fail "yosys not found"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
icg_model=$root/models/ICGx1_ASAP7_75t_R.v
[[ -f $icg_model ]] || fail "missing $icg_model"

# typical corner, every threshold voltage
libraries=()
for vt in RVT LVT SLVT; do
  for group in AO OA INVBUF SIMPLE SEQ; do
    found=$(ls "$nldm"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -1)
    [[ -n $found ]] || fail "no $group $vt TT Liberty in $nldm"
    libraries+=("$found")
  done
done

mkdir -p "$out"
cells=$out/asap7_cells.v
clock_gates=$out/asap7_clock_gates.v
stale=0
for source in "${libraries[@]}" "$icg_model" "$0"; do
  [[ -f $cells && -f $clock_gates && ! $source -nt $cells ]] || stale=1
done
if (( stale )); then
  script=$out/cells.ys
  : > "$script"
  for library in "${libraries[@]}"; do
    echo "read_liberty -ignore_miss_func $library" >> "$script"
  done
  echo "write_verilog -noattr $cells.tmp" >> "$script"
  yosys -q -l "$out/yosys.log" "$script" >/dev/null || fail "yosys could not read the Liberty (see $out/yosys.log)"
  mv "$cells.tmp" "$cells"

  # read_liberty leaves out every clock gate, so each one the kit offers is
  # given the behaviour of ICGx1_ASAP7_75t_R under its own name
  : > "$clock_gates.tmp"
  for library in "${libraries[@]}"; do
    zcat -f "$library" | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p'
  done | sort -u | grep -vx ICGx1_ASAP7_75t_R | while read -r name; do
    sed "s/\bICGx1_ASAP7_75t_R\b/$name/" "$icg_model" >> "$clock_gates.tmp"
  done
  mv "$clock_gates.tmp" "$clock_gates"
fi

count=$(grep -c '^module' "$cells" || true)
(( count > 500 )) || fail "only $count cell models in $cells"
grep -q '^module SDFHx1_ASAP7_75t_R\b' "$cells" || fail "no SDFH model in $cells"
echo "$out"
