# =============================================================================
# route_access.tcl : access points that the detailed router must not use
# =============================================================================
#
# The router's pin access offers, on pin C of A2O1A1Ixp33 (every threshold
# voltage, one drawing), a via at the pin's lower end (cell x 0.243 um,
# y 0.081 um). Its M1 enclosure then ends 15 nm above and 10 nm beside the
# stub of the cell's own output Y, a corner spacing miss, which the router
# patches after its last check by running the M1 down past the corner, into
# a side spacing miss with Y and the cell's obstruction that it never
# reports. Of the 2,498 such cells of the R18 routing, 2,495 took the via
# in the pin's middle; the three that took the end are the six M1 markers
# of R19, and R13's two markers were one of them. A cut blockage on V1 over
# that access point keeps the router off it during detailed routing, and is
# removed before the database is written, so no blockage reaches the
# hand-off. Each entry: cell name pattern, then the blocked box in cell
# coordinates (nm, unflipped).
set ::route_access_blocks {
  {A2O1A1Ixp33_ASAP7_75t_* {234 75 252 85}}
}

# Cut blockages over the listed access points of every matching instance;
# returns the blockages made
proc block_bad_access {} {
  set block [ord::get_db_block]
  set v1 [[ord::get_db_tech] findLayer V1]
  set made {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach entry $::route_access_blocks {
      lassign $entry pattern box
      if {![string match $pattern $master]} {
        continue
      }
      set bbox [$inst getBBox]
      set x0 [$bbox xMin]
      set y0 [$bbox yMin]
      set w  [$bbox getDX]
      set h  [$bbox getDY]
      lassign $box a b c d
      switch [$inst getOrient] {
        R0   { set r [list [expr {$x0 + $a}] [expr {$y0 + $b}] [expr {$x0 + $c}] [expr {$y0 + $d}]] }
        MX   { set r [list [expr {$x0 + $a}] [expr {$y0 + $h - $d}] [expr {$x0 + $c}] [expr {$y0 + $h - $b}]] }
        MY   { set r [list [expr {$x0 + $w - $c}] [expr {$y0 + $b}] [expr {$x0 + $w - $a}] [expr {$y0 + $d}]] }
        R180 { set r [list [expr {$x0 + $w - $c}] [expr {$y0 + $h - $d}] [expr {$x0 + $w - $a}] [expr {$y0 + $h - $b}]] }
        default { error "block_bad_access: [$inst getName] has orientation [$inst getOrient]" }
      }
      lassign $r x1 y1 x2 y2
      lappend made [odb::dbObstruction_create $block $v1 $x1 $y1 $x2 $y2]
    }
  }
  puts "block_bad_access: [llength $made] cut blockages on V1"
  return $made
}

# Removes the blockages that block_bad_access made
proc unblock_bad_access {made} {
  foreach obstruction $made {
    odb::dbObstruction_destroy $obstruction
  }
  puts "unblock_bad_access: [llength $made] cut blockages removed"
}
