# Pins stay on the stretch of each side edge that no macro band blocks, so
# every pin reaches the logic between the bands directly.

proc free_span {side} {
  global macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [ord::microns_to_dbu 30.0]
  set low [$core yMin]
  set high [$core yMax]
  set middle [expr {($low + $high) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$side eq "left" && [$box xMin] - [$core xMin] > $reach} {
      continue
    }
    if {$side eq "right" && [$core xMax] - [$box xMax] > $reach} {
      continue
    }
    if {[$box yMax] < $middle} {
      set low [expr {max($low, [$box yMax])}]
    } else {
      set high [expr {min($high, [$box yMin])}]
    }
  }
  set halo [ord::microns_to_dbu $macro_halo]
  return [list [ord::dbu_to_microns [expr {$low + $halo}]] [ord::dbu_to_microns [expr {$high - $halo}]]]
}

set die [[ord::get_db_block] getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set mid_height [expr {[ord::dbu_to_microns [$die yMax]] / 2.0}]
lassign [free_span left] west_low west_high
lassign [free_span right] east_low east_high
if {$mid_height < $east_low + 2.0 || $mid_height > $east_high - 2.0} {
  error "pins: mid-height $mid_height um is not free on the east edge ($east_low to $east_high)"
}

# Clock at mid-height of the east edge. place_pin takes the location as given,
# so it is put on an M4 track, and the pin has the shape of the others, or the
# router finds no access point on it.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_pitch [ord::dbu_to_microns [$m4 getPitch]]
set m4_offset [ord::dbu_to_microns [$m4 getOffset]]
set clock_y [expr {$m4_offset + $m4_pitch * round(($mid_height - $m4_offset) / $m4_pitch)}]
place_pin -pin_name clk_core -layer M4 -location [list $die_right $clock_y] \
  -pin_size {0.084 0.024} -force_to_die_boundary

# events west, between the bands
set_io_pin_constraint -pin_names [get_ports {enq_* deq_*}] -region left:$west_low-$west_high

# east: the export stream below the clock, control and test above it
set_io_pin_constraint -pin_names [get_ports {exp_*}] -region right:$east_low-[expr {$mid_height - 1.0}]
set_io_pin_constraint -pin_names [get_ports {rst_n trig_* cfg_* stat_* scan_*}] \
  -region right:[expr {$mid_height + 1.0}]-$east_high

place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks
