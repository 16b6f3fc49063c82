# Without FLAT_TIMING_SESSION this file runs itself in a new sta session for
# each corner and mode, then judges their results. Sessions share nothing, so
# no constraint of one mode can leak into the other.
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
if {[info exists ::env(FLAT_TIMING_BUILD)]} {
  set build [file normalize $::env(FLAT_TIMING_BUILD)]
} else {
  set build [file join $root build]
}

set corners {slow fast}
set modes {func shift}
set insertion_limit 595.0
set skew_limit 100.0

if {![info exists ::env(FLAT_TIMING_SESSION)]} {
  if {![info exists ::env(FLAT_TIMING_REPORT)] || $::env(FLAT_TIMING_REPORT) eq ""} {
    puts "flat_timing: FAIL no report file given"
    exit 1
  }
  set report [file normalize $::env(FLAT_TIMING_REPORT)]
  file mkdir [file dirname $report]
  set sta [auto_execok sta]
  if {$sta eq ""} {
    puts "flat_timing: FAIL sta is not on the PATH"
    exit 1
  }
  set session_limit 3600
  if {[info exists ::env(FLAT_TIMING_SESSION_LIMIT)]} {
    set session_limit $::env(FLAT_TIMING_SESSION_LIMIT)
  }
  set fields {
    setup_slack number setup_endpoint name hold_slack number hold_endpoint name
    clock_sinks count macro_sinks count insertion_max number insertion_max_sink name
    insertion_min number insertion_min_sink name skew number
    unannotated_drivers count floating_drivers count spef_warnings count
    unclocked_sinks count unclocked_example name edgeless_sinks count edgeless_example name
  }

  set reasons {}
  set results {}
  set clock_groups {}
  set stopped 0
  set started [clock seconds]
  foreach corner $corners {
    foreach mode $modes {
      if {$stopped} break
      set name ${corner}_$mode
      set log [file rootname $report].$name.log
      set result_file [file rootname $report].$name.result
      file delete -force $log $result_file $result_file.groups
      puts "flat_timing: $corner $mode, log $log"
      set ::env(FLAT_TIMING_SESSION) [list $corner $mode]
      set ::env(FLAT_TIMING_RESULT) $result_file
      set ::env(FLAT_TIMING_BUILD) $build
      set session_start [clock seconds]

      # The session's own message is the last line of its log that it
      # printed, or the tool's last error.
      if {[catch {exec timeout $session_limit {*}$sta -no_init -no_splash -threads 2 -exit $script >& $log}]} {
        set status [lindex $::errorCode 0]
        if {$status eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
          set why "timed out after $session_limit s"
        } elseif {$status eq "CHILDSTATUS"} {
          set why "exit [lindex $::errorCode 2]"
        } else {
          set why [string tolower $::errorCode]
        }
        set last ""
        if {[file exists $log]} {
          set handle [open $log]
          foreach line [split [read $handle] \n] {
            if {[regexp {^(flat_timing: |Error)} $line]} { set last $line }
          }
          close $handle
        }
        regsub {^flat_timing: } $last "" last
        lappend reasons "$corner $mode session failed ($why): $last"
        puts "flat_timing: $corner $mode session failed ($why): $last"
        set stopped 1
        break
      }
      puts [format "flat_timing: %s %s done in %d s" $corner $mode [expr {[clock seconds] - $session_start}]]

      if {![file exists $result_file]} {
        lappend reasons "$corner $mode wrote no result"
        continue
      }
      set handle [open $result_file]
      set lines [split [string trimright [read $handle] \n] \n]
      close $handle
      set values {}
      foreach line $lines {
        if {![regexp {^(\w+)\t(\S+)$} $line -> key value] || ![dict exists $fields $key]} {
          lappend reasons "$corner $mode result line not understood: $line"
          continue
        }
        dict set values $key $value
      }
      dict for {key kind} $fields {
        if {![dict exists $values $key]} {
          lappend reasons "$corner $mode result has no $key"
          dict set values $key ?
        } elseif {$kind eq "number" && ![string is double -strict [dict get $values $key]]} {
          lappend reasons "$corner $mode $key is not a number: [dict get $values $key]"
          dict set values $key ?
        } elseif {$kind eq "count" && ![string is entier -strict [dict get $values $key]]} {
          lappend reasons "$corner $mode $key is not a count: [dict get $values $key]"
          dict set values $key ?
        }
      }
      dict set results $name $values

      set group_file $result_file.groups
      if {![file exists $group_file]} {
        lappend reasons "$corner $mode wrote no clock groups"
        continue
      }
      set handle [open $group_file]
      foreach line [split [string trimright [read $handle] \n] \n] {
        if {![regexp {^(\S+ \S+)\t(\d+)\t(\S+)\t(\S+)\t(\S+)$} $line -> group count earliest mean latest]} {
          lappend reasons "$corner $mode clock group line not understood: $line"
          continue
        }
        dict set clock_groups $name $group [list $count $earliest $mean $latest]
      }
      close $handle
    }
  }

  # limits, at both corners and in both modes
  dict for {name values} $results {
    lassign [split $name _] corner mode
    foreach {key limit} {setup_slack 0 hold_slack 0} {
      set slack [dict get $values $key]
      if {[string is double -strict $slack] && $slack < $limit} {
        lappend reasons [format "%s %s %s %.1f ps at %s" $corner $mode [string map {_ " "} $key] $slack \
          [dict get $values [string map {slack endpoint} $key]]]
      }
    }
    set insertion [dict get $values insertion_max]
    if {[string is double -strict $insertion] && $insertion > $insertion_limit} {
      lappend reasons [format "%s %s insertion %.1f ps over %.0f ps at %s" $corner $mode $insertion \
        $insertion_limit [dict get $values insertion_max_sink]]
    }
    set skew [dict get $values skew]
    if {[string is double -strict $skew] && $skew > $skew_limit} {
      lappend reasons [format "%s %s skew %.1f ps over %.0f ps" $corner $mode $skew $skew_limit]
    }
    set count [dict get $values unclocked_sinks]
    if {$count ne "0"} {
      lappend reasons "$corner $mode $count clock pins see no clock, for example [dict get $values unclocked_example]"
    }
    set count [dict get $values edgeless_sinks]
    if {$count ne "0"} {
      lappend reasons "$corner $mode $count clk_core pins never see its active edge, for example [dict get $values edgeless_example]"
    }
  }

  # table
  proc figure {value} {
    if {[string is double -strict $value]} { return [format %.1f $value] }
    return $value
  }
  set table {}
  lappend table "Flat timing of snap_top, four snap_slice copies from netlist and SPEF"
  lappend table "build: $build"
  lappend table "Insertion is the late arrival of clk_core at every register and SRAM clock pin, and skew"
  lappend table [format "is the spread of those arrivals. Both are judged at both corners, against %.0f ps and %.0f ps." \
    $insertion_limit $skew_limit]
  lappend table "Times are in ps."
  lappend table ""
  lappend table [format "%-6s %-6s %9s %9s %10s %10s %7s %7s %7s" \
    corner mode setup hold "insert max" "insert min" skew sinks macros]
  dict for {name values} $results {
    lassign [split $name _] corner mode
    lappend table [format "%-6s %-6s %9s %9s %10s %10s %7s %7s %7s" $corner $mode \
      [figure [dict get $values setup_slack]] [figure [dict get $values hold_slack]] \
      [figure [dict get $values insertion_max]] [figure [dict get $values insertion_min]] \
      [figure [dict get $values skew]] [dict get $values clock_sinks] [dict get $values macro_sinks]]
  }
  lappend table ""
  dict for {name values} $results {
    lassign [split $name _] corner mode
    lappend table "$corner $mode worst setup at [dict get $values setup_endpoint]"
    lappend table "$corner $mode worst hold at [dict get $values hold_endpoint]"
    lappend table "$corner $mode latest clock at [dict get $values insertion_max_sink], earliest at [dict get $values insertion_min_sink]"
    lappend table [format "%s %s parasitics: %s unannotated drivers besides %s unconnected outputs, %s SPEF warnings" \
      $corner $mode [dict get $values unannotated_drivers] [dict get $values floating_drivers] \
      [dict get $values spef_warnings]]
  }
  lappend table ""
  lappend table "Clock arrival by group in func (earliest, mean and latest):"
  dict for {name groups} $clock_groups {
    lassign [split $name _] corner mode
    if {$mode ne "func"} continue
    dict for {group values} $groups {
      lassign $values count earliest mean latest
      lappend table [format "%-6s %-20s %6d %8s %8s %8s" $corner $group $count $earliest $mean $latest]
    }
  }
  set sessions [expr {[llength $corners] * [llength $modes]}]
  if {![llength $reasons] && [dict size $results] != $sessions} {
    lappend reasons "[dict size $results] of $sessions sessions have results"
  }
  set seen {}
  set reasons [lmap reason $reasons { if {[dict exists $seen $reason]} continue; dict set seen $reason 1; set reason }]
  if {[llength $reasons]} {
    set verdict "flat_timing: FAIL [join $reasons {; }]"
  } else {
    set verdict "flat_timing: PASS"
  }
  lappend table ""
  lappend table [format "run time %d s" [expr {[clock seconds] - $started}]]
  lappend table $verdict

  set handle [open $report w]
  puts $handle [join $table \n]
  close $handle
  puts [join [lrange $table 0 end-1] \n]
  puts $verdict
  exit [expr {[llength $reasons] ? 1 : 0}]
}

