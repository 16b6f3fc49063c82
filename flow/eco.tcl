# Hold and slew ECO on a routed block (flow/eco_stage.sh runs it): the
# routed database with its extracted parasitics, repair_design at
# $eco_slew_margin % and hold repair at $eco_hold_margin ps, legalization of the
# new and resized cells only, and detailed routing of the nets they touch.
# On a copy of slice-route-7 at 12 ps and 2%: 11 cells, 25 nets rerouted,
# clean after three runs; at 25 ps and 25% it inserted 1,502 cells and did
# not route clean, so the margins stay small.
source [file join $::env(SNAP_ROOT) flow load.tcl]

# corners
define_corners slow fast
set sram_views [glob [file join $snap_root build views fakeram7_*.lib]]
foreach corner {slow fast} process {SS FF} {
  set libraries [concat [kit_libraries $process] $sram_views]
  if {$snap_level eq "snap_top"} {
    lappend libraries [file join $::env(SLICE_VIEWS) snap_slice_$corner.lib]
  }
  foreach file $libraries {
    read_liberty -corner $corner $file
  }
}

read_db $::env(SNAP_ECO_IN)
set block [ord::get_db_block]
foreach corner {slow fast} {
  set spef $::env(SNAP_ECO_SPEF_[string toupper $corner])
  if {![file isfile $spef] || [file size $spef] == 0} {
    error "eco: no SPEF for the $corner corner at $spef"
  }
  read_spef -corner $corner $spef
}

# port budgets
# the SDC gives its port delays from the mean clock arrival at the registers
# (at_mean_arrival), and only with clock_tree_built set does it measure the
# built tree, so the SPEF is read first. without it the inputs are launched
# at time 0 and show about 160 ps of false hold violations at fast.
set ::clock_tree_built 1
read_sdc $::env(SNAP_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_dont_use $dont_use_cells

# margins below are in ps
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "eco: the time unit is not 1 ps"
}

puts "eco: setup [format %.1f [sta::worst_slack -max -corner slow]] ps at slow"
puts "eco: hold [format %.1f [sta::worst_slack -min -corner fast]] ps at fast"
puts "eco: [sta::max_slew_violation_count] max slew violations"

# without an output this is a timing check only
if {![info exists ::env(SNAP_ECO_OUT)] || $::env(SNAP_ECO_OUT) eq ""} {
  exit
}
set output $::env(SNAP_ECO_OUT)
set start [clock seconds]

# cells as routed
remove_fillers
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
# untouched nets keep their SPEF parasitics. repair_design estimates the nets
# it changes from placement, because it cannot build its trees from the guides
# of a routed block (RSZ-0074). repair_timing takes the routed source itself.
global_route -start_incremental
est::set_parasitics_src placement

# Top: the tree step matches the top's registers to the slices' mean register
# arrival on placement estimates. On the routed top-route-9 the top's
# registers arrived 6.3 ps before the slices' in flat timing (542.5 against
# 548.8 ps at SS), and flat skew missed by 3.9 ps with the top's earliest
# register against a slice's latest SRAM pin. Here the slices' mean is the
# arrival at each slice's clock pin plus the view's mean register arrival.
# While the two means are over $eco_trunk_trim_min ps apart, the cells ahead
# of the top's register tree (its tap and root delay) move one at a time to
# the next flavor that closes the gap: towards RVT while the top's registers
# are early, towards SLVT while they are late, about 5 to 12 ps a step at SS,
# keeping their footprint, pins and wires; a move that leaves the means
# further apart is undone. A buffer of its own (BUFx2) added 21.3 ps, too
# coarse a step. The placement estimate reads the top's clock tree wires
# longer than routed, which can leave the top's registers late as well.
if {$snap_level eq "snap_top"} {
  set handle [open [file join $::env(SLICE_VIEWS) snap_slice_slow.clock]]
  set view [read $handle]
  close $handle
  if {![regexp -line {^mean ([-0-9.]+)$} $view -> view_mean]} {
    error "eco: no mean register arrival in the slice's slow view"
  }
  proc snap_top_register_mean {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
      if {[get_property $pin is_register_clock] && "clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
    return [expr {$total / $count}]
  }
  set slice_total 0.0
  set slices 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "snap_slice"} {
      set slice_total [expr {$slice_total + [get_property [get_pins [$inst getName]/clk_core] arrival_max_rise] + $view_mean}]
      incr slices
    }
  }
  set slice_mean [expr {$slice_total / $slices}]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(register_tap|root_delay_[0-9]+)$} [$inst getName]]} {
      lappend candidates [$inst getName]
    }
  }
  if {![llength $candidates]} {
    error "eco: no cell ahead of the top's register tree"
  }
  set top_mean [snap_top_register_mean]
  puts [format "eco: top registers at %.1f ps, slices' registers at %.1f ps (slow)" $top_mean $slice_mean]
  # one step to a slower or a faster flavor
  set slower {SL L L R}
  set faster {R L L SL}
  set trims 0
  foreach name [lsort $candidates] {
    set gap [expr {$slice_mean - $top_mean}]
    if {abs($gap) <= $eco_trunk_trim_min} {
      break
    }
    set cell [get_cells $name]
    set master [get_property [get_property $cell liberty_cell] name]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
      continue
    }
    set ladder [expr {$gap > 0 ? $slower : $faster}]
    if {![dict exists $ladder $flavor]} {
      continue
    }
    set next [dict get $ladder $flavor]
    replace_cell $cell [lindex [get_lib_cells */$stem$next] 0]
    set moved [snap_top_register_mean]
    if {abs($slice_mean - $moved) >= abs($gap)} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      continue
    }
    set top_mean $moved
    incr trims
    puts [format "eco: %s to %s, top registers at %.1f ps" $name $stem$next $top_mean]
  }
  puts "eco: $trims cells ahead of the top's register tree moved to another flavor"
}

