# =============================================================================
# read_corners.tcl : slow and fast kit views and a stage database
# =============================================================================

source flow/settings.tcl
set_thread_count $threads

# The SRAMs have one typical view, which serves both corners under the
# derates of the SDC
set corner_libs [dict create slow {} fast {}]
foreach vt {RVT LVT SLVT} {
  foreach {corner tag} {slow SS fast FF} {
    dict lappend corner_libs $corner \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}

suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

set stage_input  $::env(STAGE_INPUT)
set stage_output [expr {[info exists ::env(STAGE_OUTPUT)] ? $::env(STAGE_OUTPUT) : ""}]
read_db $stage_input

# The kit has one set of wire values for both corners. Clocks take M5, as in
# placement.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach cell $dont_use {
  set_dont_use [get_lib_cells */$cell]
}
