set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc note {message} {
  puts "check_floorplan: $message"
}

foreach name {SNAP_ROOT SNAP_LEVEL SNAP_SETTINGS} {
  if {![info exists ::env($name)]} {
    error "check_floorplan: $name is not set"
  }
}
set root $::env(SNAP_ROOT)
set level $::env(SNAP_LEVEL)
set database [file join $root build $level 5_place.odb]
if {[info exists ::env(SNAP_DB)]} {
  set database $::env(SNAP_DB)
}
foreach file [list $::env(SNAP_SETTINGS) $database] {
  if {![file readable $file]} {
    error "check_floorplan: cannot read $file"
  }
}
source $::env(SNAP_SETTINGS)

# targets of the specification, with the layers read from its limits
set targets {
  snap_slice {
    utilization 0.53
    halo 2.0
    orientations {R0 MY}
    chains {clk_core 4}
    sides {enq_* left deq_* left clk_core right rst_n right trig_* right exp_* right cfg_* right stat_* right scan_* right}
    mid_height {clk_core}
  }
  snap_top {
    halo 2.0
    orientations {R0 MY}
    chains {clk_core 3 clk_ring 1}
    block_chains {snap_slice clk_core}
    sides {enq_* left deq_* left trig_* left m_axis_* right ring_* top clk_* top rst_* top scan_* top test_mode top}
    mid_height {}
  }
}
if {![dict exists $targets $level]} {
  error "check_floorplan: no targets for $level"
}
set target [dict get $targets $level]

# layer limits of the specification
set limits [file join $root signoff $level.limits.toml]
if {[catch {open $limits} handle]} {
  error "check_floorplan: cannot read $limits"
}
set text [read $handle]
close $handle
if {![regexp {(?n)^top_layer\s*=\s*"(M\d)"} $text -> top_layer] ||
    ![regexp {(?n)^top_supply_layer\s*=\s*"(M\d)"} $text -> top_supply_layer]} {
  error "check_floorplan: $limits gives no top_layer and top_supply_layer"
}

# settings against the targets
if {[dict exists $target utilization] && abs($start_utilization - [dict get $target utilization]) > 1e-6} {
  fail "the settings start at $start_utilization utilization, the target is [dict get $target utilization]"
}
if {$macro_halo < [dict get $target halo]} {
  fail "the settings give a macro halo of $macro_halo um, the target is [dict get $target halo] um"
}
if {[info exists scan_chains] && $scan_chains ne [dict get $target chains]} {
  fail "the settings ask for scan chains $scan_chains, the target is [dict get $target chains]"
}

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check_floorplan: $database holds no block"
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 0
  }
  return $number
}

# utilization at the start
set start [odb::dbDoubleProperty_find $block snap_start_utilization]
if {![dict exists $target utilization]} {
  note "no start utilization is specified for $level"
} elseif {$start eq "NULL"} {
  fail "the database does not record its start utilization"
} else {
  set value [$start getValue]
  set goal [dict get $target utilization]
  note [format "start utilization %.1f%%, target %.1f%%" [expr {100 * $value}] [expr {100 * $goal}]]
  if {abs($value - $goal) > 0.01} {
    fail [format "start utilization %.1f%% is more than a point from %.1f%%" [expr {100 * $value}] [expr {100 * $goal}]]
  }
}

# macros: orientation, overlap and keep-out
set halo [ord::microns_to_dbu [dict get $target halo]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no macro is placed"
}
foreach macro $macros {
  set name [$macro getName]
  if {[$macro getOrient] ni [dict get $target orientations]} {
    fail "$name is [$macro getOrient], not one of [dict get $target orientations]"
  }
  if {![$macro isFixed] && [$macro getPlacementStatus] ne "FIRM"} {
    fail "$name is not fixed"
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies within [format %.1f [dict get $target halo]] um of [$macro getName]"
      }
    }
  }
}
set crossings 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      if {[incr crossings] <= 5} {
        fail "row [$row getName] enters the keep-out of [$macro getName]"
      }
    }
  }
}
note "[llength $macros] macros, $intruders cells and $crossings rows inside keep-outs"

