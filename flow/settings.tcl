# =============================================================================
# settings.tcl : kit files and flow settings shared by every stage
# =============================================================================

set design      qid
set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM
set lef_dir     $platform/lef
set flow_out    [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set reports     $flow_out/reports

# Liberty at the slow corner, RVT first
set vt_tags     {R L SL}
set lib_files   {}
foreach vt {RVT LVT SLVT} {
  lappend lib_files $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set seq_lib     $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# SRAM macros, typical view only
set macros      {fakeram_256x128 fakeram7_64x256 fakeram7_64x28}
set macro_libs  {}
set macro_lefs  {}
foreach macro $macros {
  lappend macro_libs $lib_dir/$macro.lib
  lappend macro_lefs $lef_dir/$macro.lef
}

set tech_lef    $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs   {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Cells that synthesis and repair must not choose. Every other cell of the kit
# is free, the minimum-drive ones included.
#   DFFHQx4  has no scan twin, so its flops could not join a chain
#   SDF*     scan flops come only from the scan swap, with their SE wired
#   ICG*     clock gates come only through the clock-gate wrapper
set dont_use    {DFFHQx4* SDF* ICG*}

# Cells the flow places by name
set tap_cell    TAPCELL_ASAP7_75t_R
set tie_high    {TIEHIx1_ASAP7_75t_R H}
set tie_low     {TIELOx1_ASAP7_75t_R L}
set port_buffer BUFx2_ASAP7_75t_R
set scan_flops  {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}

# Signal layers
set min_layer   M2
set max_layer   M7
set threads     [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
