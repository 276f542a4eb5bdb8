# =============================================================================
# stage_report.tcl : timing at both corners after a clocked stage
# =============================================================================

source flow/read_corners.tcl
source flow/checks.tcl
source flow/corner_reports.tcl
set stage      $::env(STAGE)
set parasitics $::env(PARASITICS)

set ::clock_tree_built 1
read_sdc constraints/qid_func.sdc

# Extraction with the kit's rule table. The SPEF is read back for each
# corner, since one annotation served only the first.
if {$parasitics eq "extraction"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_out/6_final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_out/6_final.spef
  }
} else {
  estimate_parasitics -$parasitics
}

write_corner_timing $stage
report_stage_paths $stage
