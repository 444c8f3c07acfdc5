# Global routing capacity

# Find the bank gaps, from the macros' edges, with their mouths into the channels
# Each gap widens by its mouth too, which over the macros changes nothing, and gaps of the two
# back-to-back rows join across the halo between them.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set mouth [expr {round($::env(ROUTE_GAP_MOUTH) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set gaps {}
foreach left $macro_boxes {
  set right "NULL"
  foreach box $macro_boxes {
    if {[$box yMin] == [$left yMin] && [$box xMin] > [$left xMax] &&
        ($right eq "NULL" || [$box xMin] < [$right xMin])} {
      set right $box
    }
  }
  if {$right ne "NULL"} {
    lappend gaps [list [expr {[$left xMax] - $mouth}] [expr {[$left yMin] - $mouth}] \
      [expr {[$right xMin] + $mouth}] [expr {[$left yMax] + $mouth}]]
  }
}
set joined {}
foreach gap [lsort -integer -index 1 $gaps] {
  set index [lsearch -exact -index 0 $joined [lindex $gap 0]]
  set last [expr {$index < 0 ? {} : [lindex $joined $index]}]
  if {$index >= 0 && [lindex $gap 1] <= [lindex $last 3] + 2 * $halo} {
    lset joined $index 3 [expr {max([lindex $last 3], [lindex $gap 3])}]
  } else {
    set joined [linsert $joined 0 $gap]
  }
}
set gaps $joined

# Cut Metal2 and Metal3 where rows are, since they carry the cells' own pin access, and keep them
# whole in the gaps and their mouths, which every route across a macro row below Metal5 passes
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_GAP)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_GAP)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
set row_cuts {}
foreach layer {Metal2 Metal3} {
  set target $::env(ROUTE_ADJUST_[string toupper $layer])
  lappend row_cuts $layer [expr {1.0 - (1.0 - $target) / (1.0 - $::env(ROUTE_ADJUST_GAP))}]
}
set die [$block getDieArea]
set edges [list [$die yMin] [$die yMax]]
foreach gap $gaps {
  lappend edges [expr {max([lindex $gap 1], [$die yMin])}] [expr {min([lindex $gap 3], [$die yMax])}]
}
set edges [lsort -integer -unique $edges]
proc cut_row_capacity {x0 y0 x1 y1} {
  set region [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($::dbu)}}]
  foreach {layer cut} $::row_cuts {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $cut
  }
}
for {set band 0} {$band < [llength $edges] - 1} {incr band} {
  set bottom [lindex $edges $band]
  set top [lindex $edges [expr {$band + 1}]]
  set x [$die xMin]
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap gap_left gap_bottom gap_right gap_top
    if {$gap_bottom <= $bottom && $gap_top >= $top} {
      if {$gap_left > $x} {
        cut_row_capacity $x $bottom $gap_left $top
      }
      set x [expr {min($gap_right, [$die xMax])}]
    }
  }
  if {$x < [$die xMax]} {
    cut_row_capacity $x $bottom [$die xMax] $top
  }
}
puts "route_capacity: [llength $gaps] bank gaps keep Metal2 and Metal3 whole"