# pins: side by prefix, layers
set die [$block getDieArea]
set mid_height [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[layer_number $layer] > [layer_number $top_supply_layer]} {
          fail "supply pin $name is on $layer, above $top_supply_layer"
        }
      }
    }
    continue
  }
  set side ""
  foreach {pattern expected} [dict get $target sides] {
    if {[string match $pattern $name]} {
      set side $expected
      break
    }
  }
  if {$side eq ""} {
    fail "pin $name has no side among the targets"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "pin $name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[layer_number $layer] > [layer_number $top_layer]} {
        fail "pin $name is on $layer, above $top_layer"
      }
      set actual ""
      if {[$box xMin] == [$die xMin]} {
        set actual left
      } elseif {[$box xMax] == [$die xMax]} {
        set actual right
      } elseif {[$box yMin] == [$die yMin]} {
        set actual bottom
      } elseif {[$box yMax] == [$die yMax]} {
        set actual top
      }
      if {$actual ne $side} {
        fail "pin $name is on the [expr {$actual eq "" ? "inside" : $actual}] edge, not $side"
      }
      if {$name in [dict get $target mid_height] && abs(([$box yMin] + [$box yMax]) / 2 - $mid_height) > [ord::microns_to_dbu 1.0]} {
        fail [format "pin %s is at %.2f um, not at mid-height %.2f um" $name [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [microns $mid_height]]
      }
    }
  }
}
note "[llength [$block getBTerms]] pins checked against their sides"

# routing layers: the settings, and the supply wires already drawn
foreach kind {signal clock pin} {
  if {![info exists ${kind}_layers]} {
    if {$kind ne "pin"} {
      fail "the settings give no ${kind}_layers"
    }
    continue
  }
  foreach layer [set ${kind}_layers] {
    if {[layer_number $layer] < 1 || [layer_number $layer] > [layer_number $top_layer]} {
      fail "$kind layer $layer lies outside M1 to $top_layer"
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set highest 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        set highest [expr {max($highest, [layer_number [$layer getName]])}]
      }
    }
  }
  if {$highest > [layer_number $top_supply_layer]} {
    fail "supply net [$net getName] reaches M$highest, above $top_supply_layer"
  }
}
note "routing layers within M1 to $top_layer, supply within $top_supply_layer"

# scan chains
proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}
proc passes_through {inst} {
  return [regexp {^(BUF|HB|INV|DLL)} [[$inst getMaster] getName]]
}

# the clock port behind a register's clock pin, through buffers and gates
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
    set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
    if {[$gate findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$gate findITerm $input] getNet]
  }
  return ""
}

