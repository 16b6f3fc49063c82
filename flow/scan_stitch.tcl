# Scan chains stitched by location on the placed database, for either level.
#
# The settings give scan_chains ({clock count ...}) and scan_ports ({clock
# {index ...} ...}): which scan_in/scan_out pairs carry each clock's chains.
# Every chain holds the flops of one clock only, all clocked on the rising
# edge, so no chain changes clock edge or tree and no lock-up latch is needed;
# the stage stops if a flop's clock is inverted or comes from another port.
# Synchronizer flops are left out of scan by the scan swap, so no chain can
# end on a synchronizer's first stage.
#
# The result is written as 3_place.odb with its SDC, the names that the
# flow's clock tree stage reads.
source [file join $::env(SNAP_ROOT) flow load.tcl]
if {$snap_level eq "snap_top"} {
  source [file join $::env(SNAP_ROOT) flow top load.tcl]
  load_top_stage 5_place.odb
} else {
  load_stage 5_place.odb
}
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# the clock port behind a clock pin, through buffers and clock gates only
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a BUFx2 beside a point, legalized later
proc new_buffer {name point} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

# the net driven by a flop's QN, created when unused
proc flop_output {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port $inst]
  if {$port eq ""} {
    error "scan_stitch: the clock of [$inst getName] comes through an inverter or other logic"
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is already stitched"
  }
  dict lappend flops $port $inst
}

set chain_report {}
set chain_count 0
dict for {clock count} $scan_chains {
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flop on $clock"
  }
  set members [dict get $flops $clock]
  set indices [dict get $scan_ports $clock]
  if {[llength $indices] != $count} {
    error "scan_stitch: $clock has $count chains but [llength $indices] port pairs"
  }

  # ports in order of height, flops in bands of equal count by height
  set ports {}
  foreach index $indices {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
      error "scan_stitch: no port scan_in\[$index\]"
    }
    lappend ports [list $index [lindex [bterm_center $bterm] 1]]
  }
  set ports [lsort -integer -index 1 $ports]
  set placed {}
  foreach inst $members {
    lappend placed [list $inst {*}[center $inst]]
  }
  set placed [lsort -integer -index 2 $placed]

  # Each chain begins at the free flop nearest its scan_in pin and ends at the
  # free flop nearest its scan_out pin, so that the paths between the ports
  # and the chain stay short at the level above (slice-route-6 gave the top
  # 65 to 74 ps of setup inside the slice from scan_in to a chain's first
  # flop in a band far from the pin). The bands are cut from the rest.
  set ends {}
  foreach port $ports {
    set index [lindex $port 0]
    set pair {}
    foreach direction {scan_in scan_out} {
      lassign [bterm_center [$block findBTerm "$direction\[$index\]"]] px py
      set best -1
      set best_distance -1
      set i 0
      foreach item $placed {
        set distance [expr {abs([lindex $item 1] - $px) + abs([lindex $item 2] - $py)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
        incr i
      }
      lappend pair [lindex $placed $best]
      set placed [lreplace $placed $best $best]
    }
    dict set ends $index $pair
  }
  set total [llength $placed]

  for {set k 0} {$k < $count} {incr k} {
    set index [lindex $ports $k 0]
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set band [lrange $placed $first $last]
    lassign [dict get $ends $index] head tail

    set in_bterm [$block findBTerm "scan_in\[$index\]"]
    set out_bterm [$block findBTerm "scan_out\[$index\]"]

    # source: the port's input buffer, or a new one
    set in_net [$in_bterm getNet]
    set source "NULL"
    foreach iterm [$in_net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set source [[[$iterm getInst] findITerm Y] getNet]
        if {$source eq "NULL"} {
          set source [new_net "scan_in_${index}_buffered"]
          [[$iterm getInst] findITerm Y] connect $source
        }
      }
    }
    if {$source eq "NULL"} {
      set buffer [new_buffer "scan_in_buffer_$index" [bterm_center $in_bterm]]
      [$buffer findITerm A] connect $in_net
      set source [new_net "scan_in_${index}_buffered"]
      [$buffer findITerm Y] connect $source
    }

    # order: the head, then nearest neighbour through the band, then the tail
    lassign $head head_inst x y
    set order [list $head_inst]
    set left $band
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set i 0
      foreach item $left {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
        incr i
      }
      set item [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order [lindex $item 0]
      set x [lindex $item 1]
      set y [lindex $item 2]
    }
    lappend order [lindex $tail 0]

    # stitch: SI of each flop from the previous one's QN
    set net $source
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [flop_output $flop]
    }

    # sink: the port's output buffer, whose constant input is dropped
    set out_net [$out_bterm getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set old [$input getNet]
      $input disconnect
      if {$old ne "NULL"} {
        set tie [$old getFirstOutput]
        set loads 0
        foreach iterm [$old getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {!$loads && [llength [$old getBTerms]] == 0} {
          if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$tie getInst]
          }
          odb::dbNet_destroy $old
        }
      }
      $input connect $net
    } else {
      if {$driver ne "NULL"} {
        set tie [$driver getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
          error "scan_stitch: scan_out\[$index\] is driven by [$tie getName]"
        }
        odb::dbInst_destroy $tie
      }
      set buffer [new_buffer "scan_out_buffer_$index" [bterm_center $out_bterm]]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out_net
    }
    puts "scan_stitch: chain $index on $clock, [llength $order] flops"
    lappend chain_report "$index $clock [llength $order] [join [lmap flop $order {$flop getName}] { }]"
    incr chain_count
  }
}

# buffers added beside the ports go to legal sites
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose
global_connect

odb::dbIntProperty_create $block snap_scan_chains $chain_count
set handle [open [file join $snap_build reports scan_chains.txt] w]
puts $handle [join $chain_report "\n"]
close $handle

save_stage 3_place.odb
write_sdc -no_timestamp [file join $snap_build 3_place.sdc]
