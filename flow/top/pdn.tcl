source [file join $::env(SNAP_ROOT) flow top load.tcl]
load_top_stage 2_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. The rails reach M6 through M5 straps, M6 crosses every
# slice, and the M8 and M9 mesh has a strap of each net every few um, under
# bumps on a 50 um grid of each net (settings.tcl).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.2
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.2
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4 - $mesh_width / 2}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4 - $mesh_width / 2}]

# The default via arrays above M6 break the cut spacing of the deck, so the
# M6 to M7 and M8 to M9 cuts are spread.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: their M5 supply pins meet the M6 straps
set slices {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "snap_slice"} {
    lappend slices [$inst getName]
  } elseif {[string match fakeram7_* $master]} {
    lappend srams [$inst getName]
  }
}
define_pdn_grid -macro -name slices -instances $slices -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M6}

# SRAMs: their M4 pins meet the M5 straps
define_pdn_grid -macro -name srams -instances $srams -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# every supply pin of a block, an SRAM or a cell must reach the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn.odb