# One corner and one mode from here on.
lassign $::env(FLAT_TIMING_SESSION) corner mode
set result_file $::env(FLAT_TIMING_RESULT)

proc stop {message} {
  puts "flat_timing: $message"
  exit 1
}

# The messages of a command, as text. with_output_to_variable is not used,
# because it runs the command in its own scope and swallows its errors.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    stop "$command failed: $message"
  }
  return $text
}

if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set, so the kit is not found"
}
set ::env(SNAP_ROOT) $root
set ::env(SNAP_LEVEL) snap_top
set ::env(SNAP_SETTINGS) [file join $root flow top settings.tcl]
source [file join $root flow load.tcl]

# inputs
set process [dict get {slow SS fast FF} $corner]
set libraries [concat [kit_libraries $process] \
  [list [file join $build views fakeram7_128x64.lib] [file join $build views fakeram7_256x32.lib]]]
set top_netlist [file join $build snap_top 6_final.v]
set top_spef [file join $build snap_top 6_final.spef]
set slice_netlist [file join $build snap_slice 6_final.v]
set slice_spef [file join $build snap_slice 6_final.spef]
set sdc [file join $root flow constraints snap_top_$mode.sdc]
set missing {}
foreach file [concat $libraries [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc]] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  stop "missing input [join $missing {, }]"
}

