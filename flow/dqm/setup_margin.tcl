# ============================================================================
# setup_margin.tcl : setup repair against a derated margin
# ============================================================================

# The ECO rounds repair setup with every late cell and net delay longer than
# the SDC's late derate by the factor TOP_SETUP_DERATE, and set the SDC's
# own derates back before the hold repair. A derate leaves the scan lockup
# latches' borrowing at 0 ps, where a setup margin would have the repair
# chase those paths.
proc sdc_late_derates {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set derates {}
  foreach kind {cell_delay net_delay} {
    if {![regexp -line "^set_timing_derate\\s+-late\\s+(\\S+)\\s+-$kind\\s*$" $text -> value]} {
      error "setup_margin.tcl: no design-wide late $kind derate in $file"
    }
    dict set derates $kind $value
  }
  return $derates
}

proc repair_setup_with_margin {title} {
  set factor  $::env(TOP_SETUP_DERATE)
  set derates [sdc_late_derates $::env(TOP_SDC_FILE)]
  dict for {kind value} $derates {
    set_timing_derate -late [expr {$value * $factor}] -$kind
  }
  puts "$title: late derates [dict map {kind value} $derates {expr {$value * $factor}}] for the setup repair"
  report_worst_slack -max -digits 2
  repair_timing -setup -verbose
  dict for {kind value} $derates {
    set_timing_derate -late $value -$kind
  }
}
