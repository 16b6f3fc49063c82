# Setup misses left on the routed database are mended by threshold-voltage
# swaps alone. The flavors of a cell share its footprint and pins, so the
# routing stays as it is and only the GDS is written again.
source [file join $::env(SNAP_ROOT) flow load.tcl]
load_stage 6_final.odb
set block [ord::get_db_block]

# routed parasitics
read_spef [file join $snap_build 6_final.spef]
set ::clock_tree_built 1
read_sdc $::env(SNAP_SDC)
set_propagated_clock [all_clocks]

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts [format "eco_vt: setup %.1f ps at slow and hold %.1f ps at fast before" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]

# Each round takes the paths under the margin and moves every
# combinational cell on them to its SLVT flavor. repair_timing's own swap
# stopped with a segmentation fault on the routed database.
set eco_setup_margin 15.0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_margin -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property [get_property $inst liberty_cell] name]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
        continue
      }
      if {[string match *DFF* $base] || [string match SDF* $base] || [string match ICG* $base] || [string match DHL* $base]} {
        continue
      }
      set faster [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {![llength $faster]} {
        continue
      }
      replace_cell $inst [lindex $faster 0]
      incr changed
    }
  }
  puts [format "eco_vt: round %d, %d paths under %.1f ps, %d cells swapped, setup %.1f ps" \
    $round [llength $paths] $eco_setup_margin $changed [sta::worst_slack -corner slow -max]]
  if {!$changed} {
    break
  }
}

# only flavors may change
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    error "eco_vt: $name was added"
  }
  lassign [dict get $cells $name] master location
  if {$location ne [$inst getLocation]} {
    error "eco_vt: $name moved"
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    regsub {_ASAP7_75t_(L|R|SL)$} $now {} now_base
    if {$base ne $now_base} {
      error "eco_vt: $name changed from $master to $now"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $cells]} {
  error "eco_vt: cells were removed"
}
puts [format "eco_vt: %d cells swapped, setup %.1f ps at slow and hold %.1f ps at fast after" \
  $swapped [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]

write_db [file join $snap_build 6_final.odb]
# the netlist leaves out taps and fill, which have no Liberty cell
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [file join $snap_build 6_final.v]
write_def [file join $snap_build 6_final.def]
