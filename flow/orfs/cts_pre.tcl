# Before the clock tree (the flow's PRE_CTS_TCL, sourced inside a procedure).
#
# The tree is estimated with the RC of the layer that carries it, not the
# platform's clock wire estimate (B5). The SRAM clock pins leave the tree
# builder's macro tree, which would clock them apart from the registers; the
# stage after the tree hangs each on the register tree's nearest leaf. The
# hardened blocks' clock pins leave it too, and get a trunk of their own.
uplevel #0 [list source $::env(SNAP_SETTINGS)]
set_wire_rc -clock -layer $::clock_rc_layer
puts "cts_pre: clock wires estimated at the RC of $::clock_rc_layer"

set ::snap_sram_clocks {}
set ::snap_block_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[info exists ::clock_blocks] && [$master getName] in $::clock_blocks} {
    set iterm [$inst findITerm $::clock_block_pin]
    lappend ::snap_block_clocks [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
    continue
  }
  if {![string match fakeram7_* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts_pre: [$inst getName] has no clock"
  }
  lappend ::snap_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "cts_pre: [llength $::snap_sram_clocks] SRAM and [llength $::snap_block_clocks] block clock pins held off the tree"

# Each clock gate moves to the middle of its registers. Global placement
# leaves the gates beside their enable logic, and the 64 row gates of the
# state table then stood within 16 um of each other, so that their gated
# clock nets crowded one spot beyond what detailed routing could resolve.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count} {
    continue
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr moved
}
detailed_placement
check_placement
puts "cts_pre: $moved clock gates moved to their registers"

source [file join $::env(SNAP_ROOT) flow orfs gates_pre.tcl]
