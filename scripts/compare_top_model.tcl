# Without TOP_MODEL_SESSION this file runs itself in a new sta session for
# each corner, once flat and once on the snap_top view, then compares them.
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set corners {slow fast}
set kinds {flat model}

proc stop {message} {
  puts "compare_top_model: FAIL $message"
  exit 1
}

# {clock {type {edge value}}} of the clock tree paths in a Liberty file
proc tree_paths {file} {
  set paths {}
  set pin ""
  set type ""
  set edge ""
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group pin]} {
      set type ""
    } elseif {$pin ne ""} {
      regexp {timing_type : (\w+)} $line -> type
      regexp {^\s*cell_(rise|fall)\(} $line -> edge
      if {[string match *_clock_tree_path $type] && [regexp {^\s*values\("([^"]+)"\)} $line -> value]} {
        dict set paths $pin $type $edge $value
      }
    }
  }
  close $handle
  return $paths
}

if {![info exists ::env(TOP_MODEL_SESSION)]} {
  foreach name {TOP_MODEL_REPORT TOP_MODEL_VIEWS TOP_MODEL_TOP TOP_MODEL_SLICE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set"
    }
  }
  set report [file normalize $::env(TOP_MODEL_REPORT)]
  file mkdir [file dirname $report]
  set sta [auto_execok sta]
  if {$sta eq ""} {
    stop "sta is not on the PATH"
  }
  foreach corner $corners {
    set file [file join $::env(TOP_MODEL_VIEWS) snap_top_$corner.lib]
    if {![file isfile $file]} {
      stop "$file is missing"
    }
  }
  set session_limit 3600

  set results {}
  foreach corner $corners {
    foreach kind $kinds {
      set name ${kind}_$corner
      set log [file rootname $report].$name.log
      set result_file [file rootname $report].$name.result
      file delete -force $log $result_file
      puts "compare_top_model: $kind $corner, log $log"
      set ::env(TOP_MODEL_SESSION) [list $kind $corner]
      set ::env(TOP_MODEL_RESULT) $result_file
      set started [clock seconds]
      if {[catch {exec timeout $session_limit {*}$sta -no_init -no_splash -threads 2 -exit $script >& $log}]} {
        set last ""
        if {[file exists $log]} {
          set handle [open $log]
          foreach line [split [read $handle] \n] {
            if {[regexp {^(compare_top_model: |Error)} $line]} { set last $line }
          }
          close $handle
        }
        stop "$kind $corner session failed ([string tolower $::errorCode]): $last"
      }
      puts [format "compare_top_model: %s %s done in %d s" $kind $corner [expr {[clock seconds] - $started}]]

      if {![file exists $result_file]} {
        stop "$kind $corner wrote no result"
      }
      set handle [open $result_file]
      set lines [split [string trimright [read $handle] \n] \n]
      close $handle
      set number {(-?[0-9.]+(?:e[-+]?\d+)?|none)}
      foreach line $lines {
        if {[regexp "^clock\t(\\S+)\t$number\$" $line -> clock period] && $period ne "none"} {
          dict set results $name period $clock $period
        } elseif {[regexp "^(input|output)\t(\\S+)\t(\\S+)\t$number\t$number\$" $line -> direction port clock setup hold]} {
          dict set results $name ports $port [list $direction $clock $setup $hold]
        } elseif {[regexp "^insertion\t(\\S+)\t(derated|underated)\t$number\t$number\$" $line -> clock kind_of min max] \
            && $min ne "none" && $max ne "none"} {
          dict set results $name insertion $clock $kind_of [list $min $max]
        } else {
          stop "$kind $corner result line not understood: $line"
        }
      }
      foreach part {period ports} {
        if {![dict exists $results $name $part]} {
          stop "$kind $corner result has no $part"
        }
      }
    }
  }

  # per-port figures: setup and hold requirements of an input, the latest
  # and earliest clock-to-output of an output, from slacks at zero budgets
  set ports_text {}
  lappend ports_text [format "%-6s %-13s %-20s %-8s %9s %9s %9s" corner figure port clock model flat difference]
  set table {}
  set only_one {}
  foreach corner $corners {
    set flat [dict get $results flat_$corner]
    set model [dict get $results model_$corner]
    set flat_ports [lsort [dict keys [dict get $flat ports]]]
    set model_ports [lsort [dict keys [dict get $model ports]]]
    if {$flat_ports ne $model_ports} {
      stop "$corner: the flat design and the view have different ports"
    }
    set rows {}
    foreach port $flat_ports {
      lassign [dict get $flat ports $port] direction clock flat_setup flat_hold
      lassign [dict get $model ports $port] model_direction model_clock model_setup model_hold
      if {$direction ne $model_direction || $clock ne $model_clock} {
        stop "$corner: $port is $direction on $clock flat and $model_direction on $model_clock in the view"
      }
      # the reset ports have no input delay; they are bounded to one clk_core period
      set reference [expr {$clock eq "-" ? "clk_core" : $clock}]
      if {![dict exists $flat period $reference]} {
        stop "$corner: no period for $reference"
      }
      set period [dict get $flat period $reference]
      if {$direction eq "input"} {
        set figures [list "input setup" $flat_setup $model_setup "input hold" $flat_hold $model_hold]
      } else {
        set figures [list "output max" $flat_setup $model_setup "output min" $flat_hold $model_hold]
      }
      foreach {figure flat_slack model_slack} $figures {
        if {$flat_slack eq "none" && $model_slack eq "none"} continue
        if {$flat_slack eq "none" || $model_slack eq "none"} {
          lappend only_one [format "%s %s %s: flat %s, view %s" $corner $figure $port $flat_slack $model_slack]
          continue
        }
        switch -- $figure {
          "input setup" - "output max" {
            set flat_value [expr {$period - $flat_slack}]
            set model_value [expr {$period - $model_slack}]
          }
          "input hold" {
            set flat_value [expr {-$flat_slack}]
            set model_value [expr {-$model_slack}]
          }
          "output min" {
            set flat_value $flat_slack
            set model_value $model_slack
          }
        }
        set difference [expr {$model_value - $flat_value}]
        dict lappend rows $figure [list $port $clock $model_value $flat_value $difference]
        lappend ports_text [format "%-6s %-13s %-20s %-8s %9.1f %9.1f %9.1f" $corner $figure $port $clock \
          $model_value $flat_value $difference]
      }
    }

    # The view is optimistic where it asks less than flat timing: a smaller
    # setup or hold requirement or latest clock-to-output, a larger earliest
    # clock-to-output.
    foreach figure {"input setup" "input hold" "output max" "output min"} {
      if {![dict exists $rows $figure]} {
        stop "$corner: no port has a $figure figure"
      }
      set entries [dict get $rows $figure]
      set worst_order [expr {$figure eq "output min" ? "-increasing" : "-decreasing"}]
      set optimism_order [expr {$figure eq "output min" ? "-decreasing" : "-increasing"}]
      set worst [lindex [lsort -real $worst_order -index 3 $entries] 0]
      set optimistic [lindex [lsort -real $optimism_order -index 4 $entries] 0]
      set differences [lmap entry $entries { lindex $entry 4 }]
      set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
      foreach {label entry} [list worst $worst "most optimistic" $optimistic] {
        lassign $entry port clock model_value flat_value difference
        lappend table [format "%-6s %-13s %-16s %-20s %-8s %9.1f %9.1f %9.1f" $corner $figure $label $port $clock \
          $model_value $flat_value $difference]
      }
      lappend table [format "%-6s %-13s %-16s %-20s %-8s %9s %9s %9.1f" $corner $figure \
        "mean of [llength $entries]" - - - - $mean]
    }

    # insertion: the view's clock tree paths against the arrival at the
    # register and SRAM clock pins, flat
    set model_lib [file join $::env(TOP_MODEL_VIEWS) snap_top_$corner.lib]
    set paths [tree_paths $model_lib]
    foreach clock {clk_core clk_ring} {
      foreach kind_of {underated derated} {
        if {![dict exists $flat insertion $clock $kind_of]} {
          stop "$corner flat result has no $kind_of insertion of $clock"
        }
      }
      foreach {label type index} {"insertion max" max_clock_tree_path 1 "insertion min" min_clock_tree_path 0} {
        if {![dict exists $paths $clock $type rise]} {
          stop "$model_lib has no $type rise on $clock"
        }
        set model_value [dict get $paths $clock $type rise]
        set flat_value [lindex [dict get $flat insertion $clock underated] $index]
        set derated [lindex [dict get $flat insertion $clock derated] $index]
        lappend table [format "%-6s %-13s %-16s %-20s %-8s %9.1f %9.1f %9.1f  (flat %.1f with derates)" $corner \
          $label "clock tree path" $clock $clock $model_value $flat_value [expr {$model_value - $flat_value}] $derated]
      }
    }
  }

  set text {}
  lappend text "snap_top view against flat timing, func mode, times in ps"
  lappend text "views: [file normalize $::env(TOP_MODEL_VIEWS)]"
  lappend text "flat: [file normalize $::env(TOP_MODEL_TOP)] and four copies of [file normalize $::env(TOP_MODEL_SLICE)], netlists and SPEF"
  lappend text ""
  lappend text "Both sessions read flow/constraints/snap_top_func.sdc with every port budget at zero, without clock"
  lappend text "uncertainty or driving cells, with the clocks propagated from the ports at source latency 0, and"
  lappend text "keep its derates, loads, case analysis and exceptions. The view session times a one-instance wrapper"
  lappend text "of the view, which was written without derates; the derates then apply to its clock-to-output arcs"
  lappend text "but not to its setup and hold arcs. Input setup = period - setup slack, input hold = -hold slack,"
  lappend text "output max = period - setup slack, output min = hold slack; difference = view - flat. Insertion is"
  lappend text "the view's clock tree path (rise) against the flat arrival at the register and SRAM clock pins"
  lappend text "without derates, as the view is written."
  lappend text ""
  lappend text [format "%-6s %-13s %-16s %-20s %-8s %9s %9s %9s" corner figure row port clock view flat difference]
  lappend text {*}$table
  lappend text ""
  if {[llength $only_one]} {
    lappend text "checked on one side only:"
    lappend text {*}$only_one
  } else {
    lappend text "every checked port is checked on both sides"
  }
  lappend text "per-port figures: [file rootname $report].ports"

  set handle [open [file rootname $report].ports w]
  puts $handle [join $ports_text \n]
  close $handle
  set handle [open $report w]
  puts $handle [join $text \n]
  close $handle
  puts [join $text \n]
  exit 0
}

