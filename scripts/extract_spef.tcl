set kit [file join $::env(FLOW_HOME) platforms asap7]
set rules [file join $kit rcx_patterns.rules]
set corner $::env(SPEF_CORNER)
set output $::env(SPEF_OUT)

# rule model of each corner
# The kit ships a single model (index 0), so every corner reads the same
# resistance and capacitance tables until it gives a model a corner.
set models {slow 0 typical 0 fast 0}
if {![dict exists $models $corner]} {
  error "extract_spef: no rule model for the corner $corner"
}
set model [dict get $models $corner]

set handle [open $rules]
set rule_models 0
while {[gets $handle line] >= 0} {
  if {[regexp {^DensityRate\s+(\d+)} $line -> rule_models]} {
    break
  }
}
close $handle
if {$model >= $rule_models} {
  error "extract_spef: $rules has $rule_models models, none with index $model for $corner"
}

read_db $::env(SPEF_ODB)
set block [ord::get_db_block]

# via resistance
# The tech LEF gives the cut layers no resistance. The flow stores the
# platform's values in the database, and they are set again here so that a
# database written without them is not extracted with 0 ohm vias.
set handle [open [file join $kit setRC.tcl]]
set cuts 0
while {[gets $handle line] >= 0} {
  if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "extract_spef: setRC.tcl names $layer, which the tech LEF lacks"
    }
    $tech_layer setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $handle
if {$cuts == 0} {
  error "extract_spef: no via resistance found in $kit/setRC.tcl"
}

define_process_corner -ext_model_index $model $corner
extract_parasitics -ext_model_file $rules
write_spef $output.partial

# every signal net with wires must be in the file
if {![file exists $output.partial]} {
  error "extract_spef: no SPEF written for [$block getName], which may not be routed"
}
set handle [open $output.partial]
set written 0
while {[gets $handle line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr written
  }
}
close $handle
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$written == 0 || $written < $routed} {
  error "extract_spef: $written nets written of $routed routed signal nets"
}
file rename -force $output.partial $output
puts "extract_spef: [$block getName] $corner, $written nets, model $model, $cuts via resistances"
