# =============================================================================
# eco.tcl : late kit update taken on the routed database
# =============================================================================

source flow/settings.tcl
source flow/corner_reports.tcl
source flow/route_cleanup.tcl
set_thread_count $threads

# ECO_STEP=repair takes the closed database to the routed ECO database,
# ECO_STEP=vt repairs setup on that database's extraction by Vt, and
# ECO_STEP=report extracts and times the result in a fresh session
set eco_step     $::env(ECO_STEP)
set stage_input  $::env(STAGE_INPUT)
set eco_database $::env(ECO_DATABASE)
set eco_out      [file dirname $eco_database]
set eco_name     [file rootname $eco_database]
set eco_reports  $eco_out/reports
set kit_update   $flow_out/kit_update
set eco_route    [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "yes"}]
if {$eco_step ni {repair vt report}} {
  error "eco: ECO_STEP must be repair, vt or report"
}
file mkdir $eco_reports

# -----------------------------------------------------------------------------
# Views and database
# -----------------------------------------------------------------------------

# Each Liberty file is read once and named by the scenes of its corner. The
# SRAMs have one typical view, which serves both corners under the derates
# of the SDC.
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
foreach lib [concat [dict get $corner_libs slow] [dict get $corner_libs fast] $macro_libs] {
  read_liberty $lib
}

read_db $stage_input
set db    [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# -----------------------------------------------------------------------------
# Banned cells of the update
# -----------------------------------------------------------------------------

set banned_file [open $kit_update/banned_cells.txt]
set banned [split [string trim [read $banned_file]] "\n"]
close $banned_file
if {![llength $banned]} {
  error "eco: empty banned cell list in $kit_update"
}
foreach name $banned {
  if {[$db findMaster $name] eq "NULL"} {
    error "eco: banned cell $name has no LEF master"
  }
  set_dont_use [get_lib_cells */$name]
}
foreach cell $dont_use {
  set_dont_use [get_lib_cells */$cell]
}

# -----------------------------------------------------------------------------
# Scenes: both modes at both corners on the updated extraction
# -----------------------------------------------------------------------------

# The repair and Vt steps keep wires, and extraction drops the router's
# patches from the wires it reads, so those steps read an extraction with
# the updated rules from a session of its own (flow/extract.tcl, run by
# make): the closed database's for the repair, the routed ECO database's
# for the Vt step. The report step, which writes no database, extracts here.
if {$eco_step in {repair vt}} {
  set spef $::env(SPEF)
  if {![file exists $spef]} {
    error "eco: no extraction at $spef"
  }
} else {
  # The router's check of the wiring comes first, since extraction drops
  # the router's patches from the wires it reads: checked after extraction,
  # the routed ECO database of R15 read 80,020 markers, against 668 in a
  # session of its own.
  source $eco_reports/eco_repair.tcl
  set markers "not checked (no detailed routing)"
  if {$routed eq "yes"} {
    drt::check_drc -output_file $eco_reports/eco_drc_check.rpt
    set file [open $eco_reports/eco_drc_check.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  set spef $eco_name.spef
  extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
  write_spef $spef
}
read_spef -name extracted $spef

# A mode's scenes must exist before its SDC is read, since the port delays
# take their reference pin from the propagated tree. The SDC helper records
# referenced ports for the whole session, so its record is cleared for the
# second mode, whose ports are other objects.
set ::clock_tree_built 1
set scenes {}
foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $corner_libs $corner] $macro_libs] -spef extracted
    lappend scenes ${mode}_$corner
  }
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc -mode $mode constraints/qid_$mode.sdc
}

# OpenSTA passes no edge through a clock gate whose SE is held at 1, which
# leaves the gated registers untimed in shift. SE is freed, as in the clock
# tree stage, since sign-off times those registers.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  suppress_message STA 1521
  set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
}
set_mode func

# Layer values for the estimates of changed nets, set once every scene exists
source $kit_update/setRC.tcl
set_wire_rc -clock -layer M5

