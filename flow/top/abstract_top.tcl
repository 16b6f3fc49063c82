source [file join $::env(SNAP_ROOT) flow load.tcl]

# One corner a session: with several corners loaded, write_timing_model gave
# the fast view the slow delays and hid its hold misses.
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
set slice_view [file join $::env(SLICE_VIEWS) snap_slice_$corner.lib]
foreach file [concat [kit_libraries $process] [glob [file join $snap_root build views fakeram7_*.lib]] [list $slice_view]] {
  read_liberty $file
}
read_db $::env(TOP_ODB)

# write_timing_model counts a port's driving cell into every arc, so the
# top SDC is read without its set_driving_cell lines.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SNAP_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set view_dir $::env(TOP_VIEWS)
file mkdir $view_dir
write_sdc -no_timestamp $view_dir/snap_top_$corner.sdc

# no driving cell may remain
set handle [open $view_dir/snap_top_$corner.sdc]
set constraints [read $handle]
close $handle
if {[string match *set_driving_cell* $constraints]} {
  error "abstract_top: a driving cell is left in the view's SDC"
}

# parasitics of the routed top
read_spef $::env(TOP_SPEF)
report_parasitic_annotation

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name snap_top_$corner -cell_name snap_top \
  $view_dir/snap_top_$corner.lib

# clock tree paths
# write_timing_model takes a slice's clock pin as the latest sink, on its
# arrival plus the slice's own tree, but writes the pin arrival alone: at SS
# 212 ps for the latest clk_core sink against 435 ps for the earliest. Each
# clock's paths are written again from the sinks' arrivals without derates,
# as the model is, with a slice pin's arrival taken through its view's tree.
proc tree_paths {file clock} {
  set paths {}
  set in_pin 0
  set type ""
  set edge ""
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group name]} {
      set in_pin [expr {$name eq $clock}]
      set type ""
    } elseif {$in_pin} {
      regexp {timing_type : (\w+)} $line -> type
      regexp {^\s*cell_(rise|fall)\(} $line -> edge
      if {[string match *_clock_tree_path $type] && [regexp {^\s*values\("([^"]+)"\)} $line -> value]} {
        dict set paths $type $edge $value
      }
    }
  }
  close $handle
  return $paths
}

set model_file $view_dir/snap_top_$corner.lib
set slice_tree [tree_paths $slice_view clk_core]
foreach type {min_clock_tree_path max_clock_tree_path} {
  foreach edge {rise fall} {
    if {![dict exists $slice_tree $type $edge]} {
      error "abstract_top: $slice_view gives clk_core no $type $edge"
    }
  }
}

unset_timing_derate
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] {}
}
foreach cell [get_cells -filter "ref_name =~ fakeram7_*"] {
  dict set sinks [get_full_name $cell]/clk {}
}
foreach cell [get_cells -filter "ref_name == snap_slice"] {
  dict set sinks [get_full_name $cell]/clk_core $slice_tree
}
set insertion {}
dict for {name tree} $sinks {
  set pin [get_pins $name]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] > 1} {
    error "abstract_top: $name sees the clocks $clocks"
  }
  if {![llength $clocks]} continue
  foreach {type side pick} {min_clock_tree_path min min max_clock_tree_path max max} {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
      set arrival [expr {$arrival - [sta::time_sta_ui [[sta::find_clock $clocks] time $edge]]}]
      if {[dict size $tree]} {
        set arrival [expr {$arrival + [dict get $tree $type $edge]}]
      }
      set key [list $clocks $type $edge]
      if {[dict exists $insertion {*}$key]} {
        set arrival [tcl::mathfunc::$pick $arrival [dict get $insertion {*}$key]]
      }
      dict set insertion {*}$key $arrival
    }
  }
}

