# =============================================================================
# cts_taps.tcl : SRAM clock taps and repair at both corners
# =============================================================================

source flow/read_corners.tcl
source flow/checks.tcl
source flow/corner_reports.tcl

# The tree stands, so the SDC is read with the flag that makes its port
# delays refer to the mean register arrival at each corner
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict constraints/qid_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set_placement_padding -global -left 1 -right 1

# -----------------------------------------------------------------------------
# SRAM clock taps
# -----------------------------------------------------------------------------

# Each SRAM gets its own BUFx4 beside its clock pin, fed from the net of the
# free clk tree whose arrival puts the pin about 30 ps ahead of the mean
# register arrival at the slow corner. The early clock covers most of the
# 50 ps input hold of the macros with the flops' clock-to-output, and the
# 240 ps read path gains the same time.
set sram_lead   30.0
set tap_buffer  BUFx4_ASAP7_75t_L
set wire_res    [expr {0.0193005 * 1.3}]
set wire_cap    0.171593

proc arrival_at {pin_name} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk slow]]
}

# Nets of the free clk tree, each with its driver's place and arrival
proc free_tree_nets {block} {
  set found {}
  set queue [list [$block findNet clk]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
      set inst [$driver getInst]
      lassign [$inst getLocation] x y
      lappend found [list [$net getName] [arrival_at [$inst getName]/[[$driver getMTerm] getName]] $x $y]
    }
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [string match BUF* [$master getName]]} {
        set next [[[$load getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# Best feeding net for a tap at (x, y) and the arrival it is expected to give
proc pick_feed {nets x y target buffer_delay} {
  global dbu wire_res wire_cap
  set best {}
  foreach entry $nets {
    lassign $entry name arrival nx ny
    set length [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
    set wire   [expr {0.5 * $wire_res * $wire_cap * $length * $length}]
    set expect [expr {$arrival + $wire + $buffer_delay}]
    set cost   [expr {abs($expect - $target) + 0.05 * $length}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $name $expect]
    }
  }
  return [lrange $best 1 2]
}

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------

# The tree builder balances the gated branches by level only, and its delay
# buffers left them from 40 ps early to 70 ps late at the slow corner. Each
# clock gate on the free tree is moved to the net of that tree whose arrival
# brings the mean of its registers to the mean of the free ones. A nested
# gate moves with the one above it.

# The first driver upstream of a pin that is not a buffer
proc head_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
}

# Mean slow-corner latency of the registers of each branch, by its top gate
proc branch_means {} {
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set head [head_of [sta::sta_to_db_pin $pin]]
    while {$head ne "port" && $head ne ""} {
      set above [head_of [$head findITerm CLK]]
      if {$above eq "port"} {
        break
      }
      set head $above
    }
    set key [expr {$head eq "port" ? "free" : [$head getName]}]
    dict lappend sums $key [sta::time_sta_ui [dict get $corners slow]]
  }
  set means [dict create]
  dict for {key values} $sums {
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  return $means
}

sta::worst_slack_cmd max
set tree_nets [free_tree_nets $block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [head_of [$inst findITerm CLK]] eq "port"} {
    lassign [$inst getLocation] gx gy
    lappend gates [list $inst $gx $gy 0.0]
  }
}

# Feeds are discrete and their wires differ, so a pick can miss. Every gate
# keeps the best feed that it was measured on, and takes it in the end.
set best [dict create]
for {set pass 1} {$pass <= 4} {incr pass} {
  set means [branch_means]
  set free  [dict get $means free]
  set report {}
  set tried {}
  foreach gate $gates {
    lassign $gate inst gx gy correction
    set name [$inst getName]
    set clock_pin [$inst findITerm CLK]
    set offset [expr {[dict get $means $name] - $free}]
    lappend report "$name [format %+.1f $offset]"
    if {![dict exists $best $name] || abs($offset) < [lindex [dict get $best $name] 0]} {
      dict set best $name [list [expr {abs($offset)}] [[$clock_pin getNet] getName]]
    }
    if {$pass == 4} {
      set feed [lindex [dict get $best $name] 1]
      set expect 0.0
    } else {
      set desired [expr {[arrival_at $name/CLK] - $offset}]
      lassign [pick_feed $tree_nets $gx $gy $desired $correction] feed expect
    }
    if {abs($offset) > 8.0 && [[$clock_pin getNet] getName] ne $feed} {
      $clock_pin disconnect
      $clock_pin connect [$block findNet $feed]
    }
    lappend tried [list $inst $gx $gy $correction $expect]
  }
  puts "cts: gated branches against the free ones, pass $pass: $report"
  estimate_parasitics -placement

  set gates {}
  foreach gate $tried {
    lassign $gate inst gx gy correction expect
    lappend gates [list $inst $gx $gy [expr {$correction + [arrival_at [$inst getName]/CLK] - $expect}]]
  }
}

# Delay buffers left without a load
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK" && [llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}
puts "cts: $removed clock buffers without a load removed"
set means [branch_means]
puts "cts: branch means after balancing: $means"
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock taps (placement)
# -----------------------------------------------------------------------------

set register_mean [mean_clock_arrival clk slow]
set target        [expr {$register_mean - $sram_lead}]
set tree_nets     [free_tree_nets $block]
puts [format "cts: mean register arrival %.1f ps, SRAM target %.1f ps, %d candidate nets" \
  $register_mean $target [llength $tree_nets]]

# Tap buffers 3 um off the pin edge, outside the 2 um halo
set master [[ord::get_db] findMaster $tap_buffer]
set taps {}
set index 0
foreach inst $srams {
  set pin  [$inst findITerm clk]
  set box  [$pin getBBox]
  set mbox [$inst getBBox]
  set px   [expr {([$box xMin] + [$box xMax]) / 2}]
  set py   [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$px - [$mbox xMin] < [$mbox xMax] - $px} {
    set bx [expr {[$mbox xMin] - 3 * $dbu - [$master getWidth]}]
  } else {
    set bx [expr {[$mbox xMax] + 3 * $dbu}]
  }
  set by [expr {min(max($py - [$master getHeight] / 2, [[$block getCoreArea] yMin]), \
                    [[$block getCoreArea] yMax] - [$master getHeight])}]

  set buffer [odb::dbInst_create $block $master sram_clock_tap_$index]
  set net    [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend taps [list $inst $buffer $bx $by 20.0]
  incr index
}
global_connect

# Three picks. Each corrects a tap's own estimate of buffer and wire delay by
# the error that the one before left, and every tap keeps the best feed that
# it was measured on.
set best [dict create]
for {set pass 1} {$pass <= 4} {incr pass} {
  set picked {}
  foreach tap $taps {
    lassign $tap inst buffer bx by delay
    if {$pass == 4} {
      set feed [lindex [dict get $best [$inst getName]] 1]
      set expect 0.0
    } else {
      lassign [pick_feed $tree_nets $bx $by $target $delay] feed expect
    }
    set input [$buffer findITerm A]
    if {[$input getNet] eq "NULL" || [[$input getNet] getName] ne $feed} {
      $input disconnect
      $input connect [$block findNet $feed]
    }
    lappend picked [list $inst $buffer $bx $by $delay $expect]
  }
  detailed_placement
  estimate_parasitics -placement

  set taps {}
  set misses {}
  foreach tap $picked {
    lassign $tap inst buffer bx by delay expect
    set actual [arrival_at [$inst getName]/clk]
    set miss [expr {abs($actual - $target)}]
    lappend misses [format %.1f $miss]
    if {![dict exists $best [$inst getName]] || $miss < [lindex [dict get $best [$inst getName]] 0]} {
      dict set best [$inst getName] [list $miss [[[$buffer findITerm A] getNet] getName]]
    }
    lappend taps [list $inst $buffer $bx $by [expr {$delay + $actual - $expect}]]
  }
  puts "cts: SRAM taps, pass $pass, misses $misses"
}

foreach tap $taps {
  lassign $tap inst buffer
  puts [format "cts: %-44s feed %-36s arrival %6.1f ps" [$inst getName] \
    [[[$buffer findITerm A] getNet] getName] [arrival_at [$inst getName]/clk]]
}

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------

write_corner_timing cts_before_repair

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect

write_db $stage_output