# One session from here on.
lassign $::env(TOP_MODEL_SESSION) kind corner
set result_file $::env(TOP_MODEL_RESULT)
set top_dir [file normalize $::env(TOP_MODEL_TOP)]
set slice_dir [file normalize $::env(TOP_MODEL_SLICE)]

if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set, so the kit is not found"
}
set ::env(SNAP_ROOT) $root
set ::env(SNAP_LEVEL) snap_top
set ::env(SNAP_SETTINGS) [file join $root flow top settings.tcl]
source [file join $root flow load.tcl]

# The messages of a command, as text.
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

# inputs
set process [dict get {slow SS fast FF} $corner]
set srams [list [file join $root build views fakeram7_128x64.lib] [file join $root build views fakeram7_256x32.lib]]
set top_netlist [file join $top_dir 6_final.v]
set top_spef [file join $top_dir 6_final.spef]
set slice_netlist [file join $slice_dir 6_final.v]
set slice_spef [file join $slice_dir 6_final.spef]
set model_lib [file join [file normalize $::env(TOP_MODEL_VIEWS)] snap_top_$corner.lib]
set sdc [file join $root flow constraints snap_top_func.sdc]
if {$kind eq "flat"} {
  set needed [concat [kit_libraries $process] $srams [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc]]
} else {
  set needed [concat [list $model_lib] $srams [list $top_netlist $sdc]]
}
set missing {}
foreach file $needed {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  stop "missing input [join $missing {, }]"
}

