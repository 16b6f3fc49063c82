# usage: tclsh scripts/check_top_views.tcl VIEW_DIR
# The fast view must be faster than the slow one: with several corners loaded
# write_timing_model gave the fast view the slow delays.
if {[llength $argv] != 1} {
  puts "check_top_views: FAIL usage: tclsh scripts/check_top_views.tcl VIEW_DIR"
  exit 1
}
set view_dir [lindex $argv 0]
set corners {slow typical fast}

proc fail {message} {
  puts "check_top_views: FAIL $message"
  exit 1
}

# {pin type related} -> the larger of the rise and fall values at the
# table's first load
proc view_arcs {file} {
  set arcs {}
  set pin ""
  set type ""
  set related ""
  set table ""
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
      set related ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set related ""
    } else {
      regexp {related_pin : "([^"]+)"} $line -> related
      regexp {timing_type : (\w+)} $line -> type
      regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table
      if {[regexp {^\s*values\("([^",]+)} $line -> value] && $type ne ""
          && $table in {cell_rise cell_fall rise_constraint fall_constraint}} {
        if {![string is double -strict $value]} {
          fail "$file: value '$value' of $pin $type not understood"
        }
        set key [list $pin $type [expr {$related eq "" ? "-" : $related}]]
        if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
          dict set arcs $key $value
        }
      }
    }
  }
  close $handle
  return $arcs
}

set views {}
foreach corner $corners {
  set file [file join $view_dir snap_top_$corner.lib]
  if {![file isfile $file]} {
    fail "$file is missing"
  }
  set arcs [view_arcs $file]
  if {![dict size $arcs]} {
    fail "$file has no timing arcs"
  }
  dict set views $corner $arcs
}
set keys [lsort [dict keys [dict get $views slow]]]
foreach corner $corners {
  if {[lsort [dict keys [dict get $views $corner]]] ne $keys} {
    fail "the $corner view has other arcs than the slow view"
  }
}

# a few arcs of each corner
foreach corner $corners {
  set arcs [dict get $views $corner]
  set by_type {}
  dict for {key value} $arcs {
    lassign $key pin type related
    dict lappend by_type $type [list $value $pin $related]
  }
  foreach type {rising_edge setup_rising hold_rising max_clock_tree_path min_clock_tree_path} count {3 2 2 2 2} {
    if {![dict exists $by_type $type]} {
      fail "the $corner view has no $type arc"
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 [dict get $by_type $type]] 0 [expr {$count - 1}]] {
      lassign $entry value pin related
      puts [format "check_top_views: %-7s %-19s %-8s -> %-20s %8.1f ps" $corner $type $related $pin $value]
    }
  }
}

# clock-to-output by corner
set slower 0
set worst {}
foreach key $keys {
  lassign $key pin type related
  if {$type ne "rising_edge"} continue
  set slow [dict get $views slow $key]
  set typical [dict get $views typical $key]
  set fast [dict get $views fast $key]
  if {!($fast < $typical && $typical < $slow)} {
    incr slower
    puts [format "check_top_views: %s from %s is %.1f, %.1f and %.1f ps at slow, typical and fast" \
      $pin $related $slow $typical $fast]
  }
  foreach corner $corners {
    set value [dict get $views $corner $key]
    if {![dict exists $worst $corner] || $value > [dict get $worst $corner]} {
      dict set worst $corner $value
    }
  }
}
if {![dict size $worst]} {
  fail "no clock-to-output arc"
}
set ratio [expr {[dict get $worst fast] / [dict get $worst slow]}]
puts [format "check_top_views: worst clock-to-output %.1f ps slow, %.1f ps typical, %.1f ps fast (fast/slow %.2f)" \
  [dict get $worst slow] [dict get $worst typical] [dict get $worst fast] $ratio]
if {$slower} {
  fail "$slower clock-to-output arcs are not faster at each faster corner"
}
if {$ratio > 0.9} {
  fail [format "the fast view's worst clock-to-output is %.0f%% of the slow one's" [expr {100 * $ratio}]]
}
puts "check_top_views: PASS"
