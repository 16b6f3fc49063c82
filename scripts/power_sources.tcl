# Feed points for the static drop analysis, as TOML for the sign-off
# configurations, from the top's database:
#   top:   a bump on every bump_every-th M8 and M9 strap of one net from
#          bump_phase, both from the top's settings (flow/top/settings.tcl)
#   slice: every crossing of a slice M5 supply pin with a top M6 strap of the
#          same net over u_slice0, in the slice's own coordinates
# Usage: SNAP_ODB=build/snap_top/6_final.odb SNAP_OUT=build/power \
#   openroad -exit scripts/power_sources.tcl

foreach name {SNAP_ODB SNAP_OUT} {
  if {![info exists ::env($name)]} {
    puts "power_sources: $name is not set"
    exit 1
  }
}
if {![file readable $::env(SNAP_ODB)]} {
  puts "power_sources: cannot read $::env(SNAP_ODB)"
  exit 1
}
source [file join [file dirname [file normalize [info script]]] .. flow top settings.tcl]
foreach name {bump_every bump_phase} {
  if {![info exists $name]} {
    puts "power_sources: the top's settings give no $name"
    exit 1
  }
}
read_db $::env(SNAP_ODB)
set block [ord::get_db_block]
set nets {VDD VSS}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# special wire boxes of a net on a layer
proc strap_boxes {net_name layer} {
  set boxes {}
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    return {}
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc crossings {a_boxes b_boxes} {
  set points {}
  foreach a $a_boxes {
    foreach b $b_boxes {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set y0 [expr {max([lindex $a 1], [lindex $b 1])}]
      set x1 [expr {min([lindex $a 2], [lindex $b 2])}]
      set y1 [expr {min([lindex $a 3], [lindex $b 3])}]
      if {$x0 < $x1 && $y0 < $y1} {
        lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      }
    }
  }
  return [lsort -unique $points]
}

proc write_sources {path layer sources} {
  set handle [open $path w]
  puts $handle "# written by scripts/power_sources.tcl from $::env(SNAP_ODB)"
  puts $handle {[power]}
  dict for {net points} $sources {
    set items [lmap point $points {format {["%s", %s, %s]} $layer [microns [lindex $point 0]] [microns [lindex $point 1]]}]
    puts $handle "sources.$net = \[[join $items {, }]\]"
  }
  close $handle
}

# top: bumps on the M8 and M9 mesh
set top_sources {}
foreach net $nets {
  set crossing_points [crossings [strap_boxes $net M8] [strap_boxes $net M9]]
  if {![llength $crossing_points]} {
    puts "power_sources: no M8 and M9 crossing of $net"
    exit 1
  }
  # the straps' positions in order, and every bump_every-th from the phase
  set xs [lsort -integer -unique [lmap point $crossing_points {lindex $point 0}]]
  set ys [lsort -integer -unique [lmap point $crossing_points {lindex $point 1}]]
  set phase [dict get $bump_phase $net]
  set bump_xs {}
  for {set i $phase} {$i < [llength $xs]} {incr i $bump_every} {
    lappend bump_xs [lindex $xs $i]
  }
  set bump_ys {}
  for {set i $phase} {$i < [llength $ys]} {incr i $bump_every} {
    lappend bump_ys [lindex $ys $i]
  }
  set points {}
  foreach point $crossing_points {
    if {[lindex $point 0] in $bump_xs && [lindex $point 1] in $bump_ys} {
      lappend points $point
    }
  }
  if {![llength $points]} {
    puts "power_sources: no bump on the $net mesh"
    exit 1
  }
  dict set top_sources $net $points
  puts "power_sources: top $net, [llength $points] bumps"
}
file mkdir $::env(SNAP_OUT)
write_sources [file join $::env(SNAP_OUT) snap_top_power.toml] M9 $top_sources

# slice: M5 pins under the top's M6 straps
set slice [$block findInst u_slice0]
if {$slice eq "NULL" || [$slice getOrient] ne "R0"} {
  puts "power_sources: u_slice0 is missing or not placed R0"
  exit 1
}
lassign [$slice getLocation] slice_x slice_y
set slice_sources {}
foreach net $nets {
  set pins {}
  foreach mpin [[[$slice getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5" && [$box yMax] - [$box yMin] > 10 * ([$box xMax] - [$box xMin])} {
        lappend pins [list [expr {[$box xMin] + $slice_x}] [expr {[$box yMin] + $slice_y}] \
          [expr {[$box xMax] + $slice_x}] [expr {[$box yMax] + $slice_y}]]
      }
    }
  }
  set points {}
  foreach point [crossings $pins [strap_boxes $net M6]] {
    lappend points [list [expr {[lindex $point 0] - $slice_x}] [expr {[lindex $point 1] - $slice_y}]]
  }
  if {![llength $points]} {
    puts "power_sources: no M6 crossing of the slice's $net straps"
    exit 1
  }
  dict set slice_sources $net $points
  puts "power_sources: slice $net, [llength $points] crossings"
}
write_sources [file join $::env(SNAP_OUT) snap_slice_power.toml] M5 $slice_sources
