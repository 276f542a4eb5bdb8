# =============================================================================
# floorplan.tcl : core outline, rows and tracks from the cell area
# =============================================================================

source flow/read_design.tcl
read_sdc constraints/qid_func.sdc

# -----------------------------------------------------------------------------
# Core size
# -----------------------------------------------------------------------------

# Cells and macros fill half the core. Flops count at their scan twin's area,
# since they are swapped before placement.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_twin [dict create {*}$scan_flops]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.50
set aspect      1.6
set row_height  0.270
set site_width  0.054
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set row_pairs   [expr {int(ceil(sqrt($core_area / $aspect) / (2 * $row_height)))}]

# The 84 um macros flush with the top edge have their M4 pins on track only
# when the number of row pairs is 2 modulo 4
while {$row_pairs % 4 != 2} {
  incr row_pairs
}
set core_height [expr {$row_pairs * 2 * $row_height}]
set core_width  [expr {ceil($aspect * $core_height / $site_width) * $site_width}]

# The core margin is 8 rows, room for the pins and their buffers
set margin      [expr {8 * $row_height}]
set die_width   [expr {$core_width  + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

file mkdir $reports
set summary [open $reports/floorplan.txt w]
puts $summary [format "cell_area_um2    %.1f" $cell_area]
puts $summary [format "macro_area_um2   %.1f" $macro_area]
puts $summary [format "core_width_um    %.3f" $core_width]
puts $summary [format "core_height_um   %.3f" $core_height]
puts $summary [format "utilization_pct  %.1f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $summary

write_db $stage_output
