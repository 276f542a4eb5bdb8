# =============================================================================
# read_shift_sdc.tcl : strict read of the shift constraints
# =============================================================================

# The shift constraints hold each clock gate's SE at 0 against the scan_en
# case of 1, so that OpenSTA clocks the registers behind the gates, and
# OpenSTA warns once a gate (STA-1521). Only that warning, on the SE pin of a
# clock gate wrapper's ICG, is let through; any other fails as in
# read_sdc_strict.
proc read_shift_sdc {file} {
  global reports
  set log_file $reports/sdc_[file rootname [file tail $file]].log
  tee -file $log_file [list read_sdc $file]
  set handle [open $log_file]
  set text [read $handle]
  close $handle

  foreach line [split $text \n] {
    if {![regexp {(WARNING|ERROR) STA-\d+} $line]} {
      continue
    }
    if {[regexp {WARNING STA-1521\] propagated logic value 1 differs from constraint value of 0 on pin \S+\.u_icg/SE\.$} $line]} {
      continue
    }
    error "checks: $file: [string trim $line]"
  }
}