repair_design -slew_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin
puts "eco: hold [format %.1f [sta::worst_slack -min -corner fast]] ps at fast and [sta::max_slew_violation_count] max slew violations on estimates after repair"
puts "eco: repair done at [expr {[clock seconds] - $start}] s"

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name]
      && [lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net on a new, resized or moved cell
# nets that blocked an earlier run are listed in the rip file and lose their
# wires as well.
set rip_file [file rootname $output]_rip.txt
set ripped_nets {}
if {[file exists $rip_file]} {
  set handle [open $rip_file]
  foreach name [read $handle] {
    lappend ripped_nets [$block findNet $name]
  }
  close $handle
}
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $routed_cells $name]} {
    incr new_cells
  } elseif {[dict get $routed_cells $name] eq $cell} {
    continue
  } elseif {[lindex [dict get $routed_cells $name] 0] ne [lindex $cell 0]} {
    incr resized_cells
  }
  foreach iterm [$inst getITerms] {
    lappend ripped_nets [$iterm getNet]
  }
}
foreach net $ripped_nets {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# guides for the rerouted nets only
# the database keeps every net's guides from the flow's global route, and the
# detailed router reworks every net with guides, so kept wires lose theirs.
set rerouted_nets 0
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  } elseif {[$net getWire] ne "NULL"} {
    $net clearGuides
    dict set kept_nets [$net getName] 1
  } elseif {[llength [$net getGuides]] > 0} {
    incr rerouted_nets
  }
}
puts "eco: $new_cells cells inserted, $resized_cells resized, $rerouted_nets nets to reroute, at [expr {[clock seconds] - $start}] s"
write_sdc [file rootname $output].sdc

# detailed routing
# the router holds the wires it has read, so a kept net in the way cannot be
# ripped up within this run. such nets, and the nets of pins left without
# access points (DRT-1231), go to the rip file for the next run.
set drc_report [file rootname $output]_drc.rpt
set route [list detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1]
set failure ""
set blocking {}
if {[catch {tee -variable route_log $route} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend blocking [[$iterm getNet] getName]
    }
  }
  set failure "pins without access points"
} elseif {[drt::detailed_route_num_drvs] > 0} {
  # a violation that the input's own route report lists, word for word, is
  # inherited: it is reported and does not stop the run
  set inherited {}
  if {[info exists ::env(SNAP_ECO_IN_DRC)] && [file exists $::env(SNAP_ECO_IN_DRC)]} {
    set handle [open $::env(SNAP_ECO_IN_DRC)]
    foreach violation [lrange [split [string map {"violation type:" \x01} [read $handle]] \x01] 1 end] {
      lappend inherited [string trim $violation]
    }
    close $handle
  }
  set handle [open $drc_report]
  set violations 0
  foreach violation [lrange [split [string map {"violation type:" \x01} [read $handle]] \x01] 1 end] {
    set violation [string trim $violation]
    if {$violation in $inherited} {
      puts "eco: inherited violation: [string map {"\n\t" ", "} $violation]"
      continue
    }
    incr violations
    foreach {match name} [regexp -all -inline {net:(\S+)} $violation] {
      if {[dict exists $kept_nets $name]} {
        lappend blocking $name
      }
    }
  }
  close $handle
  if {$violations > 0} {
    set failure "$violations violations ($drc_report)"
  }
}
if {$failure ne ""} {
  set blocking [lsort -unique $blocking]
  set handle [open $rip_file a]
  puts $handle $blocking
  close $handle
  error "eco: detailed routing left $failure, [llength $blocking] kept nets added to $rip_file for the next run"
}
if {![design_is_routed -verbose]} {
  error "eco: nets left unrouted"
}
puts "eco: $rerouted_nets nets rerouted, no new routing violations, at [expr {[clock seconds] - $start}] s"
puts "eco: [check_antennas -report_file [file rootname $output]_antenna.rpt] nets with antenna violations"

# the platform's FILL_CELLS, for each threshold voltage in use
set fill_cells {}
foreach vt $threshold_voltages {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect

write_db $output
puts "eco: done at [expr {[clock seconds] - $start}] s"
