# ----------------------------------------------------------------------------
# activity.tcl  SAIF window, annotation and macro estimates
# ----------------------------------------------------------------------------

# Returns the DURATION of a SAIF file in ns, from its header
proc saif_duration_ns {path} {
  if {![file readable $path]} {
    error "activity file $path is missing"
  }
  set stream [open $path r]
  set header [read $stream 4096]
  close $stream

  if {![regexp {\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\s*\)} $header -> step unit]} {
    error "no TIMESCALE in the header of $path"
  }
  if {![regexp {\(DURATION\s+([0-9.eE+]+)\s*\)} $header -> duration]} {
    error "no DURATION in the header of $path"
  }
  set scale [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
  return [expr {$duration * $step * $scale}]
}

# Fails unless the window is the expected one, within 1%
proc check_window {path expected_ns} {
  set window_ns [saif_duration_ns $path]
  if {abs($window_ns - $expected_ns) > 0.01 * $expected_ns} {
    error [format "activity window %.1f ns, expected %.1f ns" $window_ns $expected_ns]
  }
  return $window_ns
}

# Share of pins, ports and clock pins included, that the activity file annotates
proc annotated_share {} {
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]

  set annotated 0
  set total 0
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
      error "unparsed line of report_activity_annotation: $line"
    }
    incr total $count
    if {$source in {saif vcd}} {
      incr annotated $count
    }
  }
  if {$total == 0} {
    error "report_activity_annotation counted no pins"
  }
  return [list $annotated $total [expr {100.0 * $annotated / $total}]]
}

# Fails when too few pins are annotated, and lists the pins that were missed
proc check_annotation {minimum_pct missed_path} {
  lassign [annotated_share] annotated total share
  puts [format "Activity annotates %d of %d pins (%.2f%%, at least %.1f%% needed)" \
          $annotated $total $share $minimum_pct]
  if {$share < $minimum_pct} {
    sta::redirect_file_begin $missed_path
    report_activity_annotation -report_unannotated
    sta::redirect_file_end
    error [format "activity annotates %.2f%% of the pins, below %.1f%%" $share $minimum_pct]
  }
  return $share
}

# Macro power estimates of a limits file, as a dictionary of master and mW
proc macro_estimates {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  set estimates [dict create]
  foreach {-> master mw} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $text] {
    dict set estimates $master $mw
  }
  if {[dict size $estimates] == 0} {
    error "no macro_mw estimate in $path"
  }
  return $estimates
}