# A SPEF of the wrong level would annotate only the nets whose names happen to
# match, so the design name is checked first.
foreach {file design} [list $top_spef snap_top $slice_spef snap_slice] {
  set handle [open $file]
  set head [read $handle 4096]
  close $handle
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $head -> found] || $found ne $design} {
    stop "$file is not a SPEF of $design"
  }
}

# libraries
foreach file $libraries {
  read_liberty $file
}

# netlists
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -no_black_boxes snap_top
if {![sta::network_is_linked]} {
  stop "the netlists do not link (a cell or module has no definition)"
}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "snap_slice"} {
    stop "$slice is not a snap_slice from the slice netlist"
  }
}

# parasitics
set spef_warnings {}
foreach {file path} [list $top_spef "" $slice_spef u_slice0 $slice_spef u_slice1 $slice_spef u_slice2 $slice_spef u_slice3] {
  if {$path eq ""} {
    set messages [captured [list read_spef $file]]
  } else {
    set messages [captured [list read_spef -path $path $file]]
  }
  foreach line [split $messages \n] {
    if {[string match Warning* $line]} {
      lappend spef_warnings $line
    }
  }
}
if {[llength $spef_warnings]} {
  stop "the SPEF does not match the netlist, [llength $spef_warnings] warnings, the first: [lindex $spef_warnings 0]"
}

# Outputs left unconnected (unused SRAM read bits, for example) have no net to
# annotate, so they are counted apart. Every other driver must be annotated.
set annotation [captured [list report_parasitic_annotation -report_unannotated]]
set counts {}
set listed {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[regexp {^ (\S+)$} $line -> pin] && [dict size $counts]} {
    lappend listed $pin
  } elseif {[regexp {^  \S+$} $line] && [dict exists $counts "partially unannotated"]} {
    continue
  } elseif {[string trim $line] ne ""} {
    stop "parasitic annotation report line not understood: $line"
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
  stop "parasitic annotation report has no driver counts"
}
if {[llength $listed] != [dict get $counts unannotated] + [dict get $counts "partially unannotated"]} {
  stop "parasitic annotation report lists [llength $listed] drivers for its counts $counts"
}
set floating 0
set unannotated {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      lappend unannotated $name
      continue
    }
    stop "parasitic annotation report names $name, which is not in the design"
  }
  # get_nets gives NULL for a pin without a net, and sta crashes on that.
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || ![llength [sta::net_load_pins $net]]} {
    incr floating
  } else {
    lappend unannotated $name
  }
}
set annotation_allowance 4
puts "flat_timing: $corner $mode parasitics: [llength $unannotated] drivers unannotated or partly annotated, $floating unconnected outputs"
if {[llength $unannotated] > $annotation_allowance} {
  stop "[llength $unannotated] drivers lack parasitics, for example [join [lrange $unannotated 0 4] {, }]"
}

