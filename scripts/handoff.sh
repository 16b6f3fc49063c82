#!/usr/bin/env bash
set -euo pipefail

output=${1:?usage: handoff.sh OUTPUT}
slice=${SLICE:-build/snap_slice}
top=${TOP:-build/snap_top}
slice_views=${SLICE_VIEWS:-$slice/views}
top_views=${TOP_VIEWS:-$top/views}
macro_list=${MACRO_LIST:-build/macros/permitted.txt}
withdrawn=fakeram_256x64
corners=(slow typical fast)
modes=(func shift)

fail() {
  echo "handoff: $*" >&2
  exit 1
}

[ -f flow/handoff.mk ] || fail "run from the project's root"
for tool in openroad git sha256sum; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# inputs
declare -A database=([snap_slice]=$slice [snap_top]=$top)
inputs=("$macro_list" "$slice_views/snap_slice.lef")
for level in snap_slice snap_top; do
  for suffix in odb gds v; do
    inputs+=("${database[$level]}/6_final.$suffix")
  done
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      inputs+=("$output/sdc/${level}_${mode}_$corner.sdc")
    done
  done
  for corner in "${corners[@]}"; do
    inputs+=("$output/spef/${level}_$corner.spef")
  done
done
for corner in "${corners[@]}"; do
  inputs+=("$slice_views/snap_slice_$corner.lib" "$slice_views/snap_slice_$corner.sdc")
  inputs+=("$top_views/snap_top_$corner.lib" "$top_views/snap_top_$corner.sdc")
done
inputs+=("$top_views/snap_top.lef" "$top_views/compare/report.txt")
inputs+=("$slice/reports/scan_chains.txt" "$top/reports/scan_chains.txt")
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# everything derived must be newer than the database it came from
newer() {
  [ "$1" -nt "$2" ] || fail "$1 is older than $2, so it may not describe that layout"
}
newer "$slice_views/snap_slice.lef" "$slice/6_final.odb"
for corner in "${corners[@]}"; do
  newer "$slice_views/snap_slice_$corner.lib" "$slice/6_final.odb"
done
newer "$top/6_final.gds" "$slice/6_final.gds"
newer "$top_views/snap_top.lef" "$top/6_final.odb"
for corner in "${corners[@]}"; do
  newer "$top_views/snap_top_$corner.lib" "$top/6_final.odb"
done
newer "$top_views/compare/report.txt" "$top_views/snap_top_slow.lib"
for level in snap_slice snap_top; do
  newer "${database[$level]}/6_final.gds" "${database[$level]}/6_final.odb"
  for corner in "${corners[@]}"; do
    newer "$output/spef/${level}_$corner.spef" "${database[$level]}/6_final.odb"
  done
done

# Liberty views: one library a corner at that corner's supply, timed without
# a driving cell on the ports
declare -A voltage=([slow]=0.63 [typical]=0.70 [fast]=0.77)
for corner in "${corners[@]}"; do
  lib=$slice_views/snap_slice_$corner.lib
  grep -q "^library (snap_slice_$corner)" "$lib" || fail "$lib is not the library snap_slice_$corner"
  grep -Eq "^ *nom_voltage *: *${voltage[$corner]};" "$lib" || fail "$lib is not at ${voltage[$corner]} V"
  ! grep -q set_driving_cell "$slice_views/snap_slice_$corner.sdc" \
    || fail "the $corner view was timed with a driving cell on its ports"
  lib=$top_views/snap_top_$corner.lib
  grep -q "^library (snap_top_$corner)" "$lib" || fail "$lib is not the library snap_top_$corner"
  grep -Eq "^ *nom_voltage *: *${voltage[$corner]};" "$lib" || fail "$lib is not at ${voltage[$corner]} V"
  ! grep -q set_driving_cell "$top_views/snap_top_$corner.sdc" \
    || fail "the top's $corner view was timed with a driving cell on its ports"
done

# The SDCs were written from the final databases as plain SDC and read back
# against the sign-off figures (flow/handoff_sdc.mk), so they stay in place.
for level in snap_slice snap_top; do
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      sdc=$output/sdc/${level}_${mode}_$corner.sdc
      newer "$sdc" "${database[$level]}/6_final.odb"
      ! grep -Eq '^\s*(source|proc)\b|/opt/signoff' "$sdc" || fail "$sdc is not plain SDC"
    done
  done
