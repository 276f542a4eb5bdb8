# =============================================================================
# views.tcl : one hand-off view of a routed database
# =============================================================================

source flow/settings.tcl
source flow/checks.tcl
source flow/read_shift_sdc.tcl
set_thread_count $threads

set view        $::env(VIEW)
set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode        [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set parasitics  [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extraction"}]
set views       $::env(VIEWS_OUT)
set reports     [file dirname $views]/reports/views
file mkdir $views $reports

if {$view ni {lef netlist spef liberty sdc sdc_check}} {
  error "views: unknown view $view"
}
if {$corner ni {slow fast}} {
  error "views: unknown corner $corner"
}
if {$mode ni {func shift}} {
  error "views: unknown mode $mode"
}

# -----------------------------------------------------------------------------
# Database and one corner's Liberty
# -----------------------------------------------------------------------------

# A timing view reads exactly one corner, since with both loaded the fast
# model took the slow clock-to-output. The fast files differ from the slow
# ones in the corner tag alone. The SRAMs have one typical view.
if {$view in {liberty sdc sdc_check}} {
  suppress_message STA 1212
  set corner_tag [dict get {slow SS fast FF} $corner]
  foreach lib [concat [string map [list _SS_ _${corner_tag}_] $lib_files] $macro_libs] {
    read_liberty $lib
  }
}

# The SDC check reads the hand-off netlist, as the chip does
if {$view eq "sdc_check"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $views/qid.v
  link_design $design
} else {
  read_db $::env(STAGE_INPUT)
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

if {$view eq "lef"} {
  set m7      [[[ord::get_db] getTech] findLayer M7]
  set half    [expr {[$m7 getWidth] / 2}]
  set spacing [$m7 getSpacing]
  set die     [$block getDieArea]

  # The reserved tracks are the ones the floorplan's M7 blockages cover,
  # every third from the first
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set reserved [lsort -integer -unique $reserved]
  set m7_x     [[$block findTrackGrid $m7] getGridX]
  set expected {}
  for {set k 0} {$k < [llength $m7_x]} {incr k 3} {
    lappend expected [lindex $m7_x $k]
  }
  if {$reserved ne $expected} {
    error "views: M7 blockages on [llength $reserved] tracks, expected every third of [llength $m7_x]"
  }

  # A bus wire on a reserved track needs its width and the spacing on both
  # sides. These corridors stay open and the rest of M7 is obstructed.
  set corridor_left  {}
  set corridor_right {}
  foreach x $reserved {
    lappend corridor_left  [expr {$x - $half - $spacing}]
    lappend corridor_right [expr {$x + $half + $spacing}]
  }
  set stripes {}
  set left [$die xMin]
  foreach low $corridor_left high $corridor_right {
    if {$low > $left} {
      lappend stripes [list $left $low]
    }
    set left $high
  }
  if {$left < [$die xMax]} {
    lappend stripes [list $left [$die xMax]]
  }

  # The abstract merges the blockages with the block's own M7 wiring into one
  # obstruction over the whole layer, which would close the reserved tracks
  # to the chip. Its M7 obstruction is replaced by the stripes.
  set lef_file $views/qid.lef
  write_abstract_lef $lef_file.raw
  set raw [open $lef_file.raw]
  set lines [split [read $raw] \n]
  close $raw
  set lef [open $lef_file.new w]
  set in_obs 0
  set layer ""
  foreach line $lines {
    if {[regexp {^  OBS\s*$} $line]} {
      set in_obs 1
      set layer ""
    } elseif {$in_obs && [regexp {^  END\s*$} $line]} {
      puts $lef "    LAYER M7 ;"
      foreach stripe $stripes {
        puts $lef [format "     RECT  %.10g %.10g %.10g %.10g ;" \
          [expr {double([lindex $stripe 0]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
          [expr {double([lindex $stripe 1]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
      }
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer eq "M7"} {
        continue
      }
    }
    if {$in_obs && $layer eq "M7"} {
      continue
    }
    puts $lef $line
  }
  close $lef
  file delete $lef_file.raw

  # Check the abstract as the chip reads it: no pin or obstruction on M7
  # may enter a corridor
  set lef [open $lef_file.new]
  set layer ""
  set shapes 0
  set blocked {}
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      continue
    }
    if {$layer ne "M7" || ![regexp {^\s*(RECT|POLYGON)\s+(.*?)\s*;} $line -> kind values]} {
      continue
    }
    if {$kind eq "POLYGON"} {
      error "views: polygon on M7 in the abstract"
    }
    lassign [lmap value $values {expr {round($value * $dbu)}}] x0 y0 x1 y1
    incr shapes
    set k [lsearch -sorted -integer -bisect $corridor_left [expr {$x1 - 1}]]
    while {$k >= 0 && [lindex $corridor_right $k] > $x0} {
      dict set blocked [expr {double([lindex $reserved $k]) / $dbu}] 1
      incr k -1
    }
  }
  close $lef
  if {[dict size $blocked]} {
    error "views: [dict size $blocked] reserved M7 tracks blocked in the abstract, first at x = [lrange [lsort -real [dict keys $blocked]] 0 4] um"
  }
  puts [format "views: %d of %d M7 tracks reserved from x = %.3f um, all open in the abstract (%d M7 shapes)" \
    [llength $reserved] [llength $m7_x] [expr {double([lindex $reserved 0]) / $dbu}] $shapes]
  file rename -force $lef_file.new $lef_file
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# qid.v matches the SPEF for timing and simulation at the chip level, so it
# leaves out the cells without a signal pin (taps, fillers, decaps), which
# have no Liberty view. qid_pg.v keeps them with the supply pins for the
# chip's LVS.
if {$view eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/qid.v
  write_verilog -include_pwr_gnd $views/qid_pg.v
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit ships one process corner of extraction rules, so both corners get
# the same wiring. Each is written under its own corner's name for the chip.
# Extraction of a database without detailed routes writes nothing and
# reports only a note, so the file is checked.
if {$view eq "spef"} {
  set rules $::env(EXTRACTION_RULES)
  if {![file readable $rules]} {
    error "views: no extraction rules at $rules"
  }
  set spef_file $views/qid_$corner.spef
  file delete $spef_file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef_file
  if {![file exists $spef_file]} {
    error "views: no parasitics extracted, the database has no detailed routes"
  }
  puts "views: $spef_file from $::env(STAGE_INPUT) with $rules"
}

# -----------------------------------------------------------------------------
# Timing model and constraints
# -----------------------------------------------------------------------------

# The SPEF is read ahead of the SDC, which picks its port reference pins
# from the clock arrivals. Wire estimates stand in before detailed routing.
if {$view in {liberty sdc}} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$parasitics eq "extraction"} {
    read_spef $views/qid_$corner.spef
  } else {
    estimate_parasitics -$parasitics
  }
  set ::clock_tree_built 1
}

# write_timing_model adds the clock port's driving cell to every arc, so
# the model is written from a copy of the SDC without set_driving_cell
if {$view eq "liberty"} {
  set model_sdc $reports/qid_func_model_$corner.sdc
  set source [open constraints/qid_func.sdc]
  set copy   [open $model_sdc w]
  set command ""
  foreach line [split [string trimright [read $source] \n] \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {![regexp {^\s*set_driving_cell\M} $command]} {
      puts -nonewline $copy $command
    }
    set command ""
  }
  close $source
  close $copy

  read_sdc_strict $model_sdc
  write_timing_model -library_name qid_$corner -cell_name qid $views/qid_$corner.lib
}

# The func SDC keeps the name qid.sdc that the chip already takes
if {$view eq "sdc"} {
  if {$mode eq "shift"} {
    read_shift_sdc constraints/qid_shift.sdc
  } else {
    read_sdc_strict constraints/qid_$mode.sdc
  }
  write_sdc -no_timestamp -digits 3 $views/[dict get {func qid.sdc shift qid_shift.sdc} $mode]
}

# -----------------------------------------------------------------------------
# Written constraints, read back alone
# -----------------------------------------------------------------------------

# The project's SDC sources the sign-off tool's arrival helper, whose procs
# choose the port reference pins. The written file must hold their results
# as plain values, so that it reads without the helper or this repository.
# Names in braces are literal, so only the text outside them can call a
# command or read a variable.
if {$view eq "sdc_check"} {
  set check_sdc $::env(CHECK_SDC)
  set handle [open $check_sdc]
  set text [read $handle]
  close $handle

  set problems {}
  if {[regexp -line {^\s*source\M.*$} $text line]} {
    lappend problems "source command ([string trim $line])"
  }
  foreach path [list /opt/signoff [pwd] [file normalize $flow_out]] {
    if {[string first $path $text] >= 0} {
      lappend problems "path $path"
    }
  }
  set folders [join [glob -nocomplain -type d -directory [pwd] -tails *] |]
  set pattern [format {(?:^|[\s\{"\[])((?:%s)/\S*)} $folders]
  if {[regexp $pattern $text -> path]} {
    lappend problems "project path $path"
  }
  regsub -all {\{[^{}]*\}} $text {{}} bare
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
               all_inputs all_outputs all_clocks all_registers list}
  foreach {match command} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
    if {$command ni $queries} {
      lappend problems "command $command"
    }
  }
  if {[regexp {\$[\w:]+} $bare variable]} {
    lappend problems "variable $variable"
  }
  if {[llength $problems]} {
    error "views: $check_sdc: [join [lsort -unique $problems] {, }]"
  }

  # Logs apart from those of the writing session
  set reports $reports/readback
  file mkdir $reports
  set reader [expr {[file tail $check_sdc] eq "qid_shift.sdc" ? "read_shift_sdc" : "read_sdc_strict"}]
  if {[catch {$reader $check_sdc} message]} {
    error "views: $check_sdc does not read back alone: $message"
  }
  puts "views: $check_sdc holds plain values and reads back alone without an unexpected warning"
}