if {$kind eq "flat"} {
  foreach {file design} [list $top_spef snap_top $slice_spef snap_slice] {
    set handle [open $file]
    set head [read $handle 4096]
    close $handle
    if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $head -> found] || $found ne $design} {
      stop "$file is not a SPEF of $design"
    }
  }
  foreach file [concat [kit_libraries $process] $srams] {
    read_liberty $file
  }
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design -no_black_boxes snap_top
  if {![sta::network_is_linked]} {
    stop "the netlists do not link"
  }
  set slices {u_slice0 u_slice1 u_slice2 u_slice3}
  foreach slice $slices {
    set cell [get_cells -quiet $slice]
    if {![llength $cell] || [get_property $cell ref_name] ne "snap_slice"} {
      stop "$slice is not a snap_slice from the slice netlist"
    }
  }
  set warnings 0
  foreach {file path} [list $top_spef "" $slice_spef u_slice0 $slice_spef u_slice1 $slice_spef u_slice2 $slice_spef u_slice3] {
    if {$path eq ""} {
      set messages [captured [list read_spef $file]]
    } else {
      set messages [captured [list read_spef -path $path $file]]
    }
    incr warnings [regexp -all -line {^Warning} $messages]
  }
  if {$warnings} {
    stop "$warnings SPEF warnings; the SPEF does not match the netlist"
  }
} else {
  # The view's units are ps, as the kit's, and the SRAM views' ns: the
  # first library read sets the session's units.
  read_liberty $model_lib
  foreach file $srams {
    read_liberty $file
  }

  # a one-instance wrapper with the top's ports
  set handle [open $top_netlist]
  set declarations {}
  set names {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    }
  }
  close $handle
  if {![llength $names]} {
    stop "no port declaration found in $top_netlist"
  }
  set wrapper [file rootname $result_file].v
  set handle [open $wrapper w]
  puts $handle "module snap_top_model ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  snap_top u_model ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design -no_black_boxes snap_top_model
  if {![sta::network_is_linked]} {
    stop "the wrapper does not link to the view"
  }
}

