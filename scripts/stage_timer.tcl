# =============================================================================
# stage_timer.tcl : a flow stage run with its heavy commands timed
# =============================================================================
#
# Wraps the commands below so that each call prints "TIMED <command> <s>",
# then sources the stage script named by TIMED_SCRIPT. The stage's own
# environment (STAGE_INPUT, STAGE_OUTPUT, FLOW_OUT) is passed as usual; give
# FLOW_OUT a folder of its own. Used by R18 on the global routing stage:
#
#   FLOW_OUT=<folder> FLOW_THREADS=4 STAGE_INPUT=build/flow/4_cts.odb \
#   STAGE_OUTPUT=<folder>/5_1_grt.odb TIMED_SCRIPT=flow/global_route.tcl \
#   openroad -exit -no_init -threads 4 scripts/stage_timer.tcl

set ::t_start [clock milliseconds]
foreach cmd {pin_access global_route estimate_parasitics repair_design repair_timing
             detailed_placement check_antennas check_placement write_db} {
  rename $cmd _timed_$cmd
  proc $cmd {args} [string map [list CMD $cmd] {
    set t0 [clock milliseconds]
    set result [uplevel 1 [list _timed_CMD {*}$args]]
    puts [format "TIMED %-22s %8.1f s  (at %7.1f min)" CMD \
            [expr {([clock milliseconds] - $t0) / 1000.0}] \
            [expr {([clock milliseconds] - $::t_start) / 60000.0}]]
    return $result
  }]
}
source $::env(TIMED_SCRIPT)
puts [format "TIMED total %.1f min" [expr {([clock milliseconds] - $::t_start) / 60000.0}]]