# constraints
set ::clock_tree_built 1
read_sdc $sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# left about half the registers untimed in shift. There the constant moves
# from the port to the scan flops' own SE pins, and the clock gates pass the
# clock as they do in shift.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_pins {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend scan_pins $pin
    }
  }
  if {![llength $scan_pins]} {
    stop "no scan flop SE pin found for shift"
  }
  set_case_analysis 1 $scan_pins
  puts "flat_timing: $corner $mode holds [llength $scan_pins] scan flop SE pins at 1 in place of the scan_en port"
}
set ideal {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
if {[llength $ideal]} {
  stop "clocks not propagated: [join $ideal {, }]"
}
if {![llength [get_clocks -quiet clk_core]]} {
  stop "the constraints define no clk_core"
}

# setup and hold
set figures {}
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    stop "no $check checks found"
  }
  set worst [lindex $ends 0]
  dict set figures ${check}_slack [format %.2f [get_property $worst slack]]
  dict set figures ${check}_endpoint [get_full_name [get_property $worst endpoint]]
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# endpoints under a slack, for the top's ECO (flow/top/flat_eco.txt)
if {[info exists ::env(FLAT_TIMING_LIST_BELOW)]} {
  set handle [open $result_file.list w]
  foreach {check side} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $::env(FLAT_TIMING_LIST_BELOW) -sort_by_slack] {
      puts $handle [format "%s\t%.1f\t%s\t%s" $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
  }
  close $handle
}

# clock sinks
# Every register and SRAM clock pin must see a clock and its active edge. A
# pin that sees no clock has lost its tree. A pin behind an ICG whose enable
# or test enable is held at 1 by case analysis sees only the falling edge,
# because sta then drops the cell's unconditional arc, the only one in the
# kit's Liberty that carries the rise, and its register is not checked at all.
# Both kinds are counted, since they would otherwise drop out of the insertion
# figures unnoticed.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_sinks 0
set macro_pins {}
foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram7_*"] {
  set clock_pin [get_pins -quiet -of_objects $macro -filter "lib_pin_name == clk"]
  if {[llength $clock_pin] != 1} {
    stop "[get_full_name $macro] has no clk pin"
  }
  dict set sinks [get_full_name $clock_pin] $clock_pin
  dict set macro_pins [get_full_name $clock_pin] 1
  incr macro_sinks
}
# fourteen a slice and two at the top
if {$macro_sinks != 58} {
  stop "found $macro_sinks SRAM macros where the design has 58"
}

set falling {}
foreach pin [all_registers -clock_pins -fall_clock clk_core] {
  dict set falling [get_full_name $pin] 1
}
set core_period [get_property [get_clocks clk_core] period]
set unclocked {}
set edgeless {}
set arrivals {}
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked $name
    continue
  }
  if {"clk_core" ni [lmap clock $clocks { get_name $clock }]} continue
  if {[dict exists $falling $name]} {
    set arrival [get_property $pin arrival_max_fall]
    if {[string is double -strict $arrival]} {
      set arrival [expr {$arrival - $core_period / 2.0}]
    }
  } else {
    set arrival [get_property $pin arrival_max_rise]
  }
  if {![string is double -strict $arrival] || abs($arrival) == Inf} {
    lappend edgeless $name
    continue
  }
  if {$arrival <= 0.0} {
    stop "clock arrival at $name is $arrival"
  }
  lappend arrivals [list $arrival $name]
}
if {![llength $arrivals]} {
  stop "no clk_core clock pin has an arrival"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_sink

# arrival by group: each slice and the top, registers and SRAM clock pins
set groups {}
foreach entry $arrivals {
  lassign $entry arrival name
  set level [expr {[regexp {^(u_slice\d+)/} $name -> slice] ? $slice : "top"}]
  set kind [expr {[dict exists $macro_pins $name] ? "SRAMs" : "registers"}]
  dict lappend groups "$level $kind" $arrival
}
set handle [open $result_file.groups w]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  puts $handle [format "%s\t%d\t%.1f\t%.1f\t%.1f" $group [llength $values] [lindex $values 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}
close $handle
lassign [lindex $arrivals end] latest latest_sink
dict set figures clock_sinks [llength $arrivals]
dict set figures macro_sinks $macro_sinks
dict set figures insertion_max [format %.2f $latest]
dict set figures insertion_max_sink $latest_sink
dict set figures insertion_min [format %.2f $earliest]
dict set figures insertion_min_sink $earliest_sink
dict set figures skew [format %.2f [expr {$latest - $earliest}]]
dict set figures unannotated_drivers [llength $unannotated]
dict set figures floating_drivers $floating
dict set figures spef_warnings [llength $spef_warnings]
dict set figures unclocked_sinks [llength $unclocked]
dict set figures unclocked_example [expr {[llength $unclocked] ? [lindex $unclocked 0] : "-"}]
dict set figures edgeless_sinks [llength $edgeless]
dict set figures edgeless_example [expr {[llength $edgeless] ? [lindex $edgeless 0] : "-"}]
report_clock_latency -clocks clk_core -digits 1

set handle [open $result_file w]
dict for {key value} $figures {
  puts $handle "$key\t$value"
}
close $handle
puts "flat_timing: $corner $mode setup [dict get $figures setup_slack] hold [dict get $figures hold_slack] insertion [dict get $figures insertion_max] skew [dict get $figures skew]"
