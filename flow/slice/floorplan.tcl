source [file join $::env(SNAP_ROOT) flow load.tcl]
load_stage 1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]

# area after the scan swap, which replaces each DFFHQN by its SDFH twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline fixed at RTL freeze; the specification derives it from the cell
# area at the start utilization
set die_width $die_size_x
set die_height $die_size_y
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit/openRoad/make_tracks.tcl

set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2 (with scan), macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros
source [file join $snap_root flow slice macros.tcl]

# rows, endcaps and taps; rows stop one halo short of every macro
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# pins
source [file join $snap_root flow slice pins.tcl]

odb::dbDoubleProperty_create $block snap_start_utilization \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
save_stage 2_floorplan.odb
