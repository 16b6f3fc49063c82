proc split_by_location {items max_fanout} {
  if {[llength $items] <= $max_fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $max_fanout] \
    [split_by_location [lrange $sorted $half end] $max_fanout]]
}

proc build_fanout_tree {net buffer_name max_fanout prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  if {$master eq "NULL"} {
    error "fanout_tree: no cell $buffer_name"
  }

  # sinks: every input pin on the net
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend items [list $x $y $iterm]
    }
  }

  # a buffer at the centre of each group, level by level, until one group is left
  set level 0
  set count 0
  while {[llength $items] > $max_fanout} {
    incr level
    set next {}
    set index 0
    foreach group [split_by_location $items $max_fanout] {
      set xs [lmap item $group {lindex $item 0}]
      set ys [lmap item $group {lindex $item 1}]
      set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
      set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]

      set name ${prefix}_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr count
    }
    set items $next
  }
  puts "fanout_tree: [$net getName] now drives [llength $items] pins, through $count buffers in $level levels"
}
