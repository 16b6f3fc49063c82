# A hardened block's registers are clocked its own insertion after its pin,
# so the blocks hang on repeater chains of their own from the clock port, the
# nearer ones delayed to the farthest, and the register tree is delayed at its
# root by the blocks' insertion. The tree builder's own allowance for the
# insertion read the block's Liberty wrongly (about 4.7 ns of delay buffers),
# so the blocks' pins are kept from it.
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

# a chain of repeaters from the port to each block, down the east strip
set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 2000}]
set strip_x [expr {[[$block getDieArea] xMax] - [ord::microns_to_dbu [expr {$::east_strip / 2}]]}]
set spacing [ord::microns_to_dbu $::clock_trunk_spacing]
set taps {}
foreach entry $::snap_block_clocks {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set box [[$inst findITerm $::clock_block_pin] getBBox]
  set pin_x [expr {[$box xMax] + 1000}]
  set pin_y [$box yMin]
  set corners [list [list $port_x $port_y] [list $strip_x $port_y] [list $strip_x $pin_y] [list $pin_x $pin_y]]
  set length 0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set stages [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set net $port_net
  set first ""
  for {set k 0} {$k <= $stages} {incr k} {
    set along [expr {double($length) * $k / $stages}]
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
      set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$along <= $leg} {
        set fraction [expr {$leg > 0 ? $along / $leg : 0.0}]
        set x [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}]
        set y [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]
        break
      }
      set along [expr {$along - $leg}]
      set x [lindex $b 0]
      set y [lindex $b 1]
    }
    set repeater [odb::dbInst_create $block $delay_master "clock_trunk_${name}_$k"]
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    set next [odb::dbNet_create $block "clock_trunk_${name}_net_$k"]
    $next setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $next
    if {$first eq ""} {
      set first $repeater
    }
    set net $next
  }
  [$inst findITerm $::clock_block_pin] connect $net
  lappend taps [list $inst $first $port_x $port_y]
  puts [format "cts_post: %s trunk of %d repeaters over %.0f um" $name [expr {$stages + 1}] [ord::dbu_to_microns $length]]
}

# nearer taps delayed to the farthest
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latest 0.0
foreach entry $taps {
  set arrival [get_property [get_pins [[lindex $entry 0] getName]/$::clock_block_pin] arrival_max_rise]
  set latest [expr {max($latest, $arrival)}]
}
foreach entry $taps {
  lassign $entry inst tap x y
  set arrival [get_property [get_pins [$inst getName]/$::clock_block_pin] arrival_max_rise]
  set stages [expr {round(($latest - $arrival) / $::clock_delay_step)}]
  if {$stages > 0} {
    set input [$tap findITerm A]
    $input disconnect
    $input connect [snap_chain $block $delay_master "clock_balance_[$inst getName]" $port_net $stages $x $y]
  }
  puts [format "cts_post: %s clock pin at %.1f ps, %d balance stages" [$inst getName] $arrival $stages]
}

# the blocks' insertion, from their slow view
set handle [open [file join $::env(SLICE_VIEWS) [[[lindex $taps 0 0] getMaster] getName]_slow.lib]]
set view [read $handle]
close $handle
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $view -> insertion]} {
  error "cts_post: no clock tree path in the block's view"
}

# register tree delayed at its root
estimate_parasitics -placement
set block_pins [lmap entry $taps {get_pins [[lindex $entry 0] getName]/$::clock_block_pin}]
set block_arrival [expr {[snap_mean_arrival $block_pins] + $insertion}]
set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock] &&
      $::clock_block_pin in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend register_pins $pin
  }
}
set register_arrival [snap_mean_arrival $register_pins]
set stages [expr {max(0, round(($block_arrival - $register_arrival) / $::clock_delay_step))}]
puts [format "cts_post: block registers at %.1f ps (insertion %.1f), %d top registers at %.1f ps, %d root delay stages" \
  $block_arrival $insertion [llength $register_pins] $register_arrival $stages]
lassign [$root getLocation] x y
set input [lindex [lmap iterm [$root getITerms] {expr {[$iterm getNet] eq $port_net ? $iterm : [continue]}}] 0]
$input disconnect
$input connect [snap_chain $block $delay_master clock_root_delay $port_net $stages $x $y]
estimate_parasitics -placement
puts [format "cts_post: top registers now at %.1f ps" [snap_mean_arrival $register_pins]]
