# The hardened blocks' clock pins are kept from the tree builder, whose own
# allowance for a block's insertion read its Liberty wrongly (about 4.7 ns of
# delay buffers). They get a matched tree of their own, and the top's
# register tree is tapped at its mid-height node and delayed at its root so
# that the top's registers arrive with the blocks' registers.
proc snap_chain {block master prefix net stages x y} {
  for {set i 0} {$i < $stages} {incr i} {
    set stage [odb::dbInst_create $block $master "${prefix}_$i"]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    set next [odb::dbNet_create $block "${prefix}_net_$i"]
    $next setSigType CLOCK
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $next
    set net $next
  }
  return $net
}

proc snap_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set delay_master [[ord::get_db] findMaster $::clock_delay_cell]
set port_net [$block findNet [lindex $::snap_block_clocks 0 1]]
set roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots [$iterm getInst]
  }
}
if {[llength $roots] != 1} {
  error "cts_post: the clock port drives [llength $roots] cells, not the tree's root alone"
}
set root [lindex $roots 0]

# Matched binary tree to the blocks' clock pins: a trunk from the port down
# the east channel to the pins' mid-height, two equal branches to the
# midpoints of the pin pairs, and four equal leaves. Every branch of one level
# has the same length and cell, and a repeater ends every leaf at its pin, so
# the pins track at every corner without delay cells. Repeaters stand near
# the wire's optimum spacing.
proc snap_repeater {block master name net x y} {
  set repeater [odb::dbInst_create $block $master $name]
  $repeater setLocation [expr {int($x)}] [expr {int($y)}]
  $repeater setPlacementStatus PLACED
  set next [odb::dbNet_create $block "${name}_net"]
  $next setSigType CLOCK
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $next
  return $next
}

set trunk_master [[ord::get_db] findMaster $::clock_trunk_cell]
set pins {}
foreach entry $::snap_block_clocks {
  set inst [$block findInst [lindex $entry 0]]
  set box [[$inst findITerm $::clock_block_pin] getBBox]
  lappend pins [list $inst [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $pins] != 4} {
  error "cts_post: the clock tree is matched for four blocks, not [llength $pins]"
}
set pins [lsort -integer -index 2 $pins]
set edge_x [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]
set trunk_x [expr {$edge_x + [ord::microns_to_dbu $::clock_trunk_offset]}]
set low_y [expr {([lindex $pins 0 2] + [lindex $pins 1 2]) / 2}]
set high_y [expr {([lindex $pins 2 2] + [lindex $pins 3 2]) / 2}]
set mid_y [expr {($low_y + $high_y) / 2}]

# trunk: repeaters evenly from the port to the mid-height node
set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 2000}]
set length [expr {abs($port_x - $trunk_x) + abs($port_y - $mid_y)}]
set segments [expr {max(1, int(ceil(double($length) / [ord::microns_to_dbu $::clock_trunk_spacing])))}]
set net $port_net
for {set k 0} {$k < $segments} {incr k} {
  set along [expr {double($length) * $k / $segments}]
  set across [expr {abs($port_x - $trunk_x)}]
  if {$along <= $across} {
    set x [expr {$port_x + ($trunk_x > $port_x ? 1 : -1) * $along}]
    set y $port_y
  } else {
    set x $trunk_x
    set y [expr {$port_y - ($along - $across)}]
  }
  set net [snap_repeater $block $trunk_master clock_trunk_$k $net $x $y]
}
set trunk_net $net

# root, branches and leaves
set root_net [snap_repeater $block $trunk_master clock_tree_root $trunk_net $trunk_x $mid_y]
set branch_low [snap_repeater $block $trunk_master clock_branch_0 $root_net $trunk_x $low_y]
set branch_high [snap_repeater $block $trunk_master clock_branch_1 $root_net $trunk_x $high_y]
# A repeater ends every leaf at its pin. Without them (top-route-11, routed,
# SS) the branch repeaters reached the block pins about 16 ps sooner, but
# with 104 to 117 ps of slew against 29 ps, which the blocks' own trees
# would then pay for.
set index 0
foreach pin $pins branch [list $branch_low $branch_low $branch_high $branch_high] {
  lassign $pin inst pin_x pin_y
  set leaf [snap_repeater $block $trunk_master clock_leaf_$index $branch [expr {$pin_x + 1000}] $pin_y]
  [$inst findITerm $::clock_block_pin] connect $leaf
  incr index
}
set leaves [lmap pin $pins branch_y [list $low_y $low_y $high_y $high_y] {
  format %.0f [ord::dbu_to_microns [expr {$trunk_x - [lindex $pin 1] + abs([lindex $pin 2] - $branch_y)}]]
}]
puts [format "cts_post: block clock tree of %d trunk repeaters over %.0f um, branches %.0f and %.0f um, leaves %s um" \
  $segments [ord::dbu_to_microns $length] [ord::dbu_to_microns [expr {$mid_y - $low_y}]] \
  [ord::dbu_to_microns [expr {$high_y - $mid_y}]] [join $leaves {, }]]

