# =============================================================================
# vt_swap.tcl : SLVT on the paths short of a setup margin
# =============================================================================

# Every logic cell on a path whose slow-corner setup slack is below the
# margin takes its SLVT twin, worst path first, until no such path is left
# or SLVT reaches its share of the cells. Flops, clock gates and clock tree
# cells keep their Vt. ASAP7's Vt flavours share footprint and pins, so a
# swap moves no cell and no wire.
proc swap_to_slvt {margin share_limit} {
  set block [ord::get_db_block]
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set name [$master getName]
    if {[string match FILLER* $name] || [string match TAP* $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set limit [expr {int($share_limit * $cells)}]

  set swapped 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
                 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    if {![llength $paths]} {
      break
    }
    set changed 0
    foreach path_end $paths {
      foreach point [get_property $path_end points] {
        set pin  [get_property $point pin]
        set inst [get_cells -of_objects $pin]
        if {$inst eq ""} {
          continue
        }
        set cell [get_property $inst ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem vt]} {
          continue
        }
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $cell]} {
          continue
        }
        set output [[$block findInst [get_full_name $inst]] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          continue
        }
        if {$slvt >= $limit} {
          break
        }
        replace_cell $inst [lindex [get_lib_cells */${stem}SL] 0]
        incr slvt
        incr swapped
        incr changed
      }
    }
    set worst [get_property [lindex $paths 0] slack]
    puts [format "vt_swap: pass %d, %d paths below %.1f ps (worst %.1f ps), %d cells to SLVT" \
            $pass [llength $paths] $margin $worst $changed]
    if {!$changed} {
      break
    }
  }
  puts [format "vt_swap: %d cells to SLVT, %d of %d cells SLVT (%.1f%%, limit %.1f%%)" \
          $swapped $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * $share_limit}]]
  return $swapped
}
