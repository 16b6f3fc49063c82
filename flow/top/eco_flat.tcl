# Flat-timing ECO of the routed top (flow/top.mk runs it on 6_1_fill.odb,
# after flow/eco.tcl). The top's own views pass these paths, so the changes
# come from a list written from flat timing of the same layout
# (flow/top/flat_eco.txt):
#   lift NET         route a two-pin net on M4 and M5 only
#   delay PIN COUNT  put COUNT buffers in series ahead of a register's pin
#   swap INST VT     move a cell to another threshold voltage, same footprint
# A database without guides cannot be global-routed incrementally, so every
# net that changes gets hand-made guides and the detailed router routes only
# those.
source [file join $::env(SNAP_ROOT) flow load.tcl]

# the slow corner's Liberty, for the buffers
foreach file [concat [kit_libraries SS] [glob [file join $snap_root build views fakeram7_*.lib]] \
                [file join $::env(SLICE_VIEWS) snap_slice_slow.lib]] {
  read_liberty $file
}
read_db $::env(SNAP_ECO_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set output $::env(SNAP_ECO_OUT)
set start [clock seconds]

set handle [open $::env(SNAP_ECO_LIST)]
set orders {}
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lappend orders $line
}
close $handle
if {![llength $orders]} {
  error "eco_flat: $::env(SNAP_ECO_LIST) lists nothing"
}

remove_fillers
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# gcell grid of the guides
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

proc gcell_span {lines value} {
  set low [lindex $lines 0]
  foreach line $lines {
    if {$line > $value} {
      return [list $low $line]
    }
    set low $line
  }
  return [list $low [expr {$low + ([lindex $lines end] - [lindex $lines end-1])}]]
}

proc gcell_box {x y} {
  return [concat [lindex [gcell_span $::grid_x $x] 0] [lindex [gcell_span $::grid_y $y] 0] \
    [lindex [gcell_span $::grid_x $x] 1] [lindex [gcell_span $::grid_y $y] 1]]
}

proc term_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the highest routing layer of a pin's shapes
proc term_layer {iterm} {
  set layer ""
  set level 0
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set tech_layer [$shape getTechLayer]
      if {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] > $level} {
        set level [$tech_layer getRoutingLevel]
        set layer [$tech_layer getName]
      }
    }
  }
  if {$layer ni {M1 M2 M3 M4 M5}} {
    error "eco_flat: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on '$layer'"
  }
  return $layer
}