# Worst and total slack of every scene, and the slew and capacitance misses.
# corner_slack gives the first path group's slack when no path fails, so the
# worst path of every group is taken then.
proc scene_slack {scene side} {
  lassign [corner_slack $scene $side] worst total failing
  if {!$failing} {
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene \
                        -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return [list $worst $total $failing]
}

proc scene_figures {} {
  global scenes
  set figures [dict create]
  foreach scene $scenes {
    dict set figures $scene setup [scene_slack $scene max]
    dict set figures $scene hold  [scene_slack $scene min]
  }
  dict set figures electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $figures
}

proc count_banned {} {
  global block banned
  set counts [dict create]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $banned} {
      dict incr counts $name
    }
  }
  return $counts
}

proc write_figures {file label figures} {
  global scenes
  foreach scene $scenes {
    lassign [dict get $figures $scene setup] setup_worst setup_total setup_failing
    lassign [dict get $figures $scene hold]  hold_worst  hold_total  hold_failing
    puts $file [format "%-12s %-22s %9.1f %10.1f %7d %9.1f %10.1f %7d" $scene $label \
      $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
  }
}

proc write_heading {file} {
  puts $file [format "%-12s %-22s %9s %10s %7s %9s %10s %7s" scene state \
    "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
}

set figures [dict create]
dict set figures extracted [scene_figures]
set banned_found [count_banned]

# -----------------------------------------------------------------------------
# Report step: the ECO database on its own extraction
# -----------------------------------------------------------------------------

if {$eco_step eq "report"} {
  foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $eco_reports/eco_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $eco_reports/eco_hold_$scene.rpt
  }
  report_check_types -max_slew -max_capacitance -violators > $eco_reports/eco_electrical.rpt

  # Signal nets left without wires
  set open_nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      incr open_nets
    }
  }
  set report [open $eco_reports/eco_timing.txt w]
  puts $report "closed database  $closed_database"
  puts $report "ECO database     $stage_input"
  puts $report "extraction rules $kit_update/rcx_patterns.rules"
  puts $report "detailed routing $routed"
  puts $report ""
  write_heading $report
  foreach {state label} {closed "closed" replaced "replaced" repaired "repaired"} {
    write_figures $report $label [dict get $repair_figures $state]
  }
  write_figures $report "ECO" [dict get $figures extracted]
  puts $report "(ps; closed and ECO extracted with the updated rules; replaced and repaired on the"
  puts $report "closed extraction, with estimates for the nets that the repair changed)"
  puts $report ""
  puts $report [format "%-22s %8s %11s" state slew capacitance]
  foreach {state label} {closed "closed" repaired "repaired"} {
    puts $report [format "%-22s %8d %11d" $label {*}[dict get $repair_figures $state electrical]]
  }
  puts $report [format "%-22s %8d %11d" "ECO" {*}[dict get $figures extracted electrical]]
  puts $report ""
  puts $report "banned instances in the ECO database: [tcl::mathop::+ 0 {*}[dict values $banned_found]]"
  puts $report "signal nets without wires:           $open_nets"
  puts $report "router check markers:                $markers"
  close $report

  set report [open $eco_reports/eco_timing.txt]
  puts [read $report]
  close $report
  if {[dict size $banned_found]} {
    error "eco: banned instances in $stage_input: $banned_found"
  }
  if {$routed eq "yes" && $open_nets} {
    error "eco: $open_nets signal nets without wires in $stage_input"
  }
  exit
}

# -----------------------------------------------------------------------------
# Setup by SLVT
# -----------------------------------------------------------------------------

# Every logic cell of a path short of the margin at SS takes its SLVT twin,
# which has the footprint and pins of the cell it replaces, so no wire moves.
# Where the logic of a path is all SLVT already, the flops at its ends take
# SLVT too, each kept only if hold at FF in both modes stays above its
# margin.
proc slvt_twin {cell} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem]} {
    return ${stem}SL
  }
  return ""
}

proc drives_clock {inst} {
  global block
  set output [[$block findInst [get_full_name $inst]] getFirstOutput]
  expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}
}

