set snap_root $::env(SNAP_ROOT)
set snap_level $::env(SNAP_LEVEL)
set snap_build [expr {[info exists ::env(SNAP_BUILD)] ? $::env(SNAP_BUILD) : [file join $snap_root build $snap_level]}]
set kit [file join $::env(FLOW_HOME) platforms asap7]

source $::env(SNAP_SETTINGS)

# kit Liberty of one corner, every threshold voltage in use
proc kit_libraries {process} {
  global kit threshold_voltages
  set files {}
  foreach vt $threshold_voltages {
    lappend files \
      $kit/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  return $files
}

proc load_stage {odb_name} {
  global snap_root snap_build kit

  # corners: SS and FF cells, the typical-only SRAM views in both
  define_corners slow fast
  set sram_views [glob [file join $snap_root build views fakeram7_*.lib]]
  foreach corner {slow fast} process {SS FF} {
    foreach file [concat [kit_libraries $process] $sram_views] {
      read_liberty -corner $corner $file
    }
  }

  read_db [file join $snap_build $odb_name]
  read_sdc $::env(SNAP_SDC)
  source $kit/setRC.tcl
}

proc save_stage {odb_name} {
  global snap_build
  write_db [file join $snap_build $odb_name]
}
