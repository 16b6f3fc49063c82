set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_OUT)
if {$level ni {snap_slice snap_top}} {
  error "handoff_sdc: HANDOFF_LEVEL is '$level', not snap_slice or snap_top"
}
if {$mode ni {func shift}} {
  error "handoff_sdc: HANDOFF_MODE is '$mode', not func or shift"
}

set ::env(SNAP_ROOT) $root
set ::env(SNAP_LEVEL) $level
set ::env(SNAP_SETTINGS) [file join $root flow [dict get {snap_slice slice snap_top top} $level] settings.tcl]
source [file join $root flow load.tcl]
source [file join $root scripts clock_gate_libraries.tcl]

# libraries of one corner
# Sign-off picks the port budgets' reference register (at_mean_arrival) in a
# session of each corner, and a budget counts from that register's late or
# early arrival. No one register lies within 1 ps of each corner's pick at SS
# and FF, late and early (2.47 ps at best on the top of top-route-13), so
# each corner gets a file of its own, written in a session of that corner
# alone, where at_mean_arrival picks the register that sign-off picks.
set corner $::env(HANDOFF_CORNER)
if {$corner ni {slow typical fast}} {
  error "handoff_sdc: HANDOFF_CORNER is '$corner', not slow, typical or fast"
}
set process [dict get {slow SS typical TT fast FF} $corner]
set sram_views [glob [file join $root build views fakeram7_*.lib]]
set liberty [file join $::env(HANDOFF_WORK) liberty]
set files [concat [mended_clock_gates [kit_libraries $process] $liberty] $sram_views]
if {$level eq "snap_top"} {
  lappend files [file join $::env(SLICE_VIEWS) snap_slice_$corner.lib]
}
foreach file $files {
  read_liberty $file
}

read_db $::env(HANDOFF_ODB)

# parasitics, so that clock arrivals are those of sign-off
read_spef $::env(HANDOFF_SPEF)

# exception reasons
# write_sdc drops the comment that gives an exception its reason, so the
# comment above the command's group in the SDC is passed on as -comment.
# set_case_analysis takes no -comment; its reason is written above it instead.
proc reason {} {
  for {set depth [info frame]} {$depth > 0} {incr depth -1} {
    set frame [info frame $depth]
    if {[dict get $frame type] eq "source"} break
  }
  if {[dict get $frame type] ne "source"} {
    error "handoff_sdc: an exception was set outside a sourced SDC file"
  }
  set file [dict get $frame file]
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set at [expr {[dict get $frame line] - 1}]
  while {$at > 0 && [regexp {^\s*[^#\s]} [lindex $lines $at-1]]} {
    incr at -1
  }
  set words {}
  while {$at > 0 && [regexp {^\s*#\s*(.*)$} [lindex $lines $at-1] -> text]} {
    set words [linsert $words 0 $text]
    incr at -1
  }
  if {![llength $words]} {
    error "handoff_sdc: the exception at $file:[dict get $frame line] has no comment above it"
  }
  return [join $words " "]
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set call [linsert $args 0 ::sdc_COMMAND -comment [reason]]
    uplevel 1 $call
  }]
}

set case_reasons {}
rename ::set_case_analysis ::sdc_set_case_analysis
proc ::set_case_analysis {value objects} {
  set text [reason]
  foreach pin [sta::get_port_pins_error objects $objects] {
    dict set ::case_reasons [get_full_name $pin] $text
  }
  uplevel 1 [list ::sdc_set_case_analysis $value $objects]
}

set ::clock_tree_built 1
read_sdc [file join $root flow constraints ${level}_$mode.sdc]

write_sdc -no_timestamp $output.partial
set handle [open $output.partial]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

set written {}
foreach line $lines {
  if {[regexp {^set_case_analysis \S+ \[get_(?:ports|pins) \{(.+)\}\]$} $line -> name]} {
    if {![dict exists $case_reasons $name]} {
      error "handoff_sdc: no reason was read for the case analysis on $name"
    }
    lappend written "# [dict get $case_reasons $name]"
  }
  lappend written $line
}
set text [join $written \n]

# plain SDC only
if {[regexp -line {^\s*(source|proc)\M} $text -> command]} {
  error "handoff_sdc: $output.partial holds a '$command' command"
}
if {[regexp {/opt/signoff|at_mean_arrival|clock_arrival} $text found]} {
  error "handoff_sdc: $output.partial refers to $found"
}

# write_sdc gives the driving cell by its name alone and the SRAM derates by
# libraries that serve every corner, so nothing is renamed; a library's file
# name would tie the file to the kit's file names and stops the session instead.
if {[regexp {asap7sc7p5t_\w+_(?:SS|TT|FF)_\w+|snap_slice_(?:slow|typical|fast)} $text found]} {
  error "handoff_sdc: $output.partial names the library $found, which holds one corner only"
}

if {![string match "*-reference_pin*" $text]} {
  error "handoff_sdc: $output.partial times no port from a register clock pin, so the clock tree was not seen"
}

set handle [open $output.partial w]
puts $handle $text
close $handle
file rename -force $output.partial $output
puts "handoff_sdc: $level $mode $corner, [llength $written] lines in $output"