proc flop_hold_slack {inst} {
  set hold 1e30
  foreach scene {func_fast shift_fast} {
    foreach side {-from -to} {
      set worst [lindex [find_timing_paths -path_delay min -scenes $scene $side $inst] 0]
      if {[llength $worst]} {
        set hold [expr {min($hold, [get_property $worst slack])}]
      }
    }
  }
  return $hold
}

proc swap {inst cell} {
  replace_cell $inst [lindex [get_lib_cells */$cell] 0]
}

# Cells are named first and swapped afterwards, since a swap rebuilds the
# timing vertices that the path objects point to
set flops_kept [dict create]
proc setup_by_slvt {setup_margin hold_margin} {
  global flops_kept
  set logic_swapped 0
  set flops_swapped 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set paths [find_timing_paths -path_delay max -scenes func_slow -group_path_count 5000 \
                 -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
    if {![llength $paths]} {
      break
    }
    set worst [get_property [lindex $paths 0] slack]
    set logic [dict create]
    set flops [dict create]
    foreach path_end $paths {
      set points [get_property $path_end points]
      set ends   [list [lindex $points 0] [lindex $points end]]
      foreach point $points {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst eq ""} {
          continue
        }
        set cell [get_property $inst ref_name]
        set twin [slvt_twin $cell]
        set name [get_full_name $inst]
        if {$twin eq ""} {
          continue
        }
        if {[regexp {^(DFF|SDF)} $cell]} {
          if {$point in $ends && ![dict exists $flops_kept $name]} {
            dict set flops $name [list $inst $cell $twin]
          }
        } elseif {![regexp {^(ICG|DHL|DLL)} $cell] && ![drives_clock $inst]} {
          dict set logic $name [list $inst $twin]
        }
      }
    }
    dict for {name entry} $logic {
      swap {*}$entry
    }
    set pass_flops 0
    if {![dict size $logic]} {
      dict for {name entry} $flops {
        lassign $entry inst cell twin
        swap $inst $twin
        set hold [flop_hold_slack $inst]
        if {$hold < $hold_margin} {
          swap $inst $cell
          dict set flops_kept $name 1
          puts [format "eco: %s kept at %s, hold %.1f ps as SLVT" $name $cell $hold]
        } else {
          incr pass_flops
        }
      }
    }
    incr logic_swapped [dict size $logic]
    incr flops_swapped $pass_flops
    puts [format "eco: Vt pass %d, %d paths under %.1f ps (worst %.1f ps), %d logic cells and %d flops to SLVT" \
            $pass [llength $paths] $setup_margin $worst [dict size $logic] $pass_flops]
    if {![dict size $logic] && !$pass_flops} {
      break
    }
  }
  return [list $logic_swapped $flops_swapped]
}

# -----------------------------------------------------------------------------
# Useful skew by the Vt of clock leaf buffers
# -----------------------------------------------------------------------------

# Where a path still fails once its cells and flops are SLVT, the buffer that
# drives its capture flop's clock pin takes the next slower Vt (SL, L, R), or
# the one that drives its launch flop's clock pin the next faster. The twin
# has the footprint and pins of the cell it replaces, so no wire moves. A
# swap is kept only if the worst setup slack of func_slow rises, no other
# scene's worst setup slack falls below the lesser of its former value and
# zero, every scene's worst hold slack stays above the lesser of its former
# value and the hold margin, and the slew at the leaf's clock pins stays
# under 50 ps at SS (sign-off bounds it at 60 ps at TT). A leaf that clocks
# a register on a port path in func mode is left alone, since sign-off holds
# those registers' arrivals within 5% of the period of their mean (in shift
# mode within 500 ps).
proc vt_step {cell direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> stem vt]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $vt] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

proc scene_worst {scene side} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene \
                      -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

proc worst_all {} {
  global scenes
  set worst [dict create]
  foreach scene $scenes {
    foreach side {max min} {
      dict set worst $scene $side [scene_worst $scene $side]
    }
  }
  return $worst
}