done
# an SDC of another name in the folder is left from an earlier hand-off
for sdc in "$output"/sdc/*.sdc; do
  name=$(basename "$sdc" .sdc)
  [[ $name =~ ^snap_(slice|top)_(func|shift)_(slow|typical|fast)$ ]] || fail "$sdc is not one of the hand-off's SDCs; remove it"
done

rm -rf "$output"/{gds,lef,lib,netlist,macros,reports} "$output/MANIFEST"
mkdir -p "$output"/{gds,lef,lib,netlist,macros,reports,logs}

# layout, views, netlists and constraints
cp "$slice_views/snap_slice.lef" "$top_views/snap_top.lef" "$output/lef/"
for corner in "${corners[@]}"; do
  cp "$slice_views/snap_slice_$corner.lib" "$top_views/snap_top_$corner.lib" "$output/lib/"
done
cp "$top_views/compare/report.txt" "$output/reports/snap_top_view_against_flat.txt"
for level in snap_slice snap_top; do
  cp "${database[$level]}/reports/scan_chains.txt" "$output/reports/${level}_scan_chains.txt"
done
for level in snap_slice snap_top; do
  cp "${database[$level]}/6_final.gds" "$output/gds/$level.gds"
  cp "${database[$level]}/6_final.v" "$output/netlist/$level.v"
done

# macros in the final databases
declare -A expected=(
  [snap_slice:fakeram7_128x64]=10
  [snap_slice:fakeram7_256x32]=4
  [snap_top:fakeram7_256x32]=2
  [snap_top:snap_slice]=4
)
expected_total=58

cp "$macro_list" "$output/macros/permitted.txt"
declare -A found=()
for level in snap_slice snap_top; do
  log=$output/logs/macros_$level.log
  if ! SNAP_ODB=${database[$level]}/6_final.odb openroad -no_init -no_splash -threads 1 -exit \
      scripts/handoff_macros.tcl >"$log" 2>&1; then
    tail -20 "$log" >&2
    fail "the macro count of ${database[$level]}/6_final.odb did not run"
  fi
  grep -q "^macros $level " "$log" || fail "no macro count for $level in $log"
  while read -r _ block name count; do
    [ "$block" = "$level" ] || fail "${database[$level]}/6_final.odb holds $block, not $level"
    found[$level:$name]=$count
  done < <(grep '^macro ' "$log")
done

errors=0
for key in "${!found[@]}"; do
  name=${key#*:}
  if [ "$name" = "$withdrawn" ] || [[ $name == *_256x64 ]]; then
    echo "handoff: ${key%%:*} holds ${found[$key]} of the withdrawn shape $name" >&2
    errors=$((errors + 1))
  elif [ "$name" != snap_slice ] && ! grep -qx "$name" "$macro_list"; then
    echo "handoff: ${key%%:*} holds $name, which is not on $macro_list" >&2
    errors=$((errors + 1))
  fi
done
for key in $(printf '%s\n' "${!expected[@]}" "${!found[@]}" | sort -u); do
  want=${expected[$key]:-0}
  have=${found[$key]:-0}
  if [ "$want" != "$have" ]; then
    echo "handoff: ${key%%:*} holds $have of ${key#*:}, the design has $want" >&2
    errors=$((errors + 1))
  fi
done

slices=${found[snap_top:snap_slice]:-0}
declare -A total=()
for key in "${!found[@]}"; do
  name=${key#*:}
  case ${key%%:*}:$name in
    snap_top:snap_slice) ;;
    snap_slice:*) total[$name]=$(( ${total[$name]:-0} + slices * found[$key] )) ;;
    *) total[$name]=$(( ${total[$name]:-0} + found[$key] )) ;;
  esac
done
all=0
for name in "${!total[@]}"; do
  all=$((all + total[$name]))
done
if [ "$all" -ne "$expected_total" ]; then
  echo "handoff: $all SRAM macros in all, the design has $expected_total" >&2
  errors=$((errors + 1))
fi

{
  printf '%-10s %-16s %s\n' level macro count
  for key in $(printf '%s\n' "${!found[@]}" | sort); do
    printf '%-10s %-16s %s\n' "${key%%:*}" "${key#*:}" "${found[$key]}"
  done
  for name in $(printf '%s\n' "${!total[@]}" | sort); do
    printf '%-10s %-16s %s\n' chip "$name" "${total[$name]}"
  done
  printf '%-10s %-16s %s\n' chip all "$all"
} > "$output/macros/used.txt"
cat "$output/macros/used.txt"
[ "$errors" -eq 0 ] || fail "$errors macro errors; no manifest written"

# manifest
commit=$(git rev-parse HEAD)
changes=$(git status --porcelain)
tree=clean
[ -z "$changes" ] || tree=modified
(
  cd "$output"
  printf 'path\tbytes\tsha256\tcommit\ttree\n'
  find gds lef lib netlist sdc spef macros reports -type f ! -name '*.partial' | LC_ALL=C sort | while read -r file; do
    printf '%s\t%s\t%s\t%s\t%s\n' "$file" "$(stat -c %s "$file")" \
      "$(sha256sum "$file" | cut -d' ' -f1)" "$commit" "$tree"
  done
) > "$output/logs/MANIFEST.partial"
if [ "$tree" = modified ]; then
  printf '\nchanges in the checkout\n%s\n' "$changes" >> "$output/logs/MANIFEST.partial"
fi
mv "$output/logs/MANIFEST.partial" "$output/MANIFEST"
echo "handoff: $(($(grep -c $'\t' "$output/MANIFEST") - 1)) files in $output, commit ${commit:0:7}, tree $tree"
