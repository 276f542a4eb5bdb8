# =============================================================================
# clock_depth.tcl : register clock latency by tree depth
# =============================================================================
#
# Run from the checkout with the flow's environment, on a final database
# and its extraction:
#   FLOW_OUT=build/flow STAGE_INPUT=build/flow/6_final.odb \
#     openroad -exit -no_init -threads 4 scripts/clock_depth.tcl
# Lists, for each branch of clk, the latency at the slow corner by the number
# of buffers between the branch head and the register, and the registers
# that sit at another depth than most of their branch, with the skew of the
# other registers. Used by R21.

source flow/read_corners.tcl

set ::clock_tree_built 1
read_sdc constraints/qid_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $flow_out/6_final.spef
}

# The first driver upstream of a pin that is not a buffer, and the buffers
# passed on the way
proc source_of {iterm} {
  set buffers {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $buffers]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port:[$net getName] $buffers]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return [list [$inst getName] $buffers]
    }
    lappend buffers [$inst getName]
    set iterm [$inst findITerm A]
  }
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Registers of clk with branch, depth and first buffer
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set rows {}
dict for {pin corners} [dict get $latencies clk] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [source_of $iterm] head chain
  lappend rows [list [sta::time_sta_ui [dict get $corners slow]] \
    [string map {".u_icg" ""} $head] [llength $chain] [lindex $chain 0] \
    [[$iterm getInst] getName]]
}
if {[llength $rows] == 0} {
  error "clock_depth: no register of clk found"
}

# Depths by branch
set off_depth {}
foreach head [lsort -unique [lmap row $rows {lindex $row 1}]] {
  set members [lsearch -all -inline -exact -index 1 $rows $head]
  set by_depth [dict create]
  foreach row $members {
    dict lappend by_depth [lindex $row 2] [lindex $row 0]
  }
  set usual [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {depth values} $by_depth {list $depth [llength $values]}]]] 0]
  puts "$head: [llength $members] registers"
  foreach depth [lsort -integer [dict keys $by_depth]] {
    lassign [stats [dict get $by_depth $depth]] count low mean high
    puts [format "  depth %2d  %5d  %7.1f %7.1f %7.1f ps" $depth $count $low $mean $high]
  }
  foreach row $members {
    if {[lindex $row 2] != $usual} {
      lappend off_depth $row
    }
  }
}

# Registers off their branch's usual depth, and the skew without them
puts "\nregisters off their branch's usual depth: [llength $off_depth]"
foreach row $off_depth {
  lassign $row latency head depth buffer name
  puts [format "  %7.1f ps  depth %2d  %-24s %s on %s" $latency $depth $head $name $buffer]
}
set all [lmap row $rows {lindex $row 0}]
set rest [lmap row $rows {expr {[lsearch -exact $off_depth $row] < 0 ? [lindex $row 0] : [continue]}}]
lassign [stats $all] count low mean high
puts [format "all registers    %6d  %7.1f %7.1f %7.1f  skew %5.1f ps" $count $low $mean $high [expr {$high - $low}]]
lassign [stats $rest] count low mean high
puts [format "without those    %6d  %7.1f %7.1f %7.1f  skew %5.1f ps" $count $low $mean $high [expr {$high - $low}]]
