# Without HANDOFF_CHECK_SESSION this file is the driver: it runs itself in a
# new sta session for each level, mode and corner, then compares each
# session's worst slacks with the sign-off report of that level.
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set handoff [setting HANDOFF_DIR build/handoff]
set work [file normalize [setting HANDOFF_WORK $handoff/sdc_work]]

if {![info exists ::env(HANDOFF_CHECK_SESSION)]} {
  set sdc_dir [setting HANDOFF_SDC_DIR $handoff/sdc]
  set spef_dir [setting HANDOFF_SPEF_DIR $handoff/spef]
  set builds [dict create snap_slice [setting SLICE build/snap_slice] snap_top [setting TOP build/snap_top]]
  set slice_views [setting SLICE_VIEWS [dict get $builds snap_slice]/views]
  set reports [dict create snap_slice [setting SLICE_SIGNOFF_REPORT ""] snap_top [setting TOP_SIGNOFF_REPORT ""]]
  set started [clock seconds]

  set all {}
  foreach level {snap_slice snap_top} {
    foreach mode {func shift} {
      foreach corner {slow fast} {
        lappend all [list $level $mode $corner]
      }
    }
  }
  set sessions [setting HANDOFF_CHECK_ONLY $all]
  foreach session $sessions {
    if {$session ni $all} {
      puts "check_handoff_sdc: FAIL no session '$session'; each is one of: $all"
      exit 1
    }
  }
  set reasons {}
  foreach tool {sta timeout sha256sum} {
    if {[auto_execok $tool] eq ""} {
      lappend reasons "$tool is not on the PATH"
    }
  }

  # sign-off figures, in ps
  # The report must be that of the database the SDC was written from.
  package require json
  set expected {}
  foreach level [lsort -unique [lmap session $sessions { lindex $session 0 }]] {
    set report [dict get $reports $level]
    if {$report eq ""} {
      lappend reasons "no sign-off report given for $level"
      continue
    }
    if {![file isfile $report]} {
      lappend reasons "$level sign-off report $report is missing"
      continue
    }
    set handle [open $report]
    set failed [catch {json::json2dict [read $handle]} content]
    close $handle
    if {$failed} {
      lappend reasons "$report is not JSON: $content"
      continue
    }
    set odb [file join [dict get $builds $level] 6_final.odb]
    set signed ""
    if {[dict exists $content inputs]} {
      dict for {path hash} [dict get $content inputs] {
        if {[file normalize $path] eq [file normalize $odb]} {
          set signed $hash
        }
      }
    }
    if {$signed eq ""} {
      lappend reasons "$report does not list $odb among its inputs"
    } elseif {![file isfile $odb]} {
      lappend reasons "$odb is missing"
    } elseif {[lindex [exec sha256sum $odb] 0] ne $signed} {
      lappend reasons "$report was signed off on another $odb"
    }
    set items {}
    if {[dict exists $content checks slack items]} {
      foreach item [dict get $content checks slack items] {
        if {[dict exists $item name] && [dict exists $item text]} {
          dict set items [dict get $item name] [dict get $item text]
        }
      }
    }
    foreach mode {func shift} {
      foreach corner {slow fast} process {SS FF} {
        foreach check {setup hold} {
          set values {}
          foreach name [list $check/$mode/$process output_$check/$mode/$process] {
            if {![dict exists $items $name]} {
              lappend reasons "$report has no slack item $name"
            } elseif {![regexp {^(-?[0-9.]+(?:[eE][-+]?[0-9]+)?) ns\M} [dict get $items $name] -> value]} {
              lappend reasons "$report slack item $name is not understood: [dict get $items $name]"
            } else {
              lappend values [expr {$value * 1000.0}]
            }
          }
          if {[llength $values] == 2} {
            dict set expected "$level $mode $corner" $check [tcl::mathfunc::min {*}$values]
          }
        }
      }
    }
  }

  # inputs of each session
  set inputs {}
  foreach session $sessions {
    lassign $session level mode corner
    set files [dict create \
      sdc [file join $sdc_dir ${level}_${mode}_$corner.sdc] \
      spef [file join $spef_dir ${level}_$corner.spef] \
      netlist [file join [dict get $builds $level] 6_final.v]]
    if {$level eq "snap_top"} {
      dict set files slice_lib [file join $slice_views snap_slice_$corner.lib]
    }
    dict for {kind file} $files {
      if {![file isfile $file] || [file size $file] == 0} {
        lappend reasons "$level $mode $corner: $file is missing or empty"
      }
    }

    # scripts/handoff.sh copies the flow's mode SDCs, which source the sign-off
    # helper, into the same folder under the same names.
    set sdc [dict get $files sdc]
    if {[file isfile $sdc]} {
      set handle [open $sdc]
      set text [read $handle]
      close $handle
      if {[regexp -line {^\s*(source|proc)\M} $text] || [string match */opt/signoff* $text]} {
        lappend reasons "$sdc is no plain SDC: it sources a file, defines a proc or names /opt/signoff"
      }
    }
    dict set inputs $session $files
  }
  if {[llength $reasons]} {
    set reasons [lsort -unique $reasons]
    puts "check_handoff_sdc: FAIL [join $reasons {; }]"
    exit 1
  }

  # sessions, side by side
  set jobs [setting HANDOFF_CHECK_JOBS 2]
  set session_limit [setting HANDOFF_CHECK_LIMIT 1800]
  file mkdir [file join $work check]
  set ::env(HANDOFF_WORK) $work
  set sta [auto_execok sta]
  set pending $sessions
  set running 0
  set results {}

  proc start {session} {
    global work sta script session_limit inputs running
    lassign $session level mode corner
    set name ${level}_${mode}_$corner
    set log [file join $work check $name.log]
    set result [file join $work check $name.result]
    file delete -force $log $result
    set ::env(HANDOFF_CHECK_SESSION) $session
    set ::env(HANDOFF_CHECK_RESULT) $result
    set ::env(HANDOFF_CHECK_INPUTS) [dict get $inputs $session]
    set channel [open |[list timeout $session_limit {*}$sta -no_init -no_splash -threads 2 -exit $script 2>@1] r]
    unset ::env(HANDOFF_CHECK_SESSION)
    fconfigure $channel -blocking 0
    fileevent $channel readable [list finish $session $channel [open $log w] $log $result]
    incr running
  }

  # A failed session is told by the last message it printed, or by the
  # tool's last error.
  proc finish {session channel output log result} {
    global running results reasons session_limit
    puts -nonewline $output [read $channel]
    if {![eof $channel]} return
    close $output
    fconfigure $channel -blocking 1
    set failed [catch {close $channel}]
    incr running -1
    if {$failed} {
      lassign $::errorCode kind - code
      if {$kind eq "CHILDSTATUS" && $code == 124} {
        set why "timed out after $session_limit s"
      } elseif {$kind eq "CHILDSTATUS"} {
        set why "exit $code"
      } else {
        set why [string tolower $::errorCode]
      }
      set last ""
      if {[file exists $log]} {
        set handle [open $log]
        foreach line [split [read $handle] \n] {
          if {[regexp {^(check_handoff_sdc: |Error)} $line]} {
            set last $line
          }
        }
        close $handle
      }
      regsub {^check_handoff_sdc: } $last "" last
      if {$last ne ""} {
        set why "$why: $last"
      }
      lappend reasons "$session session failed ($why); see $log"
      return
    }
    if {![file exists $result]} {
      lappend reasons "$session wrote no result"
      return
    }
    set handle [open $result]
    set found {}
    foreach line [split [string trim [read $handle]] \n] {
      if {[regexp {^(setup|hold)\t(-?[0-9.]+)\t(\S+)$} $line -> check value endpoint]} {
        dict set found $check [list $value $endpoint]
      } else {
        lappend reasons "$session result line not understood: $line"
      }
    }
    close $handle
    foreach check {setup hold} {
      if {![dict exists $found $check]} {
        lappend reasons "$session result has no $check slack"
      }
    }
    dict set results $session $found
  }

  while {[llength $pending] || $running} {
    while {[llength $pending] && $running < $jobs} {
      set pending [lassign $pending session]
      puts "check_handoff_sdc: [join $session] started"
      start $session
    }
    vwait running
  }

  # comparison
  set tolerance 1.0
  set table {}
  lappend table [format "%-10s %-5s %-6s %9s %9s %7s %9s %9s %7s" \
    level mode corner setup sign-off diff hold sign-off diff]
  foreach session $sessions {
    lassign $session level mode corner
    set row [list $level $mode $corner]
    foreach check {setup hold} {
      set have ?
      set want ?
      set difference ?
      if {[dict exists $results $session $check]} {
        set have [format %.2f [lindex [dict get $results $session $check] 0]]
      }
      if {[dict exists $expected $session $check]} {
        set want [format %.2f [dict get $expected $session $check]]
      }
      if {$have ne "?" && $want ne "?"} {
        set difference [format %+.2f [expr {$have - $want}]]
        if {abs($have - $want) > $tolerance} {
          lappend reasons [format "%s %s %s %s slack %.2f ps, sign-off %.2f ps, %+.2f ps apart (over %.0f ps) at %s" \
            $level $mode $corner $check $have $want [expr {$have - $want}] $tolerance \
            [lindex [dict get $results $session $check] 1]]
        }
      } elseif {$want eq "?"} {
        lappend reasons "$level $mode $corner has no sign-off $check figure"
      }
      lappend row $have $want $difference
    }
    lappend table [format "%-10s %-5s %-6s %9s %9s %7s %9s %9s %7s" {*}$row]
  }
  puts "check_handoff_sdc: worst slack in ps, read back from $sdc_dir against sign-off"
  puts [join $table \n]
  puts [format "check_handoff_sdc: %d sessions in %d s" [llength $sessions] [expr {[clock seconds] - $started}]]
  if {[llength $reasons]} {
    puts "check_handoff_sdc: FAIL [join $reasons {; }]"
    exit 1
  }
  if {[llength $sessions] < [llength $all]} {
    puts "check_handoff_sdc: PASS [llength $sessions] of [llength $all] sessions, as HANDOFF_CHECK_ONLY chose"
  } else {
    puts "check_handoff_sdc: PASS within $tolerance ps"
  }
  exit 0
}