proc add_guide {net layer via box {term 0}} {
  lassign $box x0 y0 x1 y1
  set rect [odb::new_Rect [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  if {[$::tech findLayer $layer] eq "NULL" || [$::tech findLayer $via] eq "NULL"} {
    error "eco_flat: no layer '$layer' or '$via' for a guide of [$net getName]"
  }
  set guide [odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $via] $rect 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# a via stack from the pin's layer up to the top layer given, in the pin's gcell
proc pin_stack {net iterm top} {
  set layers {M1 M2 M3 M4 M5}
  set box [gcell_box {*}[term_center $iterm]]
  set first [lsearch $layers [term_layer $iterm]]
  set last [lsearch $layers $top]
  for {set k $first} {$k < $last} {incr k} {
    add_guide $net [lindex $layers $k] [lindex $layers [expr {$k + 1}]] $box [expr {$k == $first}]
  }
  add_guide $net $top [lindex $layers [expr {$last - 1}]] $box [expr {$first == $last}]
  return $box
}

# two-pin net on M4 (horizontal) and M5 (vertical). A slice's pin is met
# along its row on M4, so such a net turns at the driver's column, and any
# other turns at the sink's column.
proc lift_guides {net} {
  set driver ""
  set sink ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set sink $iterm
    }
  }
  if {$driver eq "" || $sink eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    error "eco_flat: [$net getName] is not a two-pin net between cells"
  }
  # a slice's pin lies under its M5 obstruction, so it is met on M4 alone
  set macro_sink [expr {[[[$sink getInst] getMaster] getType] eq "BLOCK"}]
  lassign [pin_stack $net $driver M5] dx0 dy0 dx1 dy1
  lassign [pin_stack $net $sink [expr {$macro_sink ? "M4" : "M5"}]] sx0 sy0 sx1 sy1
  # runs two gcells either side of the pins' row or column, for room
  set margin [expr {2 * ($dx1 - $dx0)}]
  if {$macro_sink} {
    set column [list [expr {$dx0 - $margin}] [expr {$dx1 + $margin}]]
    set row [list [expr {$sy0 - $margin}] [expr {$sy1 + $margin}]]
  } else {
    set column [list [expr {$sx0 - $margin}] [expr {$sx1 + $margin}]]
    set row [list [expr {$dy0 - $margin}] [expr {$dy1 + $margin}]]
  }
  lassign $column cx0 cx1
  lassign $row ry0 ry1
  set low_y [expr {min($dy0, $sy0, $ry0)}]
  set high_y [expr {max($dy1, $sy1, $ry1)}]
  set low_x [expr {min($dx0, $sx0, $cx0)}]
  set high_x [expr {max($dx1, $sx1, $cx1)}]
  add_guide $net M5 M4 [list $cx0 $low_y $cx1 $high_y]
  add_guide $net M4 M5 [list $low_x $ry0 $high_x $ry1]
}

# any net on M1 to M4 over the box of its pins' gcells
proc local_guides {net} {
  set x0 {}
  foreach iterm [$net getITerms] {
    lassign [pin_stack $net $iterm M4] bx0 by0 bx1 by1
    if {$x0 eq ""} {
      lassign [list $bx0 $by0 $bx1 $by1] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  if {[llength [$net getBTerms]]} {
    error "eco_flat: [$net getName] reaches a port"
  }
  foreach {layer via} {M2 M3 M3 M4 M4 M3} {
    add_guide $net $layer $via [list $x0 $y0 $x1 $y1]
  }
}

# orders
set lifted {}
set touched {}
set inserted 0
set swapped 0
foreach order $orders {
  set words [regexp -all -inline {\S+} $order]
  switch -- [lindex $words 0] {
    lift {
      set net [$block findNet [lindex $words 1]]
      if {$net eq "NULL"} {
        error "eco_flat: no net [lindex $words 1]"
      }
      lappend lifted $net
    }
    delay {
      lassign $words -> name count
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        error "eco_flat: no pin $name"
      }
      lassign [term_center [sta::sta_to_db_pin $pin]] x y
      for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name flat_hold_$inserted -net_name flat_hold_net_$inserted
        incr inserted
      }
    }
    swap {
      lassign $words -> name vt
      set cell [get_cells -quiet $name]
      if {![llength $cell]} {
        error "eco_flat: no cell $name"
      }
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem]} {
        error "eco_flat: $name ($master) has no threshold voltage to swap"
      }
      set target [[ord::get_db] findMaster $stem$vt]
      if {$target eq "NULL"} {
        error "eco_flat: no cell $stem$vt"
      }
      $inst swapMaster $target
      incr swapped
    }
    default {
      error "eco_flat: order not understood: $order"
    }
  }
}

# legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $routed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets on new or moved cells; a swapped cell keeps its footprint and wires
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name]
      && [lindex [dict get $routed_cells $name] 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# guides for the changed nets only
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net clearGuides
  }
}
foreach net $lifted {
  dict unset touched [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lift_guides $net
}
# nets that blocked an earlier attempt are routed again as well
set rip_file [file rootname $output]_flat_rip.txt
if {[file exists $rip_file]} {
  set handle [open $rip_file]
  foreach name [read $handle] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $lifted} {
      dict set touched $name $net
    }
  }
  close $handle
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  local_guides $net
}
puts "eco_flat: [llength $lifted] nets lifted, $inserted buffers inserted, $swapped cells swapped, [dict size $touched] nets to reroute, at [expr {[clock seconds] - $start}] s"

# detailed routing
set drc_report [file rootname $output]_flat_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
if {[drt::detailed_route_num_drvs] > 0} {
  set blocking {}
  set handle [open $drc_report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net ne "NULL"} {
      set name [$net getName]
    }
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched $name] && $net ni $lifted} {
      lappend blocking $name
    }
  }
  close $handle
  set handle [open $rip_file a]
  puts $handle [lsort -unique $blocking]
  close $handle
  error "eco_flat: detailed routing left [drt::detailed_route_num_drvs] violations ($drc_report), [llength [lsort -unique $blocking]] kept nets added to $rip_file for the next attempt"
}
if {![design_is_routed -verbose]} {
  error "eco_flat: nets left unrouted"
}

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
puts "eco_flat: done at [expr {[clock seconds] - $start}] s"
