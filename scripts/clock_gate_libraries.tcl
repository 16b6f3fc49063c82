# The kit's clock gates time CLK to GCLK by an arc without a condition, the
# only one that passes a rise, and by falling arcs with conditions. Where case
# analysis makes "(ENA) + (!ENA * SE)" true, as SE at 1 does in shift, sta
# drops the arc without a condition, and no register behind the gate sees a
# rising edge. Sign-off times copies of the sequential libraries with that
# condition deleted, and so do the hand-off SDC sessions.
proc mended_clock_gates {files folder} {
  file mkdir $folder
  set result {}
  foreach file $files {
    if {![string match *_SEQ_* [file tail $file]]} {
      lappend result $file
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      lappend result $file
      continue
    }

    # Sessions side by side may mend the same file, so each writes its own
    # copy and renames it into place.
    set copy [file join $folder [file tail $file]]
    set handle [open $copy.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.[pid] $copy
    lappend result $copy
  }
  return $result
}
