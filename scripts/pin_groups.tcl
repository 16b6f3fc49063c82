# pin positions of a final database by port group, for the integration notes
read_db $::env(SNAP_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set width [expr {[$die xMax] / double($units)}]
set height [expr {[$die yMax] / double($units)}]

set groups {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  regsub {\[\d+\]$} $name "" base
  set pins [$term getBPins]
  if {![llength $pins]} {
    error "pin_groups: $name has no pin shape"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set layer [[$box getTechLayer] getName]
  set edges [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set edge west
  set nearest $x
  foreach {side distance} $edges {
    if {$distance < $nearest} {
      set edge $side
      set nearest $distance
    }
  }
  set along [expr {$edge in {west east} ? $y : $x}]
  dict lappend groups [list $edge $layer $base] $along
}

puts [format "pin_groups: die %.3f x %.3f um" $width $height]
foreach key [lsort [dict keys $groups]] {
  lassign $key edge layer base
  set values [lsort -real [dict get $groups $key]]
  puts [format "%-6s %-4s %-18s %4d  %s = %.1f to %.1f" $edge $layer $base [llength $values] \
    [expr {$edge in {west east} ? "y" : "x"}] [lindex $values 0] [lindex $values end]]
}