# The buffer that drives the clock pin of a path's register, with the pins
# on its net. A path's first point is its launch register's output.
proc clock_leaf {pin} {
  if {$pin eq "" || [get_property $pin is_port]} {
    return ""
  }
  set clock_pin ""
  if {[get_property $pin is_register_clock]} {
    set clock_pin $pin
  } else {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      if {[get_property $other is_register_clock]} {
        set clock_pin $other
      }
    }
  }
  if {$clock_pin eq ""} {
    return ""
  }
  set net [get_nets -quiet -of_objects $clock_pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set buffer [get_cells -of_objects $driver]
  if {![regexp {^BUFx} [get_property $buffer ref_name]]} {
    return ""
  }
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  return [list $buffer $sinks]
}

proc on_port_path {sinks} {
  set inputs  [all_inputs -no_clocks]
  set outputs [all_outputs]
  foreach pin $sinks {
    set flop [get_cells -of_objects $pin]
    foreach scene {func_slow} {
      if {[llength [find_timing_paths -path_delay max -scenes $scene -from $inputs -to $flop]] ||
          [llength [find_timing_paths -path_delay max -scenes $scene -from $flop -to $outputs]]} {
        puts "eco: [get_full_name $flop] is on a port path in $scene"
        return 1
      }
    }
  }
  return 0
}

proc sink_slew {sinks} {
  set slew 0.0
  foreach pin $sinks {
    foreach rf {rise fall} {
      set slew [expr {max($slew, [get_property $pin slew_max_$rf])}]
    }
  }
  return $slew
}

proc skew_acceptable {before after hold_margin} {
  global scenes
  if {[dict get $after func_slow max] <= [dict get $before func_slow max] + 0.1} {
    return 0
  }
  foreach scene $scenes {
    if {$scene ne "func_slow" &&
        [dict get $after $scene max] < min([dict get $before $scene max], 0.0)} {
      return 0
    }
    if {[dict get $after $scene min] < min([dict get $before $scene min], $hold_margin)} {
      return 0
    }
  }
  return 1
}

proc setup_by_skew {setup_margin hold_margin slew_bound} {
  set swapped {}
  set tried [dict create]
  set worst [worst_all]
  for {set round 1} {$round <= 20} {incr round} {
    set path_end [lindex [find_timing_paths -path_delay max -scenes func_slow -group_path_count 1 \
                            -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack] 0]
    if {![llength $path_end]} {
      break
    }
    set candidates {}
    foreach {clock_pin direction} [list [get_property $path_end endpoint_clock_pin] slower \
                                        [get_property [lindex [get_property $path_end points] 0] pin] faster] {
      set leaf [clock_leaf $clock_pin]
      if {![llength $leaf]} {
        puts "eco: no clock leaf buffer at the $direction end's clock pin"
        continue
      }
      lassign $leaf buffer sinks
      set name [get_full_name $buffer]
      if {[dict exists $tried $name,$direction]} {
        continue
      }
      dict set tried $name,$direction 1
      set cell [get_property $buffer ref_name]
      set twin [vt_step $cell $direction]
      if {$twin eq ""} {
        puts "eco: clock leaf $name ($cell) has no $direction Vt"
        continue
      }
      if {[on_port_path $sinks]} {
        puts "eco: clock leaf $name clocks a register on a port path"
        continue
      }
      lappend candidates [list $buffer $name $cell $twin $sinks]
    }
    if {![llength $candidates]} {
      break
    }
    set kept 0
    foreach candidate $candidates {
      lassign $candidate buffer name cell twin sinks
      swap $buffer $twin
      set after [worst_all]
      set slew [sink_slew $sinks]
      if {$slew < $slew_bound && [skew_acceptable $worst $after $hold_margin]} {
        puts [format "eco: clock leaf %s %s to %s, func_slow setup %.1f to %.1f ps" $name $cell $twin \
                [dict get $worst func_slow max] [dict get $after func_slow max]]
        lappend swapped [list $name $cell $twin]
        set worst $after
        set kept 1
      } else {
        swap $buffer $cell
        puts [format "eco: clock leaf %s kept at %s (as %s: func_slow setup %.1f, slew %.1f ps)" $name $cell \
                $twin [dict get $after func_slow max] $slew]
      }
    }
    if {!$kept} {
      break
    }
  }
  return $swapped
}