# Neighbours kept away from the trunk, root and branch wires. In
# top-route-5 the root's northern half had about twice the capacitance of
# its southern half, most of it coupling to wires on the next tracks, and
# slices 2 and 3 were clocked 40 ps after slices 0 and 1 at SS.
create_ndr -name clock_trunk -spacing $::clock_trunk_ndr_spacing
set spaced [list [$port_net getName]]
for {set k 0} {$k < $segments} {incr k} {
  lappend spaced clock_trunk_${k}_net
}
lappend spaced clock_tree_root_net clock_branch_0_net clock_branch_1_net
foreach name $spaced {
  assign_ndr -ndr clock_trunk -net $name
}
puts "cts_post: [llength $spaced] trunk nets spaced by [join $::clock_trunk_ndr_spacing { }] um"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [lmap pin $pins {get_property [get_pins [[lindex $pin 0] getName]/$::clock_block_pin] arrival_max_rise}]
puts [format "cts_post: block clock pins at %s ps" [join [lmap arrival $arrivals {format %.1f $arrival}] {, }]]

# the blocks' mean register arrival from their clock pin at the slow corner,
# written with their views (flow/top/abstract_slice.tcl). top-route-2 matched
# the view's latest register (354.5 ps) instead, and the top's registers
# came out about 50 ps after the slices' mean in flat timing.
set clock_file [file join $::env(SLICE_VIEWS) [[[lindex $pins 0 0] getMaster] getName]_slow.clock]
if {[catch {open $clock_file} handle]} {
  error "cts_post: cannot read $clock_file"
}
set view [read $handle]
close $handle
if {![regexp -line {^mean ([-0-9.]+)$} $view -> insertion]} {
  error "cts_post: no mean register arrival in $clock_file"
}

# register tree tapped at the mid-height node, then delayed at its root
set input [lindex [lmap iterm [$root getITerms] {expr {[$iterm getNet] eq $port_net ? $iterm : [continue]}}] 0]
$input disconnect
set tap_net [snap_repeater $block $trunk_master clock_register_tap $trunk_net $trunk_x $mid_y]
$input connect $tap_net
estimate_parasitics -placement
set block_pins [lmap pin $pins {get_pins [[lindex $pin 0] getName]/$::clock_block_pin}]
set block_arrival [expr {[snap_mean_arrival $block_pins] + $insertion}]
set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock] &&
      $::clock_block_pin in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend register_pins $pin
  }
}
set register_arrival [snap_mean_arrival $register_pins]
# Whole delay stages that leave the top's registers at or before the
# blocks' registers, then the finer step of each cell's next slower flavor
# (SLVT to LVT to RVT, about 5 to 12 ps at SS, same footprint) while that
# brings them closer. Rounded to the nearest stage, the top's registers came
# out 12.4 ps after the blocks' (2 stages of 23.4 ps), and the input ports'
# budgets, which follow the top's mean register arrival, then took that from
# the paths into the blocks.
set stages [expr {max(0, int(floor(($block_arrival - $register_arrival) / $::clock_delay_step)))}]
puts [format "cts_post: block registers at %.1f ps (insertion %.1f), %d top registers at %.1f ps, %d root delay stages" \
  $block_arrival $insertion [llength $register_pins] $register_arrival $stages]
$input disconnect
$input connect [snap_chain $block $delay_master clock_root_delay $tap_net $stages $trunk_x $mid_y]
estimate_parasitics -placement
set top_mean [snap_mean_arrival $register_pins]
set trims 0
foreach name [concat clock_register_tap [lmap k [lsearch -all [lrepeat $stages x] x] {format clock_root_delay_%d $k}]] {
  if {$block_arrival - $top_mean <= $::clock_register_trim_min} {
    break
  }
  set cell [get_cells $name]
  set master [get_property [get_property $cell liberty_cell] name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavor]} {
    continue
  }
  replace_cell $cell [lindex [get_lib_cells */$stem[dict get {SL L L R} $flavor]] 0]
  estimate_parasitics -placement
  set moved [snap_mean_arrival $register_pins]
  if {abs($block_arrival - $moved) >= abs($block_arrival - $top_mean)} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    estimate_parasitics -placement
    break
  }
  set top_mean $moved
  incr trims
}
puts [format "cts_post: top registers now at %.1f ps, %d cells ahead of them moved to a slower flavor" $top_mean $trims]
