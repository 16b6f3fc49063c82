source [file join $::env(SNAP_ROOT) flow load.tcl]

set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
foreach file [concat [kit_libraries $process] [glob [file join $snap_root build views fakeram7_*.lib]]] {
  read_liberty $file
}
read_db $::env(SLICE_ODB)

# write_timing_model counts a port's driving cell into every arc, so the
# slice SDC is read without its set_driving_cell lines.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SNAP_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set view_dir $::env(SLICE_VIEWS)
file mkdir $view_dir
write_sdc -no_timestamp $view_dir/snap_slice_$corner.sdc

# no driving cell may remain
set handle [open $view_dir/snap_slice_$corner.sdc]
set constraints [read $handle]
close $handle
if {[string match *set_driving_cell* $constraints]} {
  error "abstract_slice: a driving cell is left in the view's SDC"
}

# parasitics of the routed slice
if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
  read_spef $::env(SLICE_SPEF)
  report_parasitic_annotation
} else {
  source $kit/setRC.tcl
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name snap_slice_$corner -cell_name snap_slice \
  $view_dir/snap_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/snap_slice.lef
}

# The register clock arrival over the slice, for the top's tree: the top's
# own registers are matched to the slices' mean register arrival, not to the
# latest one that the view's clock tree path gives.
set_propagated_clock [all_clocks]
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if {![llength $arrivals]} {
  error "abstract_slice: no register clock pin found"
}
set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
if {$mean <= 0} {
  error "abstract_slice: mean register clock arrival $mean ps; the tree is not propagated"
}
set handle [open $view_dir/snap_slice_$corner.clock w]
puts $handle "# written by flow/top/abstract_slice.tcl: register clock arrival in ps from clk_core"
puts $handle [format "registers %d" [llength $arrivals]]
puts $handle [format "mean %.1f" $mean]
puts $handle [format "earliest %.1f" [tcl::mathfunc::min {*}$arrivals]]
puts $handle [format "latest %.1f" [tcl::mathfunc::max {*}$arrivals]]
close $handle
puts [format "abstract_slice: %d register clock pins at %.1f ps mean at %s" [llength $arrivals] $mean $corner]