# -----------------------------------------------------------------------------
# Vt step: setup on the routed ECO database's own extraction
# -----------------------------------------------------------------------------

# Setup by SLVT with a small margin, then the drivers of pins within 5% of
# the slew limit take SLVT. No cell is added here, since that would need
# routing again.
if {$eco_step eq "vt"} {
  set slew_limit 320e-12
  lassign [setup_by_slvt 10.0 3.0] logic_swapped flops_swapped

  set_mode func
  set_max_transition [sta::time_sta_ui [expr {0.95 * $slew_limit}]] [current_design]
  sta::with_output_to_variable slew_text {report_check_types -max_slew -violators}
  set_max_transition [sta::time_sta_ui $slew_limit] [current_design]
  set slew_drivers [dict create]
  foreach line [split $slew_text \n] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [$pin net] eq "NULL"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      if {![drives_clock $inst]} {
        dict set slew_drivers [get_full_name $inst] $inst
      }
    }
  }
  set slew_swapped 0
  dict for {name inst} $slew_drivers {
    set cell [get_property $inst ref_name]
    set twin [slvt_twin $cell]
    if {$twin eq "" || [dict exists $flops_kept $name]} {
      continue
    }
    swap $inst $twin
    if {[regexp {^(DFF|SDF)} $cell] && [flop_hold_slack $inst] < 3.0} {
      swap $inst $cell
      continue
    }
    incr slew_swapped
  }

  set skew_swapped [setup_by_skew 2.0 3.0 50.0]

  dict set figures vt [scene_figures]
  write_def     $eco_name.def
  write_verilog $eco_name.v
  write_sdc -no_timestamp $eco_name.sdc
  write_db      $eco_database

  set report [open $eco_reports/eco_vt.txt w]
  puts $report "routed ECO database $stage_input"
  puts $report "ECO database        $eco_database"
  puts $report ""
  write_heading $report
  write_figures $report "routed" [dict get $figures extracted]
  write_figures $report "after Vt" [dict get $figures vt]
  puts $report "(ps, on the extraction of the routed ECO database with the updated rules)"
  puts $report ""
  puts $report "logic cells to SLVT         $logic_swapped"
  puts $report "flops to SLVT               $flops_swapped"
  puts $report "flops kept for hold         [dict size $flops_kept]"
  puts $report "slew drivers over [expr {int(0.95 * $slew_limit * 1e12)}] ps    [dict size $slew_drivers], $slew_swapped to SLVT"
  puts $report "clock leaf buffers swapped   [llength $skew_swapped]"
  foreach entry $skew_swapped {
    puts $report [format "  %-40s %s to %s" {*}$entry]
  }
  close $report

  set report [open $eco_reports/eco_vt.txt]
  puts [read $report]
  close $report
  exit
}

# -----------------------------------------------------------------------------
# State of the closed database
# -----------------------------------------------------------------------------

# Fillers, decaps and taps carry no logic and are left out of every count
proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} ||
        [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}
}

set before [dict create]
set cells_closed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  dict set before [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  incr cells_closed
}

set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set net_pins [$net getName] [lsort $pins]
}

remove_fillers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$max_layer 0.25
global_route -start_incremental

# -----------------------------------------------------------------------------
# Replacement of banned instances
# -----------------------------------------------------------------------------

# Same pins and function, at least the drive, and no more input load than
# the banned cell. The clock inverters keep their footprint.
set same_pins {
  XOR2xp5      XOR2x2
  XNOR2xp5     XNOR2x2
  CKINVDCx5p33 CKINVDCx8
  CKINVDCx6p67 CKINVDCx10
}

