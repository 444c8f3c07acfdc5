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

# Copy a clock gate whose registers lie in more than one channel or band, one copy for each
# The compare registers of a macro sit on both sides of its row, and one gate there took a branch of
# five levels round the macros. A copy takes every input of the gate, so it opens exactly as the gate does.
# Within a channel, registers more than CTS_COPY_GAP apart along it form groups of their own, each
# copied however small: the diagnosis registers of a comparator sit by the engine, up to 1,000 um from
# its compare registers, and one such gate made the latest branch of the tree, 0.1 ns after every other.
proc x_groups {loads gap} {
  set placed [lsort -real -index 0 [lmap load $loads {list [lindex [pin_place $load] 0] $load}]]
  set groups {}
  set group {}
  set last ""
  foreach item $placed {
    lassign $item x load
    if {$last ne "" && $x - $last > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $load
    set last $x
  }
  lappend groups $group
  return $groups
}

set fanout_limit $::env(CTS_CLUSTER_SIZE)
set clk_net [get_nets -of_objects [get_ports clk]]
proc region_of {x y} {
  set branch [branch_of $x $y]
  return [expr {[string length $branch] == 2 ? [string index $branch 0] : $branch}]
}
set copies 0
foreach pin [net_loads $clk_net] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_clock_gate]} {
    continue
  }
  set regions [dict create]
  foreach load [net_loads [output_net $cell]] {
    dict lappend regions [region_of {*}[pin_place $load]] $load
  }
  set groups {}
  set far {}
  foreach loads [dict values $regions] {
    set parts [x_groups $loads $::env(CTS_COPY_GAP)]
    lappend groups {*}$parts
    if {[llength $parts] > 1} {
      lappend far {*}$parts
    }
  }
  if {[llength $groups] < 2} {
    continue
  }
  set by_size [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
  set gate [sta::sta_to_db_inst $cell]
  foreach loads [lrange $by_size 1 end] {
    if {[llength $loads] < $::env(CTS_COPY_MIN_LOADS) && $loads ni $far} {
      continue
    }
    set region [region_of {*}[pin_place [lindex $loads 0]]]
    set name "[$gate getName]_$region"
    set suffix 1
    while {[$block findInst $name] ne "NULL"} {
      incr suffix
      set name "[$gate getName]_$region$suffix"
    }
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set gated_net [odb::dbNet_create $block ${name}_clock]
        [$copy findITerm [[$iterm getMTerm] getName]] connect $gated_net
      } else {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    foreach load $loads {
      set iterm [sta::sta_to_db_pin $load]
      $iterm disconnect
      $iterm connect $gated_net
    }
    lassign [centre [lmap load $loads {pin_place $load}]] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    incr copies
    puts [format "clock_plan: gate %s copied for %d loads in %s" [$gate getName] [llength $loads] $region]
  }
}
puts "clock_plan: $copies gate copies"

# Sort the loads of clk into gate roots, macro feeds and branches
# Every clock gate roots a branch of its own, hung on a spine beside the branch buffers, so that a
# closed gate quiets its whole branch and no gate waits below leaf buffers. The gate moves to the
# centre of its loads, where its branch starts. The macros of a bank get a feed of their own from the
# spine, so that their clock leads that of the DOUT registers, which the read path needs.
set branch_pins [dict create]
set branch_places [dict create]
set macro_pins [dict create]
set macro_places [dict create]
set gate_roots [dict create]
foreach pin [net_loads $clk_net] {
  set cell [get_cells -of_objects $pin]
  lassign [pin_place $pin] x y
  if {[get_property $cell is_clock_gate]} {
    set gated [net_loads [output_net $cell]]
    lassign [centre [lmap load $gated {pin_place $load}]] x y
    [sta::sta_to_db_inst $cell] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    dict set gate_roots [get_full_name $cell] [list $pin [branch_of $x $y] $x $y [llength $gated]]
    continue
  }
  set branch [branch_of $x $y]
  if {[string match RM_* [get_property $cell ref_name]]} {
    dict lappend macro_pins $branch $pin
    dict lappend macro_places $branch [list $x $y]
    continue
  }
  dict lappend branch_pins $branch $pin
  dict lappend branch_places $branch [list $x $y]
}

# Cut each branch into pieces along x of at most the branch load count, each with its buffer at the
# centre of its loads
# A whole bank of a channel took five levels below its buffer and set the latest arrival of the tree.
set points [dict create]
set pieces [dict create]
dict for {branch pins} $branch_pins {
  set count [expr {([llength $pins] + $::env(CTS_BRANCH_LOADS) - 1) / $::env(CTS_BRANCH_LOADS)}]
  set sorted [lsort -real -index 1 [lmap pin $pins place [dict get $branch_places $branch] {list $pin {*}$place}]]
  set size [expr {([llength $sorted] + $count - 1) / $count}]
  set piece 0
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set name [expr {$piece ? "${branch}_$piece" : $branch}]
    set items [lrange $sorted $first [expr {$first + $size - 1}]]
    dict set pieces $name [lmap item $items {lindex $item 0}]
    dict set points $name [centre [lmap item $items {lrange $item 1 2}]]
    incr piece
  }
}
set branch_pins $pieces
set branch_points $points
set macro_points [dict create]
dict for {branch places} $macro_places {
  dict set macro_points $branch [centre $places]
}