# constraints at zero budgets
# Every port delay is set to 0 on its own clock, without the reference pin,
# and clock uncertainty and driving cells are left out; derates, loads, case
# analysis and exceptions stay as the SDC gives them.
set port_clocks {}
proc zero_port_delay {command words} {
  global port_clocks
  set kept {}
  set positional {}
  set clock ""
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word eq "-clock"} {
      set clock [lindex $words [incr i]]
      lappend kept -clock $clock
    } elseif {$word eq "-reference_pin"} {
      incr i
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend kept $word
    } else {
      lappend positional $word
    }
  }
  set objects [lindex $positional 1]
  foreach port [join $objects] {
    dict set port_clocks [get_full_name $port] $clock
  }
  $command {*}$kept 0 $objects
}

# A port held by case analysis has no path, but sta gives it a slack of 0.
set constant_ports {}
proc held_ports {words} {
  global constant_ports
  foreach port [join [lindex $words end]] {
    dict set constant_ports [get_full_name $port] [lindex $words 0]
  }
  sdc_set_case_analysis {*}$words
}

set wrapped {set_input_delay set_output_delay set_clock_uncertainty set_driving_cell set_case_analysis}
foreach command $wrapped {
  rename $command sdc_$command
}
proc set_input_delay {args} { zero_port_delay sdc_set_input_delay $args }
proc set_output_delay {args} { zero_port_delay sdc_set_output_delay $args }
proc set_clock_uncertainty {args} {}
proc set_driving_cell {args} {}
proc set_case_analysis {args} { held_ports $args }
set ::clock_tree_built 1
read_sdc $sdc
foreach command $wrapped {
  rename $command {}
  rename sdc_$command $command
}
set_clock_latency -source 0 [all_clocks]
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    stop "[get_name $clock] is not propagated"
  }
}
if {![llength [get_clocks -quiet clk_core]]} {
  stop "the constraints define no clk_core"
}

# slacks at each port
set lines {}
set clock_ports {}
foreach clock [all_clocks] {
  lappend lines [format "clock\t%s\t%s" [get_name $clock] [get_property $clock period]]
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
proc slack_figure {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack]} {
    if {[string match -nocase *inf* $slack]} {
      return none
    }
    stop "slack_$side of [get_full_name $port] is $slack"
  }
  if {abs($slack) > 1e9} {
    return none
  }
  return [format %.2f $slack]
}
set counts {input 0 output 0}
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} continue
    set clock [expr {[dict exists $port_clocks $name] ? [dict get $port_clocks $name] : "-"}]
    if {[dict exists $constant_ports $name]} {
      lappend lines [format "%s\t%s\t%s\tnone\tnone" $direction $name $clock]
    } else {
      lappend lines [format "%s\t%s\t%s\t%s\t%s" $direction $name $clock [slack_figure $port max] [slack_figure $port min]]
    }
    dict incr counts $direction
  }
}
puts "compare_top_model: $kind $corner [dict get $counts input] inputs and [dict get $counts output] outputs"

# clock arrival at the register and SRAM clock pins, flat
if {$kind eq "flat"} {
  set srams [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
  foreach macro $srams {
    set clocks [lmap clock [get_property [get_pins -of_objects $macro -filter "lib_pin_name == clk"] clocks] { get_name $clock }]
    if {$clocks ne "clk_core"} {
      stop "[get_full_name $macro] is clocked by '$clocks', not by clk_core"
    }
  }
  foreach kind_of {derated underated} {
    if {$kind_of eq "underated"} {
      unset_timing_derate
    }
    foreach clock {clk_core clk_ring} {
      set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
      if {$clock eq "clk_core"} {
        foreach macro $srams {
          lappend sinks [get_pins -of_objects $macro -filter "lib_pin_name == clk"]
        }
      }
      set earliest ""
      set latest ""
      foreach pin $sinks {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} continue
        if {$earliest eq "" || $early < $earliest} {
          set earliest $early
        }
        if {$latest eq "" || $late > $latest} {
          set latest $late
        }
      }
      if {$earliest eq ""} {
        stop "no clock pin of $clock has an arrival"
      }
      lappend lines [format "insertion\t%s\t%s\t%.2f\t%.2f" $clock $kind_of $earliest $latest]
    }
  }
}

set handle [open $result_file w]
puts $handle [join $lines \n]
close $handle
