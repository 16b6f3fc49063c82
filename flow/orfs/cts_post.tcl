# After the clock tree (the flow's POST_CTS_TCL, sourced inside a procedure;
# the flow skips its own repair at this stage).
#
# 1. Each SRAM clock pin joins the leaf net of the nearest clock buffer that
#    drives registers without a clock gate in between, from the same root.
#    Clock gates join the tree as gates_post.tcl describes.
# 2. The SDC is read again with the tree built, so that the port budgets
#    count from the registers' mean clock arrival ('signoff help timing').
# 3. Setup and hold repair, then legalization.
set block [ord::get_db_block]

# the port behind a net, through buffers; "" through a gate or other logic
proc snap_root_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 1000} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      set ::snap_trace_stop "[$inst getName] [[$inst getMaster] getName]"
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# leaf nets: driven by a clock buffer, loading register clock pins
set leaves {}
set drivers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set has_clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set has_clock 1
    }
  }
  if {$has_clock} {
    set input [[$driver getInst] findITerm A]
    set from [expr {$input eq "NULL" ? "-" : [snap_root_port [$input getNet]]}]
    dict incr drivers "[[[$driver getInst] getMaster] getName] $from"
  }
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {!$registers} {
    continue
  }
  set port [snap_root_port $net]
  if {$port eq ""} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $port $x $y]
}

foreach entry $::snap_sram_clocks {
  lassign $entry name old_net_name
  set inst [$block findInst $name]
  set old_net [$block findNet $old_net_name]
  set port [snap_root_port $old_net]
  if {$port eq ""} {
    error "cts_post: the clock of $name does not come from a port through buffers"
  }
  lassign [$inst getLocation] x0 y0
  set box [[$inst findITerm clk] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_port x y
    if {$leaf_port ne $port} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "cts_post: clock pin drivers and their ports: $drivers, last stop [expr {[info exists ::snap_trace_stop] ? $::snap_trace_stop : {none}}]"
    error "cts_post: no register leaf of $port for $name"
  }
  [$inst findITerm clk] connect $best
  puts [format "cts_post: %s on leaf %s, %.1f um away" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# clock gates on the tree at their own delay ahead of their registers
set_propagated_clock [all_clocks]
source [file join $::env(SNAP_ROOT) flow orfs gates_post.tcl]

# hardened blocks on a trunk of their own
if {[llength $::snap_block_clocks]} {
  source [file join $::env(SNAP_ROOT) flow orfs cts_trunk.tcl]
}

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SNAP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
puts [format "cts_post: before repair, setup %.1f ps at slow, hold %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]

write_db $::env(RESULTS_DIR)/4_1_tree.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_1_tree.sdc
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "cts_post: after repair, setup %.1f ps at slow, hold %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