# one level, mode and corner from here on
lassign $::env(HANDOFF_CHECK_SESSION) level mode corner
set files $::env(HANDOFF_CHECK_INPUTS)

proc stop {message} {
  puts "check_handoff_sdc: $message"
  exit 1
}

# The messages of a command, as text, which still stops on its error.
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
set ::env(SNAP_LEVEL) $level
set ::env(SNAP_SETTINGS) [file join $root flow [dict get {snap_slice slice snap_top top} $level] settings.tcl]
source [file join $root flow load.tcl]
source [file join $root scripts clock_gate_libraries.tcl]

# libraries of the corner
set process [dict get {slow SS fast FF} $corner]
set libraries [concat [mended_clock_gates [kit_libraries $process] [file join $work liberty]] \
  [glob [file join $root build views fakeram7_*.lib]]]
if {$level eq "snap_top"} {
  lappend libraries [dict get $files slice_lib]
}
foreach file $libraries {
  read_liberty $file
}

read_verilog [dict get $files netlist]
link_design $level

read_sdc [dict get $files sdc]

# parasitics
# A SPEF of the other level would annotate only the nets whose names happen
# to match, so its design name is checked first.
set spef [dict get $files spef]
set handle [open $spef]
set head [read $handle 4096]
close $handle
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $head -> design] || $design ne $level} {
  stop "$spef is not a SPEF of $level"
}
set messages [captured [list read_spef $spef]]
set warnings [lsearch -all -inline -glob [split $messages \n] Warning*]
if {[llength $warnings]} {
  stop "$spef does not match the netlist, [llength $warnings] warnings, the first: [lindex $warnings 0]"
}

# Outputs left unconnected have no net to annotate. Every other driver must
# be annotated.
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
set unannotated {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [sta::net_load_pins $net]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  stop "[llength $unannotated] drivers lack parasitics, for example [join [lrange $unannotated 0 4] {, }]"
}

# timer settings of the sign-off sessions
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# worst slack over every endpoint, ports included
set handle [open $::env(HANDOFF_CHECK_RESULT) w]
foreach {check side} {setup max hold min} {
  set slack [expr {[sta::worst_slack_cmd $side] * 1e12}]
  if {abs($slack) > 1e9} {
    stop "no $check check is timed"
  }
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
  report_checks -path_delay $side -format full_clock_expanded -digits 2
  puts $handle [format "%s\t%.4f\t%s" $check $slack $endpoint]
  puts [format "check_handoff_sdc: %s %s %s worst %s slack %.2f ps at %s" $level $mode $corner $check $slack $endpoint]
}
close $handle
