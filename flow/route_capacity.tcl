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

# Add the macros with their halos, which hold no rows either, and widen every open area to whole
# gcells from the die's corner, since the cuts of two regions that meet in one gcell both apply there
set areas $gaps
foreach box $macro_boxes {
  lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set die [$block getDieArea]
set grid [expr {round($::env(ROUTE_GCELL) * $dbu)}]
proc snap {value origin rounding} {
  set steps [tcl::mathfunc::$rounding [expr {double($value - $origin) / $::grid}]]
  return [expr {$origin + int($steps) * $::grid}]
}
set open {}
foreach area $areas {
  lassign $area x0 y0 x1 y1
  lappend open [list [snap $x0 [$die xMin] floor] [snap $y0 [$die yMin] floor] \
    [snap $x1 [$die xMin] ceil] [snap $y1 [$die yMin] ceil]]
}

# Cut Metal2 where rows are, since it carries the cells' own pin access, and keep it whole over the
# macros and in the gaps with their mouths, which every route across a macro row below Metal5 passes
# Metal3 keeps one cut everywhere, because a horizontal layer cut in places overflows where the cut begins.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_GAP)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
set row_cut [expr {1.0 - (1.0 - $::env(ROUTE_ADJUST_METAL2)) / (1.0 - $::env(ROUTE_ADJUST_GAP))}]
proc cut_row_capacity {x0 y0 x1 y1} {
  set die [[ord::get_db_block] getDieArea]
  set x1 [expr {$x1 < [$die xMax] ? $x1 - 1 : $x1}]
  set y1 [expr {$y1 < [$die yMax] ? $y1 - 1 : $y1}]
  set region [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($::dbu)}}]
  set_global_routing_region_adjustment $region -layer Metal2 -adjustment $::row_cut
}

# Cut each band between open areas' edges, outside the open areas that span it
set edges [list [$die yMin] [$die yMax]]
foreach area $open {
  lappend edges [expr {max([lindex $area 1], [$die yMin])}] [expr {min([lindex $area 3], [$die yMax])}]
}
set edges [lsort -integer -unique $edges]
for {set band 0} {$band < [llength $edges] - 1} {incr band} {
  set bottom [lindex $edges $band]
  set top [lindex $edges [expr {$band + 1}]]
  set x [$die xMin]
  foreach area [lsort -integer -index 0 $open] {
    lassign $area area_left area_bottom area_right area_top
    if {$area_bottom <= $bottom && $area_top >= $top} {
      if {$area_left > $x} {
        cut_row_capacity $x $bottom $area_left $top
      }
      set x [expr {min(max($x, $area_right), [$die xMax])}]
    }
  }
  if {$x < [$die xMax]} {
    cut_row_capacity $x $bottom [$die xMax] $top
  }
}
puts "route_capacity: Metal2 whole over [llength $macro_boxes] macros and in [llength $gaps] bank gaps"

# Route globally and count the gcell edges over capacity
# The router writes no congestion report when no edge is over, so the total overflow of its final
# congestion table decides, and the report's entries count the edges.
proc route_globally {step report_file args} {
  file delete -force $report_file
  with_output_to_variable log { global_route {*}$args -verbose -congestion_report_file $report_file }
  puts -nonewline $log
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
    error "global route: $step, the router's log holds no final congestion table"
  }
  set edges 0
  if {[file exists $report_file]} {
    set channel [open $report_file]
    set edges [regexp -all {violation type:} [read $channel]]
    close $channel
  }
  if {$overflow > 0 && $edges == 0} {
    error "global route: $step overflows by $overflow tracks, but $report_file lists no edge"
  }
  puts "global route: $step, $edges gcell edges over capacity, $overflow tracks"
  return $edges
}
