# usage: SNAP_ROOT=... SNAP_ODB=<top 6_final.odb> SNAP_LEF=<its snap_top.lef> SNAP_WORK=<folder> openroad -exit tests/checks/abstract_bad.tcl
source [file join $::env(SNAP_ROOT) flow top check_abstract.tcl]
read_db $::env(SNAP_ODB)
set block [ord::get_db_block]
set supplies {VDD POWER VSS GROUND}
set mesh_layers {M8 M9}
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set work $::env(SNAP_WORK)
file mkdir $work

set handle [open $::env(SNAP_LEF)]
set good [split [read $handle] \n]
close $handle

proc write_case {name lines} {
  set file [file join $::work $name.lef]
  set handle [open $file w]
  puts -nonewline $handle [join $lines \n]
  close $handle
  return $file
}

# the good abstract passes
if {[catch {check_abstract $::env(SNAP_LEF) $block $supplies $mesh_layers $obstruction_layers} message]} {
  puts "abstract tests: FAIL the written abstract fails: $message"
  exit 1
}

# VDD without its M8 straps
set lines {}
set pin ""
set skipping 0
foreach line $good {
  regexp {^  PIN (\S+)$} $line -> pin
  if {$pin eq "VDD" && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
    set skipping [expr {$layer eq "M8"}]
    if {$skipping} continue
  }
  if {$skipping && [regexp {^\s+RECT } $line]} continue
  set skipping 0
  if {$line eq "  END VDD"} { set pin "" }
  lappend lines $line
}
set cases [list no_vdd_m8 [write_case no_vdd_m8 $lines] {VDD has no M8 shape}]

# one signal pin left out
set lines {}
set skipping 0
foreach line $good {
  if {$line eq "  PIN clk_ring"} { set skipping 1 }
  if {!$skipping} { lappend lines $line }
  if {$line eq "  END clk_ring"} { set skipping 0 }
}
lappend cases no_pin [write_case no_pin $lines] {port clk_ring has no pin with a shape}

# an obstruction on M8
set lines {}
foreach line $good {
  lappend lines $line
  if {$line eq "  OBS"} {
    lappend lines "      LAYER M8 ;" "        RECT  0.000 0.000 10.000 10.000 ;"
  }
}
lappend cases obstruction_m8 [write_case obstruction_m8 $lines] {obstructions on}

set failures 0
foreach {name file pattern} $cases {
  if {![catch {check_abstract $file $block $supplies $mesh_layers $obstruction_layers} message]} {
    puts "$name: passed, but must fail"
    incr failures
  } elseif {[string first $pattern $message] < 0} {
    puts "$name: failed for another reason: $message"
    incr failures
  } else {
    puts "$name: failed as it must: $message"
  }
}
if {$failures} {
  puts "abstract tests: FAIL $failures cases"
  exit 1
}
puts "abstract tests: PASS"
