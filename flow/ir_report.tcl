# =============================================================================
# ir_report.tcl : static drop of both rails over the bump model
# =============================================================================

# No Liberty is read: with timing loaded the solver's answer on the first
# routed database went to negative node voltages, without it the same
# database read as the sign-off's drop within 10%.
source flow/settings.tcl
set_thread_count $threads
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# The solver reads each layer's resistance a square and each cut's
# resistance from the technology. The kit's RC table gives them per micron
# of minimum-width wire (kilohms), and M8 and M9 get its extraction rules'
# values, which the table leaves out.
set table [open $platform/setRC.tcl]
set layer_kohm [dict create M8 8.4e-3 M9 8.9e-3]
foreach line [split [read $table] "\n"] {
  if {[regexp {^set_layer_rc -(?:layer|via) (\S+) -resistance (\S+)} $line -> layer kohm]} {
    dict set layer_kohm $layer $kohm
  }
}
close $table
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $layer_kohm $layer]} {
    error "ir_report: no resistance for $layer in $platform/setRC.tcl"
  }
}
foreach {layer kohm} $layer_kohm {
  set object [$tech findLayer $layer]
  if {[$object getType] eq "ROUTING"} {
    $object setResistance [expr {1000.0 * $kohm * [$object getWidth] / $dbu}]
  } else {
    $object setResistance [expr {1000.0 * $kohm}]
  }
}

# Layers taken as ideal, to find where the drop accrues
set ideal [expr {[info exists ::env(IDEAL_LAYERS)] ? $::env(IDEAL_LAYERS) : ""}]
foreach layer $ideal {
  [$tech findLayer $layer] setResistance 1e-6
}

# -----------------------------------------------------------------------------
# Power per instance
# -----------------------------------------------------------------------------

# The sign-off power check of R12 (workload test=workload,seed=1, TT) gave
# 133.8 mW to the macros and 49.6 mW to the cells. Each macro type keeps
# the figure its instances drew there, and the cells share theirs by area,
# since the drop depends on where the current enters far more than on
# which cell draws it.
set cell_mw  49.6
set macro_mw [dict create fakeram_256x128 8.0 fakeram7_256x128 8.0 fakeram7_64x256 6.0 fakeram7_64x28 4.0]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match FILL* [$master getName]] && ![string match TAP* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set total_mw 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set mw [dict get $macro_mw $name]
  } elseif {[string match FILL* $name] || [string match TAP* $name]} {
    continue
  } else {
    set mw [expr {$cell_mw * [$master getWidth] * [$master getHeight] / $cell_area}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
  set total_mw [expr {$total_mw + $mw}]
}
puts [format "ir_report: %.1f mW assigned" $total_mw]

# -----------------------------------------------------------------------------
# Bump model
# -----------------------------------------------------------------------------

# The block pins of each rail are replaced by the bump feed points, each a
# 1.6 um square on an M9 strap of its rail
set points [dict create VDD {} VSS {}]
set file [open [expr {[info exists ::env(IR_BUMPS)] ? $::env(IR_BUMPS) : "flow/bumps.csv"}]]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(VDD|VSS),([0-9.]+),([0-9.]+)$} $line -> rail x y]} {
    dict lappend points $rail [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
close $file

set m9   [$tech findLayer M9]
set half [expr {round(0.8 * $dbu)}]
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? 0.7 : 0.0}]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # The solver feeds a net over its block pins, so each pin shape is kept
  # as a plain strap and the pins are replaced
  set bterm [lindex [$net getBTerms] 0]
  set kept  [odb::dbSWire_create $net ROUTED]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $kept [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  foreach point [dict get $points $rail] {
    lassign $point x y
    set on_strap 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x - $half >= $x0 && $x + $half <= $x1 && $y >= $y0 && $y <= $y1} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      error "ir_report: $rail feed point ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is on no M9 strap of its rail"
    }
    odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "ir_report: $rail fed at [llength [dict get $points $rail]] points"
}

# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------

set label [expr {[info exists ::env(IR_LABEL)] ? $::env(IR_LABEL) : "ir"}]
set summary [open $reports/${label}_drop.txt w]
puts $summary "Static drop over the bump model (flow/bumps.csv), ideal layers: [expr {$ideal eq "" ? "none" : $ideal}]"
puts $summary [format "%.1f mW in all: cells by area, macros by type" $total_mw]
puts $summary ""
puts $summary [format "%-4s %9s %9s %9s  %s" rail "mean mV" "worst mV" "worst %" "worst at (um)"]

set rails [expr {[info exists ::env(IR_NETS)] ? $::env(IR_NETS) : "VDD VSS"}]
foreach rail $rails {
  analyze_power_grid -net $rail -voltage_file $reports/${label}_$rail.csv

  # Drop at every instance pin, and a map in 50 um squares
  set file [open $reports/${label}_$rail.csv]
  gets $file
  set count 0
  set sum 0.0
  set worst -1.0
  set where ""
  set map [dict create]
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {1000.0 * ($rail eq "VDD" ? 0.7 - $volts : $volts)}]
    incr count
    set sum [expr {$sum + $drop}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
    set key [list [expr {int($y / 50)}] [expr {int($x / 50)}]]
    if {![dict exists $map $key] || [dict get $map $key] < $drop} {
      dict set map $key $drop
    }
  }
  close $file
  if {!$count} {
    error "ir_report: no nodes in the $rail voltage file"
  }
  puts $summary [format "%-4s %9.2f %9.2f %9.2f  %s" $rail [expr {$sum / $count}] $worst [expr {$worst / 7.0}] $where]
  dict set maps $rail $map
}

foreach rail $rails {
  puts $summary ""
  puts $summary "$rail worst drop (mV) in 50 um squares, north at the top"
  set map [dict get $maps $rail]
  for {set row 4} {$row >= 0} {incr row -1} {
    set line [format "%5d um " [expr {$row * 50}]]
    for {set column 0} {$column <= 7} {incr column} {
      if {[dict exists $map [list $row $column]]} {
        append line [format "%7.1f" [dict get $map [list $row $column]]]
      }
    }
    puts $summary $line
  }
}
close $summary
puts [exec cat $reports/${label}_drop.txt]