# A new cell of a replacement, named after the banned instance and placed at
# its origin. Legalisation finds its site later.
proc add_cell {inst role base vt} {
  global db block
  set cell [odb::dbInst_create $block [$db findMaster ${base}_ASAP7_75t_$vt] "[$inst getName]_replace_$role"]
  $cell setOrient [$inst getOrient]
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  return $cell
}

proc add_net {inst role} {
  global block
  return [odb::dbNet_create $block "[$inst getName]_replace_$role"]
}

proc connect {cell pin net} {
  [$cell findITerm $pin] connect $net
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Cells that are as in the reference are locked, so that legalisation moves
# only new and resized ones, and are released afterwards. Where a new cell
# finds no site between locked ones, legalisation is run again with every
# cell free, and the moves count against the budget.
proc legalise {reference} {
  global block
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $reference $name]} {
      continue
    }
    if {[dict get $reference $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set locked [expr {![catch {detailed_placement} message]}]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {!$locked} {
    puts "eco: legalisation among locked cells failed ($message), repeated with every cell free"
    detailed_placement
  }
  return $locked
}

set targets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    lappend targets $inst
  }
}

# An XOR or XNOR on a path within 25 ps of failing takes the x1 cell, which
# is about 10 ps faster than x2 at the loads these cells drive, for 0.5 fF
# more on each input. The slack is read on the closed database's updated
# extraction, before any cell changes.
set fast_margin 25.0
set fast_cells  {XOR2xp5 XOR2x1 XNOR2xp5 XNOR2x1}
set fast_xor    [dict create]
foreach inst $targets {
  regexp {^(\w+)_ASAP7_75t_} [[$inst getMaster] getName] -> base
  if {[dict exists $fast_cells $base]} {
    set pin [get_pins [string map {[ {\[} ] {\]}} [$inst getName]]/Y]
    if {[get_property $pin slack_max] < $fast_margin} {
      dict set fast_xor [$inst getName] 1
    }
  }
}
puts "eco: [dict size $fast_xor] XOR and XNOR cells within $fast_margin ps of failing take the x1 cell"

foreach inst $targets {
  regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base vt

  if {[dict exists $same_pins $base]} {
    set replacement [dict get $same_pins $base]
    if {[dict exists $fast_xor [$inst getName]]} {
      set replacement [dict get $fast_cells $base]
    }
    $inst swapMaster [$db findMaster ${replacement}_ASAP7_75t_$vt]
  }

  switch $base {
    MAJIxp5 {
      # AOI222 with each input on two pins is the inverting majority in one
      # stage. MAJx2 and an inverter cost about 15 ps more a carry stage at
      # SS, which the adders of SHA-256 and packet-number decoding could not
      # take.
      lassign [list [pin_net $inst A] [pin_net $inst B] [pin_net $inst C] [pin_net $inst Y]] a b c carry
      if {$carry ne "NULL"} {
        set gate [add_cell $inst aoi AOI222xp33 $vt]
        foreach {pin net} [list A1 $a C2 $a A2 $b B1 $b B2 $c C1 $c Y $carry] {
          connect $gate $pin $net
        }
      }
      odb::dbInst_destroy $inst
    }
    HAxp5 {
      lassign [list [pin_net $inst A] [pin_net $inst B] [pin_net $inst CON] [pin_net $inst SN]] a b carry sum
      if {$carry ne "NULL"} {
        set nand [add_cell $inst nand NAND2xp5 $vt]
        connect $nand A $a
        connect $nand B $b
        connect $nand Y $carry
      }
      if {$sum ne "NULL"} {
        set xnor [add_cell $inst xnor XNOR2x2 $vt]
        connect $xnor A $a
        connect $xnor B $b
        connect $xnor Y $sum
      }
      odb::dbInst_destroy $inst
    }
    FAx1 {
      # CON is the inverted majority and SN the inverted three-input sum
      lassign [list [pin_net $inst A] [pin_net $inst B] [pin_net $inst CI] \
                 [pin_net $inst CON] [pin_net $inst SN]] a b ci carry sum
      if {$carry ne "NULL"} {
        set majority [add_cell $inst majority MAJx2 $vt]
        set inner    [add_net $inst majority]
        connect $majority A $a
        connect $majority B $b
        connect $majority C $ci
        connect $majority Y $inner
        set inverter [add_cell $inst inverter INVx1 $vt]
        connect $inverter A $inner
        connect $inverter Y $carry
      }
      if {$sum ne "NULL"} {
        set xor  [add_cell $inst xor XOR2x2 $vt]
        set half [add_net $inst half_sum]
        connect $xor A $a
        connect $xor B $b
        connect $xor Y $half
        set xnor [add_cell $inst xnor XNOR2x2 $vt]
        connect $xnor A $half
        connect $xnor B $ci
        connect $xnor Y $sum
      }
      odb::dbInst_destroy $inst
    }
  }
}

