# a copy of the placed slice with every cell it can swap moved to SLVT, which
# scripts/check_slvt.tcl must reject
read_db $::env(SNAP_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base vt] && ![string match TAPCELL* $name]} {
    set master [$db findMaster ${base}_ASAP7_75t_SL]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "slvt_bad: $swapped cells swapped"
write_db $::env(SNAP_BAD)
