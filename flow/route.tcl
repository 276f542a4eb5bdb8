# =============================================================================
# route.tcl : filler cells and detailed routing
# =============================================================================

source flow/read_corners.tcl
source flow/route_access.tcl

# Every row is filled before routing, so the router sees the final cells.
# Each threshold voltage has its own implant, and a gap takes the filler of
# its neighbours' implant. The one-site filler closes any gap.
set filler_cells {}
foreach tag $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $filler_cells
check_placement -verbose
global_connect

# ASAP7's technology LEF defines no antenna rules, so there is no antenna
# repair. Via generation stays on, and the router's checker decides. The
# access points of flow/route_access.tcl are blocked while it routes.
set access_blocks [block_bad_access]
detailed_route \
  -output_drc           $reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose              1

unblock_bad_access $access_blocks

check_antennas -report_file $reports/route_antennas.txt

write_db $stage_output