set banned_left [count_banned]
if {[dict size $banned_left]} {
  error "eco: banned instances remain after replacement: $banned_left"
}

# A swapped cell keeps its pins, so its nets keep their extracted networks.
# The nets that a gate network rewired have none until the repair touches
# them.
set legal_replacement [legalise $before]
dict set figures replaced [scene_figures]

# The paths that the replacement slowed take SLVT here, on the extraction,
# with margin for the routing that follows. The Vt step after routing takes
# up what is still short.
lassign [setup_by_slvt 20.0 3.0] early_logic early_flops

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# -----------------------------------------------------------------------------
# Repair at both corners in both modes
# -----------------------------------------------------------------------------

# The resizer builds the tree of a net that it changes from the global
# route, and stops (RSZ-0074) where that route misses a pin, as on small nets
# whose pins share a routing cell. The repair therefore estimates the nets
# that it changes from their placement, with the updated wire values, and
# keeps the extraction of every other net. repair_timing chooses the routed
# source by itself on a routed database, so its test for one answers no
# while the repair runs.
est::set_parasitics_src placement
rename design_is_routed eco_design_is_routed
proc design_is_routed {} {
  return 0
}

# Margins stay at zero and buffering is capped, so that the repair spends
# little of the change budget. Setup is repaired after routing, in the Vt
# step. In a trial on the R14 database the setup repair here read the worst
# path (SHA-256 round) at -29 ps on its estimates against -4.8 ps on the
# extraction, and ended at -62 ps.
repair_design -slew_margin 0 -cap_margin 0
repair_timing -hold -hold_margin 5 -max_buffer_percent 1

rename design_is_routed {}
rename eco_design_is_routed design_is_routed
dict set figures repaired [scene_figures]

# -----------------------------------------------------------------------------
# Placement of the repair's cells
# -----------------------------------------------------------------------------

set legal_repair [legalise $placed]

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------

# A net is touched when its pins differ from the closed database's or one of
# its cells is new, resized or moved. Its wires are destroyed, and the
# incremental global route and the detailed router wire it again.
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [$master getName] {*}[$inst getLocation]]} {
    dict set changed_cells $name 1
  }
}

