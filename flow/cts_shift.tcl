# =============================================================================
# cts_shift.tcl : hold repair of the scan shift paths
# =============================================================================

source flow/read_corners.tcl
source flow/checks.tcl

# The chains run flop to flop over short wires and are timed only in shift,
# so their hold is repaired in a session of that mode
set ::clock_tree_built 1
read_sdc constraints/qid_shift.sdc

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so the
# gated registers would have no hold check. SE is freed for the repair.
suppress_message STA 1521
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]

# No margin in this mode. Data paths are shared with func, whose repair left
# some of them just above zero where more delay would break setup, and a
# margin here would buy them that delay at 10 ns.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $stage_output