# the next scan flop (or "out" for a scan output) reached from a net through
# buffers and inverters; functional loads of the same net are passed over
proc next_on_chain {net depth} {
  if {[llength [lsearch -all -glob [lmap port [$net getBTerms] {$port getName}] scan_out*]]} {
    return out
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
      return block
    }
  }
  if {$depth >= 64} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![passes_through $inst]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set found [next_on_chain [$term getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc chain_range {lengths} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {[llength $lengths] == 1} {
    return "1 chain of $longest flops"
  }
  return "[llength $lengths] chains of $shortest to $longest flops"
}

# flops of the chain that starts at a scan input port
proc trace_chain {bterm} {
  set flops {}
  set net [$bterm getNet]
  for {set steps 0} {$net ne "NULL" && $steps < 100000} {incr steps} {
    set next [next_on_chain $net 0]
    if {$next eq "out"} {
      return [list $flops 1]
    }
    if {$next eq "block"} {
      return [list $flops 2]
    }
    if {$next eq "" || $next in $flops} {
      return [list $flops 0]
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return [list $flops 0]
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
set claim [odb::dbIntProperty_find $block snap_scan_chains]
if {!$stitched} {
  if {$claim ne "NULL"} {
    fail "the database claims [$claim getValue] scan chains, but no scan input is connected"
  } else {
    note "scan chains are not stitched yet ($scan_flops scan flops)"
  }
} else {
  set on_chain {}
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    lassign [trace_chain $bterm] flops ends
    if {$ends == 2} {
      note "the chain from [$bterm getName] enters a hardened block after [llength $flops] flops, and is checked at the block's level"
      continue
    }
    if {!$ends} {
      set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "the port"}]
      fail "the chain from [$bterm getName] reaches no scan output ([llength $flops] flops, last $last)"
    }
    if {![llength $flops]} {
      continue
    }
    set clocks [lsort -unique [lmap flop $flops {clock_port $flop}]]
    if {[llength $clocks] != 1} {
      fail "the chain from [$bterm getName] mixes clocks: $clocks"
    }
    dict lappend lengths [lindex $clocks 0] [llength $flops]
    foreach flop $flops {
      dict incr on_chain [$flop getName]
    }
  }

  # A hardened block's chains are traced in its own database, so that the
  # top's chains of the same clock are balanced against them.
  set block_lengths {}
  if {[dict exists $target block_chains]} {
    lassign [dict get $target block_chains] block_name block_clock
    set block_database [file join $root build $block_name 6_final.odb]
    if {[info exists ::env(SNAP_BLOCK_DB)]} {
      set block_database $::env(SNAP_BLOCK_DB)
    }
    if {![file readable $block_database]} {
      error "check_floorplan: cannot read $block_database for the chains of $block_name"
    }
    set block_db [odb::dbDatabase_create]
    odb::read_db $block_db $block_database
    set inner [[$block_db getChip] getBlock]
    if {[$inner getName] ne $block_name} {
      error "check_floorplan: $block_database holds [$inner getName], not $block_name"
    }
    foreach bterm [$inner getBTerms] {
      if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
      }
      lassign [trace_chain $bterm] flops ends
      if {$ends != 1 || ![llength $flops]} {
        error "check_floorplan: the chain from $block_name's [$bterm getName] does not trace in $block_database"
      }
      set clocks [lsort -unique [lmap flop $flops {clock_port $flop}]]
      if {$clocks ne $block_clock} {
        error "check_floorplan: the chain from $block_name's [$bterm getName] is on $clocks, not $block_clock"
      }
      lappend block_lengths [llength $flops]
    }
    if {![llength $block_lengths]} {
      error "check_floorplan: no scan chain traces in $block_database"
    }
    note "$block_name: [chain_range $block_lengths]"
  }

  # count, balance and length by clock
  dict for {clock count} [dict get $target chains] {
    set found [expr {[dict exists $lengths $clock] ? [dict get $lengths $clock] : {}}]
    if {[llength $found] != $count} {
      fail "$clock has [llength $found] scan chains, the target is $count"
    }
    if {![llength $found]} {
      continue
    }
    note "$clock: [chain_range $found]"
    set longest [tcl::mathfunc::max {*}$found]
    set all $found
    set which "the $clock chains"
    if {[llength $block_lengths] && $clock eq $block_clock} {
      lappend all {*}$block_lengths
      set which "the $clock chains with $block_name's"
    }
    set longest_all [tcl::mathfunc::max {*}$all]
    set shortest_all [tcl::mathfunc::min {*}$all]
    if {$longest_all - $shortest_all > 0.1 * $longest_all} {
      fail "$which differ by more than 10% ($shortest_all to $longest_all flops)"
    }
    if {$longest >= 1000} {
      fail "a $clock chain holds $longest flops, 1000 or more"
    }
  }
  if {[dict size $on_chain] != $scan_flops} {
    fail "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops are on no chain"
  }
  dict for {name times} $on_chain {
    if {$times > 1} {
      fail "$name is on $times chains"
    }
  }
}

if {$failures} {
  error "check_floorplan: $failures failures in $database"
}
note "PASS $database"
