# SLVT share of the standard cells of a final database, taps, fillers and
# macros aside, against the specification's 32%.
# Usage: SNAP_ODB=build/snap_slice/6_final.odb openroad -exit scripts/check_slvt.tcl

set limit 32.0

if {![info exists ::env(SNAP_ODB)] || ![file readable $::env(SNAP_ODB)]} {
  puts "check_slvt: FAIL no readable database in SNAP_ODB"
  exit 1
}
read_db $::env(SNAP_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_slvt: FAIL $::env(SNAP_ODB) holds no block"
  exit 1
}

set counts {L 0 R 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  dict incr counts $vt
}
if {[llength $unknown]} {
  puts "check_slvt: FAIL cells of no known threshold voltage: [lsort -unique $unknown]"
  exit 1
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "check_slvt: FAIL no standard cells in $::env(SNAP_ODB)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "check_slvt: %s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $::env(SNAP_ODB) $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
if {$share > $limit} {
  puts [format "check_slvt: FAIL SLVT share %.1f%% over %.0f%%" $share $limit]
  exit 1
}
puts [format "check_slvt: PASS SLVT share %.1f%%, at most %.0f%%" $share $limit]
