# The written abstract must have the die's size, a shaped pin for every
# signal port, each supply as an INOUT pin on every mesh layer, and
# obstructions on exactly the listed layers.
proc check_abstract {lef block supplies mesh_layers obstruction_layers} {
  set dbu [$block getDbUnitsPerMicron]
  set faults {}
  set die [$block getDieArea]
  set size [format "%.3f BY %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  set found_size ""
  set pin_layers {}
  set pin_text {}
  set blocked {}
  set pin ""
  set layer ""
  set in_obstruction 0
  set handle [open $lef]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s+SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
      set found_size [format "%.3f BY %.3f" $width $height]
    } elseif {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set layer ""
      dict set pin_text $pin ""
    } elseif {$pin ne "" && $line eq "  END $pin"} {
      set pin ""
    } elseif {$line eq "  OBS"} {
      set in_obstruction 1
      set layer ""
    } elseif {$in_obstruction && $line eq "  END"} {
      set in_obstruction 0
    } elseif {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
      if {$in_obstruction} {
        lappend blocked $layer
      }
    } elseif {[regexp {^\s+RECT } $line] && $layer ne ""} {
      if {$pin ne ""} {
        dict set pin_layers $pin $layer 1
      }
    } elseif {$pin ne ""} {
      dict append pin_text $pin "[string trim $line]\n"
    }
  }
  close $handle

  if {$found_size ne $size} {
    lappend faults "SIZE '$found_size' is not the die's $size"
  }
  set signals 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $supplies $name]} continue
    incr signals
    if {![dict exists $pin_layers $name]} {
      lappend faults "port $name has no pin with a shape"
    }
  }
  dict for {name use} $supplies {
    if {![dict exists $pin_text $name]} {
      lappend faults "no $name pin"
      continue
    }
    set body [dict get $pin_text $name]
    if {[string first "USE $use ;" $body] < 0 || [string first "DIRECTION INOUT ;" $body] < 0} {
      lappend faults "$name is not an INOUT $use pin"
    }
    foreach layer $mesh_layers {
      if {![dict exists $pin_layers $name $layer]} {
        lappend faults "$name has no $layer shape"
      }
    }
  }
  if {$blocked ne $obstruction_layers} {
    lappend faults "obstructions on '$blocked', not on $obstruction_layers"
  }
  if {[llength $faults]} {
    error "abstract_top: $lef: [join $faults {; }]"
  }
  puts [format "abstract_top: %s, %s um, %d pins for %d signal ports" $lef $size \
    [expr {[dict size $pin_layers] - [dict size $supplies]}] $signals]
  dict for {name use} $supplies {
    puts "abstract_top: $name $use pin on [lsort [dict keys [dict get $pin_layers $name]]]"
  }
  puts "abstract_top: obstructions on $blocked"
}