# Give each branch, macro feed and gate root to a spine: one for each channel on each bank gap, and one
# for each column and for the north band, all driven from the foot of their gaps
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
  if {[regexp {^(west|east|north)} $branch -> band]} {
    return [nearest_gap $x]_$band
  }
  return [nearest_gap $x]_[string index $branch 0]
}
proc member_point {member} {
  lassign $member kind name
  switch $kind {
    branch { return [dict get $::branch_points $name] }
    macros { return [dict get $::macro_points $name] }
    gate { return [lrange [dict get $::gate_roots $name] 2 3] }
  }
}
proc member_pins {member} {
  lassign $member kind name
  switch $kind {
    branch { return [dict get $::branch_pins $name] }
    macros { return [dict get $::macro_pins $name] }
    gate { return [list [lindex [dict get $::gate_roots $name] 0]] }
  }
}
set spine_members [dict create]
dict for {branch point} $branch_points {
  dict lappend spine_members [spine_of $branch [lindex $point 0]] [list branch $branch]
}
dict for {branch point} $macro_points {
  dict lappend spine_members [spine_of $branch [lindex $point 0]] [list macros $branch]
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

# Insert the spine drivers at the foot of their gaps, each for a few neighbouring members along x
# A spine runs about a millimetre up its gap, and with eight members on it the far gates of channel A
# saw the clock 0.2 ns after the near ones.
set branch_nets {}
set macro_nets {}
set gate_nets {}
set spines 0
dict for {spine members} $spine_members {
  set members [lsort -real -command {apply {{a b} {
    expr {[lindex [member_point $a] 0] < [lindex [member_point $b] 0] ? -1 : 1}}}} $members]
  set count [expr {([llength $members] + $::env(CTS_SPINE_LOADS) - 1) / $::env(CTS_SPINE_LOADS)}]
  set size [expr {([llength $members] + $count - 1) / $count}]
  for {set first 0} {$first < [llength $members]} {incr first $size} {
    set group [lrange $members $first [expr {$first + $size - 1}]]
    if {$spine eq "root"} {
      set spine_net $root_net
    } else {
      set spine_pins [concat {*}[lmap member $group {member_pins $member}]]
      set gap [lindex [split $spine _] 0]
      set driver [insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -load_pins $spine_pins \
        -location [list [lindex $bank_gaps $gap] $pin_y] -buffer_name clk_spine_$spine -net_name clk_spine_$spine]
      set spine_net [output_net $driver]
      lappend planned_cells $driver
      lappend trunk_nets $spine_net
      incr spines
    }

    # Insert the branch buffers and macro feeds on the spine
    foreach member $group {
      lassign $member kind name
      if {$kind eq "gate"} {
        lassign [dict get $gate_roots $name] pin branch x y count
        lappend gate_nets [output_net [get_cells -of_objects $pin]]
        puts [format "clock_plan: spine %-8s gate %s roots %d loads at (%.0f, %.0f)" $spine $name $count $x $y]
        continue
      }
      set prefix [expr {$kind eq "macros" ? "clk_macros" : "clk_branch"}]
      set buffer [insert_buffer -buffer_cell $::env(CTS_BRANCH_CELL) -load_pins [member_pins $member] \
        -location [member_point $member] -buffer_name ${prefix}_$name -net_name ${prefix}_$name]
      lappend planned_cells $buffer
      if {$kind eq "macros"} {
        lappend macro_nets [output_net $buffer]
      } else {
        lappend branch_nets [output_net $buffer]
      }
      puts [format "clock_plan: spine %-8s %-6s %-6s %5d loads at (%.0f, %.0f)" $spine $kind $name \
        [llength [member_pins $member]] {*}[member_point $member]]
    }
  }
}

# Split the root's loads, the lowest first, among root buffers at the pin under one pin buffer
# Each root takes few loads, since its spines run far, and the pin buffer spares the port a load of several roots.
set loads [lsort -real -command {apply {{a b} {
  expr {[lindex [pin_place $a] 1] < [lindex [pin_place $b] 1] ? -1 : 1}}}} [net_loads $root_net]]
set size [expr {max($::env(CTS_ROOT_LOADS), ([llength $loads] + $fanout_limit - 1) / $fanout_limit)}]
set roots 1
set clk_db_net [[$block findBTerm clk] getNet]
for {set first $size} {$first < [llength $loads]} {incr first $size} {
  set extra [insert_buffer -buffer_cell $::env(CTS_ROOT_CELL) -load_pins [lrange $loads $first [expr {$first + $size - 1}]] \
    -location [list $pin_x $pin_y] -buffer_name clk_root_$roots -net_name clk_root_$roots]
  set input [sta::sta_to_db_pin [get_pins -of_objects $extra -filter "direction == input"]]
  $input disconnect
  $input connect $clk_db_net
  lappend planned_cells $extra
  lappend trunk_nets [output_net $extra]
  incr roots
}
if {$roots > 1} {
  set pin_buffer [insert_buffer -buffer_cell $::env(CTS_ROOT_CELL) -net $clk_net -location [list $pin_x $pin_y] \
    -buffer_name clk_pin -net_name clk_pin]
  lappend planned_cells $pin_buffer
  lappend trunk_nets [output_net $pin_buffer]
}
puts "clock_plan: $roots roots, $spines spine drivers, [llength $branch_nets] branch buffers,\
  [llength $macro_nets] macro feeds, [llength $gate_nets] gate roots"

# Route the trunk on the upper layers, where the make include names a way to
if {[info exists ::env(TRUNK_LAYERS)]} {
  source $::env(TRUNK_LAYERS)
}

# Legalize the planned cells and moved gates
detailed_placement