set handle [open $model_file]
set lines [split [read $handle] \n]
close $handle
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set written [tree_paths $model_file $clock]
  foreach type {min_clock_tree_path max_clock_tree_path} {
    foreach edge {rise fall} {
      if {![dict exists $insertion $clock $type $edge] || ![dict exists $written $type $edge]} {
        error "abstract_top: no $type $edge for $clock"
      }
      puts [format "abstract_top: %s %s %s %.1f ps, written by the tool as %.1f ps" $clock $type $edge \
        [dict get $insertion $clock $type $edge] [dict get $written $type $edge]]
    }
  }
  foreach edge {rise fall} {
    if {[dict get $insertion $clock max_clock_tree_path $edge] < [dict get $insertion $clock min_clock_tree_path $edge]} {
      error "abstract_top: $clock max clock tree path $edge is below its min"
    }
  }
  set in_pin 0
  set type ""
  set edge ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group name]} {
      set in_pin [expr {$name eq $clock}]
      set type ""
    } elseif {$in_pin} {
      regexp {timing_type : (\w+)} $line -> type
      regexp {^\s*cell_(rise|fall)\(} $line -> edge
      if {[string match *_clock_tree_path $type] && [regexp {^\s*values\(} $line]} {
        set value [format %.5f [dict get $insertion $clock $type $edge]]
        lset lines $index [regsub {values\("[^"]+"\)} $line "values(\"$value\")"]
      }
    }
    incr index
  }
}
set handle [open $model_file w]
puts -nonewline $handle [join $lines \n]
close $handle

# the abstract once, from the slow session
if {$corner ne "slow"} {
  exit
}

# abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef $view_dir/snap_top.lef
set tool_lef $view_dir/snap_top_abstract.lef
write_abstract_lef -bloat_occupied_layers $tool_lef

# The tool's LEF gives the supplies only their pin shapes at the die edge and
# obstructs M8 and M9 over the whole die, where the chip meets the mesh. The
# supply pins are written again from the M8 and M9 straps of the database, and
# only the obstructions on M1 to M7 are kept (not those on M8, M9 and the
# implant layers): M8 and M9 carry nothing but the mesh, so the chip may route
# between the straps.
set mesh_layers {M8 M9}
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set supplies {}
foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  if {$use in {POWER GROUND}} {
    dict set supplies [$bterm getName] $use
  }
}
if {[lsort [dict keys $supplies]] ne {VDD VSS}} {
  error "abstract_top: supply terminals are [dict keys $supplies], not VDD and VSS"
}

set supply_pins {}
dict for {name use} $supplies {
  lappend supply_pins "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer $mesh_layers {
    set rects {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
        lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
          [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
      }
    }
    if {![llength $rects]} {
      error "abstract_top: $name has no $layer strap"
    }
    lappend supply_pins "      LAYER $layer ;" {*}[lsort -real -index 1 [lsort -real -index 2 [lsort -unique $rects]]]
  }
  lappend supply_pins "    END" "  END $name"
}

set handle [open $tool_lef]
set lines [split [read $handle] \n]
close $handle
set written {}
set skip ""
set in_obstruction 0
set keep_layer 0
foreach line $lines {
  if {$skip ne ""} {
    if {$line eq "  END $skip"} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> name] && [dict exists $supplies $name]} {
    set skip $name
    continue
  }
  if {$line eq "  OBS"} {
    lappend written {*}$supply_pins $line
    set in_obstruction 1
    continue
  }
  if {$in_obstruction} {
    if {$line eq "  END"} {
      set in_obstruction 0
      lappend written $line
    } elseif {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
      set keep_layer [expr {$layer in $obstruction_layers}]
      if {$keep_layer} {
        lappend written $line
      }
    } elseif {$keep_layer} {
      lappend written $line
    }
    continue
  }
  lappend written $line
}
set handle [open $lef w]
puts -nonewline $handle [join $written \n]
close $handle
file delete $tool_lef

# check the written abstract
source [file join $snap_root flow top check_abstract.tcl]
check_abstract $lef $block $supplies $mesh_layers $obstruction_layers
