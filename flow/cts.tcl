# =============================================================================
# cts.tcl : clock trees for clk and pclk without the SRAMs
# =============================================================================

source flow/read_corners.tcl
source flow/checks.tcl
read_sdc_strict constraints/qid_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder would put the 18 SRAMs on a macro tree of their own, far
# from the register arrivals. Their pins are taken off and hung on the
# register tree once it stands (cts_taps.tcl). Every SRAM is on clk.
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
      error "cts: [$inst getName] is clocked from [[$pin getNet] getName], not clk"
    }
    $pin disconnect
    incr srams
  }
}
puts "cts: $srams SRAM clock pins taken off the tree"

# -----------------------------------------------------------------------------
# Clock gates beside their registers
# -----------------------------------------------------------------------------

# Placement puts each gate near its enable logic, up to 135 um from the
# centre of its registers. The branch below a gate is built from the gate's
# place, so each gate is moved to the centroid of its loads first.
set_placement_padding -global -left 1 -right 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set loads 0
  set sum_x 0.0
  set sum_y 0.0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set box [[$load getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr loads
    }
  }
  if {!$loads} {
    error "cts: clock gate [$inst getName] drives no load"
  }
  lassign [$inst getLocation] old_x old_y
  set x [expr {int($sum_x / $loads - [$master getWidth] / 2.0)}]
  set y [expr {int($sum_y / $loads - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  puts [format "cts: %-48s moved %6.1f um to the centre of %d loads" [$inst getName] \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}] $loads]
}
detailed_placement

# -----------------------------------------------------------------------------
# Trees for clk and pclk
# -----------------------------------------------------------------------------

# LVT buffers, as most of the logic. BUFx12 drives the trunks and the leaf
# clusters take the smallest buffer that meets their load. The gated branches
# (eleven clock gates, one of them behind another) are brought to the free
# one afterwards (cts_taps.tcl), since this builder no longer balances them by
# level (CTS-0132). The tree's wires keep default rules, since repair after
# the tree can stop on nets that carry one (ODB-0445).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf              BUFx12_ASAP7_75t_L \
  -buf_list              $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr             none

# -----------------------------------------------------------------------------
# Registers above the leaves
# -----------------------------------------------------------------------------

# The builder hangs an odd register on a buffer one level above the leaves
# of its branch, 20 to 35 ps ahead of the rest of the branch (R21). With
# CTS_LEAF_MOVE=yes each such register is moved to the nearest leaf net of
# its branch. It is off by default, since no routed database has been built
# with it and nothing after the move checks the load, slew or hold of the
# nets it changes.
if {[info exists ::env(CTS_LEAF_MOVE)] && $::env(CTS_LEAF_MOVE) eq "yes"} {
  proc tree_path {iterm} {
    set buffers {}
    while {1} {
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return [list port:[$net getName] $buffers]
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        return [list [$inst getName] $buffers]
      }
      lappend buffers $inst
      set iterm [$inst findITerm A]
    }
  }

  set branches [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master]} {
      continue
    }
    set pin [$inst findITerm CLK]
    lassign [tree_path $pin] head buffers
    dict lappend branches $head [list $pin [llength $buffers] [lindex $buffers 0]]
  }

  set moved 0
  dict for {head sinks} $branches {
    set counts [dict create]
    foreach sink $sinks {
      dict incr counts [lindex $sink 1]
    }
    set leaf_depth [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    set leaves [dict create]
    foreach sink $sinks {
      lassign $sink pin depth driver
      if {$depth == $leaf_depth} {
        dict set leaves [[$pin getNet] getName] $driver
      }
    }
    foreach sink $sinks {
      lassign $sink pin depth driver
      if {$depth == $leaf_depth} {
        continue
      }
      lassign [[$pin getInst] getLocation] x y
      set best ""
      set best_distance 0
      dict for {net_name buffer} $leaves {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net_name
          set best_distance $distance
        }
      }
      set old [[$pin getNet] getName]
      $pin disconnect
      $pin connect [$block findNet $best]
      incr moved
      puts [format "cts: %s moved from %s (depth %d) to %s (depth %d), %.1f um from its driver" \
        [[$pin getInst] getName] $old $depth $best $leaf_depth [expr {$best_distance / double($dbu)}]]
    }
  }
  puts "cts: $moved registers moved to a leaf of their branch"
}

detailed_placement
global_connect

write_db $stage_output
