source [file join $::env(SNAP_ROOT) flow top load.tcl]
load_top_stage 1_synth.odb

set block [ord::get_db_block]

# Round up to a grid, both in microns. The grid is kept in nanometres so that
# the quotient is exact.
proc snap_up {value grid} {
  set step [expr {round($grid * 1000)}]
  set count [expr {int(ceil(round($value * 1000) / double($step)))}]
  return [expr {$count * $step / 1000.0}]
}

proc on_track {value offset pitch} {
  set step [expr {round($pitch * 1000)}]
  set count [expr {round((round($value * 1000) - round($offset * 1000)) / double($step))}]
  return [expr {($count * $step + round($offset * 1000)) / 1000.0}]
}

proc bus_ports {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# blocks and macros by query
set slices {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "snap_slice"} {
    lappend slices $inst
  } elseif {[string match fakeram7_* [$master getName]]} {
    lappend srams $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $slices] != 4 || [llength $srams] != 2} {
  error "floorplan: found [llength $slices] slices and [llength $srams] SRAMs, the floorplan has 4 and 2"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# Blocks sit on a 0.432 um grid in x and 2.16 um in y, the common multiples of
# the site, the row and the M3 to M5 track pitches, so that every slice pin
# lands on a top-level track.
set x_grid 0.432
set y_grid 2.16

# Outline. The rows keep one row pair off the south and north edges, or
# pdngen drops the vias of the outer rails.
set row_margin 0.54
set column_x [snap_up $west_strip $x_grid]
set column_y [snap_up $row_margin $y_grid]
set slice_pitch [snap_up [expr {$slice_height + $slice_channel}] $y_grid]
set channel [expr {$slice_pitch - $slice_height}]
if {$channel > $max_slice_channel} {
  error "floorplan: a channel of $channel um between slices is over $max_slice_channel um"
}
set column_top [expr {$column_y + 3 * $slice_pitch + $slice_height}]
# outline fixed at RTL freeze; the slices, channels and strips must fit it
set die_width $die_size_x
set die_height $die_size_y
set need_width [snap_up [expr {$column_x + $slice_width + $slice_channel + $east_strip}] $x_grid]
set need_height [snap_up [expr {$column_top + $north_band}] 0.54]
if {$need_width > $die_width + 1e-6 || $need_height > $die_height + 1e-6} {
  error "floorplan: the slices and strips need $need_width x $need_height um, over the fixed outline"
}
puts [format "floorplan: outline %.3f x %.3f um, slice %.3f x %.3f um, channels %.3f um" \
  $die_width $die_height $slice_width $slice_height $channel]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 $row_margin $die_width [expr {$die_height - $row_margin}]" -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# slices, u_slice0 at the south
set index 0
foreach slice $slices {
  set y [expr {$column_y + $index * $slice_pitch}]
  place_inst -name [$slice getName] -origin "$column_x $y" -orientation R0 -status FIRM
  incr index
}

# Stream pins stand on the east edge at mid-height, between the two record
# SRAMs, whose pins face west into the strip.
set middle [expr {($column_y + $column_top) / 2.0}]
set stream_ports [bus_ports $block m_axis_*]
set stream_span [expr {[llength $stream_ports] * $pin_pitch}]
set sram_gap [snap_up [expr {$stream_span / 2.0 + 2.0}] $y_grid]
set sram_x [expr {$die_width - [snap_up $sram_width $x_grid]}]
place_inst -name [[lindex $srams 0] getName] -orientation R0 -status FIRM \
  -origin "$sram_x [snap_up [expr {$middle + $sram_gap}] $y_grid]"
set low_y [expr {[snap_up [expr {$middle - $sram_gap - $sram_height}] $y_grid] - $y_grid}]
place_inst -name [[lindex $srams 1] getName] -orientation R0 -status FIRM \
  -origin "$sram_x $low_y"

# pins
set west_layer M4
set east_layer M4
set north_layer M5
set pin_depth 0.192
set across_size [list $pin_depth 0.024]
set along_size [list 0.024 $pin_depth]
set west_x [expr {$pin_depth / 2}]
set east_x [expr {$die_width - $pin_depth / 2}]
set north_y [expr {$die_height - $pin_depth / 2}]

# Each event pin faces the slice pin that it drives.
set event_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match enq_* $name] && ![string match deq_* $name]} {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $slice_master} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "floorplan: $name reaches no slice pin"
  }
  set box [$target getBBox]
  set y [on_track [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] 0.012 0.048]
  place_pin -pin_name $name -layer $west_layer -location "$west_x $y" -pin_size $across_size
  incr event_count
}
puts "floorplan: $event_count event pins aligned with the slices"

# trigger pins at the north end of the west edge
set trigger_ports [concat trig_valid trig_ready [bus_ports $block trig_queue*]]
set y [on_track [expr {$die_height - 1.0}] 0.012 0.048]
foreach name $trigger_ports {
  place_pin -pin_name $name -layer $west_layer -location "$west_x $y" -pin_size $across_size
  set y [expr {$y - $pin_pitch}]
}

# stream pins
set y [on_track [expr {$middle + $stream_span / 2.0}] 0.012 0.048]
foreach name $stream_ports {
  place_pin -pin_name $name -layer $east_layer -location "$east_x $y" -pin_size $across_size
  set y [expr {$y - $pin_pitch}]
}

# North edge, west to east: test, ring, then the clocks and resets above the
# channel east of the slice column, where the clock trunk runs down.
set north_ports [concat scan_en test_mode [bus_ports $block scan_in*] [bus_ports $block scan_out*] \
  ring_in_valid [bus_ports $block ring_in_data*] ring_out_valid [bus_ports $block ring_out_data*]]
set x [on_track [expr {$column_x + 2.0}] 0.012 0.048]
foreach name $north_ports {
  place_pin -pin_name $name -layer $north_layer -location "$x $north_y" -pin_size $along_size
  set x [expr {$x + $pin_pitch}]
}
set trunk_x [expr {$column_x + $slice_width + $slice_channel / 2.0}]
if {$x > $trunk_x - 3 * $pin_pitch} {
  error "floorplan: the north edge has no room for [llength $north_ports] pins west of the clock trunk"
}
set x [on_track [expr {$trunk_x - 1.5 * $pin_pitch}] 0.012 0.048]
foreach name {rst_core_n clk_core clk_ring rst_ring_n} {
  place_pin -pin_name $name -layer $north_layer -location "$x $north_y" -pin_size $along_size
  set x [expr {$x + $pin_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend unplaced [$bterm getName]
    }
  }
}
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] pins have no place: [lrange $unplaced 0 9]"
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The north band is a region of its own for the ring endpoint, the reset
# synchronizers and the trigger scheduler. Its cells join it at placement,
# after the scan swap has rebuilt the flops.
set north_band [odb::dbRegion_create $block north_band]
odb::dbBox_create $north_band 0 [ord::microns_to_dbu [expr {$column_top + $macro_halo}]] \
  [ord::microns_to_dbu $die_width] [ord::microns_to_dbu [expr {$die_height - $row_margin}]]
$north_band setRegionType INCLUSIVE
odb::dbGroup_create $north_band north_band

report_design_area
save_stage 2_floorplan.odb