set touched {}
foreach net [$block getNets] {
  if {[catch {
    if {![$net isSpecial]} {
      set pins {}
      set moved 0
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        lappend pins $name/[[$iterm getMTerm] getName]
        if {[dict exists $changed_cells $name]} {
          set moved 1
        }
      }
      set name [$net getName]
      if {$moved || ![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]} {
        lappend touched $net
      }
    }
  } message]} {
    error "eco: pins of net [$net getName] not compared: $message"
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets rewired"

# The detailed router routes every net that has guides, and the end of the
# incremental global route leaves guides on every net, so wires kept beside
# them were routed over a second time. Every signal wire is destroyed and the
# block is routed again from the guides, the touched nets' guides being new.
# Routing only the touched nets and their neighbours, with the other nets'
# guides cleared, stopped on a pin without access three times in the
# closure flow (R13). Pin access is left to the router, since a pin_access
# run ahead of the end of the global route made it drop the wires of every
# net.
global_route -end_incremental -congestion_report_file $eco_reports/eco_congestion.rpt

set filler_cells {}
foreach tag $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $filler_cells
check_placement -verbose
global_connect

# The router's lock is taken by make around this whole session
set reports $eco_reports
if {$eco_route eq "yes"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_changed_nets eco
} else {
  puts "eco: detailed routing skipped (ECO_ROUTE=$eco_route), [llength $touched] nets left unrouted"
}

# -----------------------------------------------------------------------------
# Database, DEF, netlist and SDC
# -----------------------------------------------------------------------------

set_mode func
write_def     $eco_name.def
write_verilog $eco_name.v
write_sdc -no_timestamp $eco_name.sdc
write_db      $eco_database

# -----------------------------------------------------------------------------
# Changes against the closed database
# -----------------------------------------------------------------------------

# A banned instance's own cell, and the cells named after it, are its
# replacement. Every other difference is counted once, by its first kind.
set replacements [dict create]
foreach {name state} $before {
  if {[lindex $state 0] in $banned} {
    dict set replacements $name 1
  }
}
set changes [dict create added 0 removed 0 resized 0 moved 0]
set present [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {[dict exists $replacements $name]} {
    continue
  }
  if {[regexp {^(.*)_replace_[a-z_]+$} $name -> origin] && [dict exists $replacements $origin]} {
    continue
  }
  if {![dict exists $before $name]} {
    dict incr changes added
  } elseif {[lindex [dict get $before $name] 0] ne [$master getName]} {
    dict incr changes resized
  } elseif {[lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    dict incr changes moved
  }
}
foreach name [dict keys $before] {
  if {![dict exists $present $name] && ![dict exists $replacements $name]} {
    dict incr changes removed
  }
}
set changed [tcl::mathop::+ {*}[dict values $changes]]
set budget  [expr {int(0.05 * $cells_closed)}]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $eco_reports/eco_repair.txt w]
puts $report "closed database  $stage_input"
puts $report "ECO database     $eco_database"
puts $report "detailed routing $eco_route"
puts $report ""
write_heading $report
foreach {state label} {extracted "closed" replaced "replaced" repaired "repaired"} {
  write_figures $report $label [dict get $figures $state]
}
puts $report "(ps; closed extracted with the updated rules; replaced and repaired on that extraction,"
puts $report "with estimates for the nets that the repair changed)"
puts $report ""
puts $report [format "%-26s %8s %8s" "banned cell" before after]
set banned_after [count_banned]
foreach name $banned {
  set count [expr {[dict exists $banned_found $name] ? [dict get $banned_found $name] : 0}]
  set left  [expr {[dict exists $banned_after $name] ? [dict get $banned_after $name] : 0}]
  puts $report [format "%-26s %8d %8d" $name $count $left]
}
puts $report [format "%-26s %8d %8d" total [tcl::mathop::+ 0 {*}[dict values $banned_found]] \
  [tcl::mathop::+ 0 {*}[dict values $banned_after]]]
puts $report ""
puts $report "standard cells changed beyond replacement"
dict for {kind count} $changes {
  puts $report [format "  %-8s %8d" $kind $count]
}
puts $report [format "  %-8s %8d  (%.2f%% of %d, budget %d)" total $changed \
  [expr {100.0 * $changed / max($cells_closed, 1)}] $cells_closed $budget]
puts $report "nets rewired     [llength $touched]"
puts $report "SLVT before the repair: $early_logic logic cells, $early_flops flops"
foreach {label locked} [list replacement $legal_replacement repair $legal_repair] {
  puts $report [format "legalisation     %-12s %s" $label [expr {$locked ? "other cells locked" : "every cell free"}]]
}
close $report

set state [open $eco_reports/eco_repair.tcl w]
puts $state [list set closed_database $stage_input]
puts $state [list set routed $eco_route]
puts $state [list set repair_figures [dict replace $figures closed [dict get $figures extracted]]]
close $state

set report [open $eco_reports/eco_repair.txt]
puts [read $report]
close $report

if {[dict size $banned_after] || $changed > $budget} {
  error "eco: banned instances left or change budget exceeded, see $eco_reports/eco_repair.txt"
}
