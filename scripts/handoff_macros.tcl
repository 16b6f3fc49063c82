read_db $::env(SNAP_ODB)
set block [ord::get_db_block]

set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts [$master getName]
  }
}
dict for {name count} $counts {
  puts "macro [$block getName] $name $count"
}
puts "macros [$block getName] [dict size $counts] shapes"
