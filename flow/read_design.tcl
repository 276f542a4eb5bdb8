# =============================================================================
# read_design.tcl : kit views and a stage database for OpenROAD
# =============================================================================

source flow/settings.tcl
set_thread_count $threads

suppress_message STA 1212
foreach lib [concat $lib_files $macro_libs] {
  read_liberty $lib
}

# A stage starts from the database of the one before, or from the netlist
set stage_input  [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : ""}]
set stage_output [expr {[info exists ::env(STAGE_OUTPUT)] ? $::env(STAGE_OUTPUT) : ""}]
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $flow_out/1_synth.v
  link_design $design
}

# Wire estimates at the slow corner. The platform's clock wire (51 ohm/um) is
# far above the M5 that the clock tree is routed on, so clocks take M5.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
