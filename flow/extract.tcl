# =============================================================================
# extract.tcl : extraction of a routed database, in a session of its own
# =============================================================================

# Extraction drops the detailed router's patches from the wires it reads, so
# a session that extracts never writes its database, and a stage that keeps
# wires and routes others reads the extraction from here. RCX_RULES names
# other extraction rules (the kit update's), SPEF the file written.
source flow/settings.tcl
set_thread_count $threads
read_db $::env(STAGE_INPUT)
set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$platform/rcx_patterns.rules"}]
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
