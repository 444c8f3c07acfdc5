# Global placement of tsf_slice

source $::env(FLOW_DIR)/load.tcl

# Stop on an endpoint without a check or a clock
if {![check_setup -verbose {*}$::env(CHECK_SETUP_ARGS)]} {
  error "global_place: the constraints leave paths unchecked"
}

# Stop on an instance whose supply pin joins no net
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  error "global_place: [llength $open_supplies] supply pins join no net, such as [lrange $open_supplies 0 4]"
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# Seed each unit in its part of the floorplan, so that placement starts from the data flow
# Without seeds the placer mixes the four maps over both channels, since a map's thin lookup
# bus pulls it toward its copy's banks far less than the maps push each other apart.
set macro_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set bottoms [lsort -integer -unique -decreasing [lmap row $macro_rows {lindex $row 0}]]
set tops [lsort -integer -unique -decreasing [lmap row $macro_rows {lindex $row 1}]]
set inner_left [tcl::mathfunc::min {*}[lmap row $macro_rows {lindex $row 2}]]
set inner_right [tcl::mathfunc::max {*}[lmap row $macro_rows {lindex $row 3}]]
set core [$block getCoreArea]
set boxes [dict create \
  NORTH_BAND [list $inner_left [lindex $tops 0] $inner_right [$core yMax]] \
  CHANNEL_A [list $inner_left [lindex $tops 1] $inner_right [lindex $bottoms 0]] \
  CHANNEL_B [list $inner_left [lindex $tops 3] $inner_right [lindex $bottoms 2]] \
  SOUTH_BAND [list $inner_left [$core yMin] $inner_right [lindex $bottoms 3]] \
  WEST_COLUMN [list [$core xMin] [$core yMin] $inner_left [$core yMax]] \
  EAST_COLUMN [list $inner_right [$core yMin] [$core xMax] [$core yMax]] \
  CHANNEL_B_EAST [list [expr {$inner_right - ($inner_right - $inner_left) / 3}] [lindex $tops 3] $inner_right [lindex $bottoms 2]]]
expr {srand(1)}
array set seed_at {}
set seeded 0
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  set name [string map {\\ {}} [$inst getName]]
  dict for {part box} $boxes {
    if {![info exists ::env(SEED_$part)]} continue
    foreach pattern $::env(SEED_$part) {
      if {[string match $pattern $name]} {
        lassign $box x0 y0 x1 y1
        set seed_at($inst) [list [expr {$x0 + rand() * ($x1 - $x0)}] [expr {$y0 + rand() * ($y1 - $y0)}]]
        incr seeded
        break
      }
    }
  }
}

# Put every other cell at the mean of what it connects to, macro pins and ports included
set movable {}
array set anchors {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2 || [llength $pins] > $::env(SEED_FANOUT_LIMIT)} continue
  set fixed {}
  set members {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$inst isFixed]} {
      lassign [$term getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend fixed [list $x $y]
    } else {
      lappend members $inst
    }
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach inst $members {
    lappend neighbours($inst) [list $members $fixed]
  }
}
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst [array names neighbours] {
  if {![info exists seed_at($inst)]} {
    lappend movable $inst
    set seed_at($inst) $centre
  }
}
for {set pass 0} {$pass < $::env(SEED_PASSES)} {incr pass} {
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach entry $neighbours($inst) {
      lassign $entry members fixed
      foreach other $members {
        if {$other ne $inst} {
          lassign $seed_at($other) x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      foreach point $fixed {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      set seed_at($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst [array names seed_at] {
  lassign $seed_at($inst) x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
puts "global_place: $seeded registers seeded in their parts, [llength $movable] cells set between them"

# Fence the write registers in the west column, each level with the channel of the macros it feeds
# Placed by timing alone, both channels' registers gathered at the mouths of the western bank gap,
# where their buses overflowed global routing.
proc fed_macros {inst depth} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {$other eq $inst || [$load isOutputSignal]} continue
      if {[[$other getMaster] isBlock]} {
        lappend found $other
      } elseif {$depth > 1} {
        lappend found {*}[fed_macros $other [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}
set west_box [dict get $boxes WEST_COLUMN]
set west_right [expr {[lindex $west_box 2] - round($::env(MACRO_HALO) * $dbu)}]
set fences [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set fenced 0
  foreach pattern $::env(FENCE_WEST_COLUMN) {
    if {[string match $pattern $name]} {
      set fenced 1
    }
  }
  if {!$fenced} continue
  set heights [lmap macro [fed_macros $inst 3] {expr {([[$macro getBBox] yMin] + [[$macro getBBox] yMax]) / 2}}]
  if {![llength $heights]} {
    error "global_place: $name feeds no macro within three cells"
  }
  set height [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}]
  set nearest ""
  foreach part {CHANNEL_A CHANNEL_B} {
    lassign [dict get $boxes $part] x0 y0 x1 y1
    set distance [expr {abs($height - ($y0 + $y1) / 2.0)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $part
      set best $distance
    }
  }
  dict lappend fences $nearest $inst
}
dict for {part members} $fences {
  lassign [dict get $boxes $part] x0 y0 x1 y1
  set region [odb::dbRegion_create $block west_$part]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [lindex $west_box 0] $y0 $west_right $y1
  set group [odb::dbGroup_create $region west_$part]
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set x [expr {[lindex $west_box 0] + rand() * ($west_right - [lindex $west_box 0] - [$master getWidth])}]
    set y [expr {$y0 + rand() * ($y1 - $y0 - [$master getHeight])}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
  }
  puts "global_place: [llength $members] write registers fenced in the west column beside [string tolower $part]"
}

# Place for timing and routing, at a density that keeps each unit together
# The channels have room to spare, so a lower target would only stretch the buses.
global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# Add the spare clusters beside the registers of their units, and pair the revision straps
source $::env(FLOW_DIR)/spare_cells.tcl

# Stitch the scan chains by place
if {[file exists $::env(FLOW_DIR)/scan_stitch.tcl]} {
  source $::env(FLOW_DIR)/scan_stitch.tcl
}

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
