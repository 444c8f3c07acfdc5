# Planned clk tree of tsf_slice

# Find the macro rows, columns, channels and bank gaps
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set row_spans {}
set column_spans {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend row_spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  lappend column_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set row_spans [lsort -real -index 0 -unique $row_spans]
set column_spans [lsort -real -index 0 -unique $column_spans]
set core [$block getCoreArea]
set core_x [list [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}]]
set core_y [list [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set macro_west [lindex $column_spans 0 0]
set macro_east [lindex $column_spans end 1]
set macro_south [lindex $row_spans 0 0]
set macro_north [lindex $row_spans end 1]

# A channel is a space between two rows wider than the back-to-back gap; name them A, B, ... from the north
set channels {}
for {set row 1} {$row < [llength $row_spans]} {incr row} {
  set low [lindex $row_spans [expr {$row - 1}] 1]
  set high [lindex $row_spans $row 0]
  if {$high - $low > $::env(CTS_MIN_CHANNEL)} {
    lappend channels [list $low $high]
  }
}
set channels [lreverse $channels]
set bank_gaps {}
for {set column 1} {$column < [llength $column_spans]} {incr column} {
  lappend bank_gaps [expr {([lindex $column_spans [expr {$column - 1}] 1] + [lindex $column_spans $column 0]) / 2.0}]
}
puts "clock_plan: [llength $row_spans] macro rows, [llength $column_spans] columns, channels $channels, bank gaps at x $bank_gaps"

# Name the branch of a point: a bank of a channel, a column or a band
# Points over a row or in a bank gap go to the nearest channel or band.
proc branch_of {x y} {
  if {$x < $::macro_west} {
    return west
  }
  if {$x > $::macro_east} {
    return east
  }
  set best ""
  set distance 1e9
  set letters {A B C D E F}
  foreach channel $::channels letter [lrange $letters 0 [expr {[llength $::channels] - 1}]] {
    lassign $channel low high
    set away [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
    if {$away < $distance} {
      set distance $away
      set best $letter
    }
  }
  if {$y > $::macro_north && $y - $::macro_north < $distance} {
    return north
  }
  if {$y < $::macro_south && $::macro_south - $y < $distance} {
    return south
  }
  set bank 0
  foreach gap $::bank_gaps {
    if {$x > $gap} {
      incr bank
    }
  }
  return $best$bank
}

# Place of a pin, or of its instance's centre where the pin has no shape
proc pin_place {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc net_loads {net} {
  return [get_pins -of_objects $net -filter "direction == input"]
}

proc centre {places} {
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  return [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

# Sort the loads of clk into branches
# A clock gate with more loads than two leaf levels hold roots a branch of its own, hung on a spine
# beside the branch buffers, so that a closed gate quiets its whole branch and the tree builder does
# not bury it under leaf buffers. The gate moves to the centre of its loads, where its branch starts.
# Smaller gates stay in the branch where they stand, so that a DOUT gate shares its bank's branch
# with the macro beside it.
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set clk_net [get_nets -of_objects [get_ports clk]]
set branch_pins [dict create]
set branch_places [dict create]
set macro_places [dict create]
set gate_roots [dict create]
foreach pin [net_loads $clk_net] {
  set cell [get_cells -of_objects $pin]
  lassign [pin_place $pin] x y
  if {[get_property $cell is_clock_gate]} {
    set gated [net_loads [output_net $cell]]
    if {[llength $gated] > $::env(CTS_GATE_ROOT_LOADS)} {
      lassign [centre [lmap load $gated {pin_place $load}]] x y
      [sta::sta_to_db_inst $cell] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      dict set gate_roots [get_full_name $cell] [list $pin [branch_of $x $y] $x $y [llength $gated]]
      continue
    }
  }
  set branch [branch_of $x $y]
  dict lappend branch_pins $branch $pin
  dict lappend branch_places $branch [list $x $y]
  if {[string match RM_* [get_property $cell ref_name]]} {
    dict lappend macro_places $branch [list $x $y]
  }
}

# Put each branch point at its bank's macro clock pins, halfway across the channel, and others at
# the centre of their loads
# The DOUT registers sit at the macro pins, so a branch buffer there keeps their clock path and the
# macros' in common down to the leaf levels.
set branch_points [dict create]
dict for {branch places} $branch_places {
  lassign [centre $places] x y
  set index [lsearch {A B C D E F} [string index $branch 0]]
  if {[dict exists $macro_places $branch] && $index >= 0} {
    set x [lindex [centre [dict get $macro_places $branch]] 0]
    set y [expr {([lindex $channels $index 0] + [lindex $channels $index 1]) / 2.0}]
  }
  dict set branch_points $branch [list $x $y]
}

# Give each branch and gate root to a spine: one for each channel on each bank gap, and one for each
# column and for the north band, all driven from the foot of their gaps
# The bank gaps are the only vertical routes across a macro row below Metal5, so a spine runs from
# the pin's edge up its gap, and the branches leave it along the channels and bands. The south band
# hangs on the root.
proc nearest_gap {x} {
  set best 0
  set distance 1e9
  set index 0
  foreach gap $::bank_gaps {
    if {abs($x - $gap) < $distance} {
      set distance [expr {abs($x - $gap)}]
      set best $index
    }
    incr index
  }
  return $best
}
proc spine_of {branch x} {
  if {$branch eq "south"} {
    return root
  }
  if {$branch in {west east north}} {
    return [nearest_gap $x]_$branch
  }
  return [nearest_gap $x]_[string index $branch 0]
}
set spine_members [dict create]
dict for {branch point} $branch_points {
  dict lappend spine_members [spine_of $branch [lindex $point 0]] [list branch $branch]
}
dict for {gate root} $gate_roots {
  dict lappend spine_members [spine_of [lindex $root 1] [lindex $root 2]] [list gate $gate]
}

# Insert the root buffer at the clk pin
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set pin_y [expr {min(max($pin_y, [lindex $core_y 0] + 10.0), [lindex $core_y 1] - 10.0)}]
set root [insert_buffer -buffer_cell $::env(CTS_ROOT_CELL) -net $clk_net -location [list $pin_x $pin_y] \
  -buffer_name clk_root -net_name clk_root]
set root_net [output_net $root]
set planned_cells [list $root]
set trunk_nets [list $root_net]

# Insert the spine drivers at the foot of their gaps, splitting a spine that outgrows the fanout limit
set branch_nets {}
set gate_nets {}
set branch_inputs [dict create]
set spines 0
dict for {spine members} $spine_members {
  for {set first 0} {$first < [llength $members]} {incr first $fanout_limit} {
    set group [lrange $members $first [expr {$first + $fanout_limit - 1}]]
    set spine_pins {}
    foreach member $group {
      lassign $member kind name
      if {$kind eq "branch"} {
        lappend spine_pins {*}[dict get $branch_pins $name]
      } else {
        lappend spine_pins [lindex [dict get $gate_roots $name] 0]
      }
    }
    if {$spine eq "root"} {
      set spine_net $root_net
    } else {
      set gap [lindex [split $spine _] 0]
      set driver [insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -load_pins $spine_pins \
        -location [list [lindex $bank_gaps $gap] $pin_y] -buffer_name clk_spine_$spine -net_name clk_spine_$spine]
      set spine_net [output_net $driver]
      lappend planned_cells $driver
      lappend trunk_nets $spine_net
      incr spines
    }

    # Insert the branch buffers on the spine
    foreach member $group {
      lassign $member kind name
      if {$kind eq "gate"} {
        lassign [dict get $gate_roots $name] pin branch x y count
        set net [output_net [get_cells -of_objects $pin]]
        lappend gate_nets $net
        dict set branch_inputs [get_full_name $net] $pin
        puts [format "clock_plan: spine %-8s gate %s roots %d loads at (%.0f, %.0f)" $spine $name $count $x $y]
        continue
      }
      set buffer [insert_buffer -buffer_cell $::env(CTS_BRANCH_CELL) -load_pins [dict get $branch_pins $name] \
        -location [dict get $branch_points $name] -buffer_name clk_branch_$name -net_name clk_branch_$name]
      lappend planned_cells $buffer
      set net [output_net $buffer]
      lappend branch_nets $net
      dict set branch_inputs [get_full_name $net] [get_pins -of_objects $buffer -filter "direction == input"]
      puts [format "clock_plan: spine %-8s branch %-6s %5d loads at (%.0f, %.0f)" $spine $name \
        [llength [dict get $branch_pins $name]] {*}[dict get $branch_points $name]]
    }
  }
}
puts "clock_plan: root, $spines spine drivers, [llength $branch_nets] branch buffers, [llength $gate_nets] gate roots"

# Route the trunk on the upper layers, where the make include names a way to
if {[info exists ::env(TRUNK_LAYERS)]} {
  source $::env(TRUNK_LAYERS)
}

# Legalize the planned cells and moved gates
detailed_placement
