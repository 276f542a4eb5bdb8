# =============================================================================
# final.tcl : final database, netlist, DEF and SDC
# =============================================================================

source flow/read_corners.tcl

# The database and the DEF are written ahead of any extraction, which drops
# the router's patches
set ::clock_tree_built 1
read_sdc constraints/qid_func.sdc
global_connect

set final [file rootname $stage_output]
write_def     $final.def
write_verilog $final.v
write_sdc -no_timestamp $final.sdc
write_db      $stage_output
