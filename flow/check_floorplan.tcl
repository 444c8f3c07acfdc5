# Floorplan and scan checks of a saved stage

source $::env(FLOW_DIR)/load.tcl

set failures 0
proc fail {message} {
  incr ::failures
  puts "check_floorplan: FAIL $message"
}
proc pass {message} {
  puts "check_floorplan: pass $message"
}
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}
proc on_grid {value step} {
  set ratio [expr {$value / $step}]
  return [expr {abs($ratio - round($ratio)) < 1e-6}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set grid [expr {[$tech getManufacturingGrid] / double($dbu)}]
set site_width $::env(TRACK_PITCH_X)

# Measure utilization of cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} { incr scan_flops }
  if {[string match sg13g2_df* $name]} { incr plain_flops }
}
set message [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %s%%" \
  $utilization $cell_area $macro_area $core_area $::env(CHECK_UTILIZATION)]
set placed_stage [expr {[lsearch -exact {1_floorplan 2_scan_swap 3_pdn} $::env(CHECK_STAGE)] < 0}]
if {$scan_flops == 0} {
  fail "no scan flops: utilization is measured on the scan netlist"
} elseif {!$placed_stage && abs($utilization - $::env(CHECK_UTILIZATION)) > $::env(CHECK_UTILIZATION_TOLERANCE)} {
  fail "scan netlist $message"
} elseif {$placed_stage && $utilization > $::env(CHECK_UTILIZATION) + $::env(CHECK_UTILIZATION_GROWTH)} {
  fail "placed $message, with more repair than the outline allows for"
} else {
  pass "[expr {$placed_stage ? "placed" : "scan netlist"}] $message, $scan_flops scan flops and $plain_flops plain"
}

# Check the outline's shape
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $::env(CORE_ASPECT)) > 0.1} {
  fail [format "core aspect %.2f against %s" $aspect $::env(CORE_ASPECT)]
} else {
  pass [format "core %.1f x %.1f um, aspect %.2f" [microns [$core dx]] [microns [$core dy]] $aspect]
}

# Check each macro: legal, on grid and track, in its row and orientation
set expected_orientation {R0 MX R0 MX}
set rows {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ne "FIRM" && $status ne "LOCKED"} {
    fail "$name is $status, not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {![on_grid [microns $x] $grid] || ![on_grid [microns $y] $grid]} {
    fail "$name origin is off the manufacturing grid"
  }
  if {![on_grid [microns [expr {[$box xMin] - [$die xMin]}]] $site_width]} {
    fail "$name is off the 0.48 um track grid"
  }
  dict lappend rows [$box yMin] $inst
}
foreach a $macros {
  foreach b $macros {
    if {$a eq $b || [$a getName] > [$b getName]} continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
        [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      fail "[$a getName] overlaps [$b getName]"
    }
  }
}
if {[llength $macros] != 12 || [dict size $rows] != 4} {
  fail "[llength $macros] macros in [dict size $rows] rows, 12 in 4 expected"
} else {
  set row_index 0
  set row_bottoms [lsort -integer -decreasing [dict keys $rows]]
  foreach bottom $row_bottoms {
    set row [dict get $rows $bottom]
    set orientation [lindex $expected_orientation $row_index]
    set lefts {}
    foreach inst $row {
      if {[$inst getOrient] ne $orientation} {
        fail "[$inst getName] in row $row_index is [$inst getOrient], not $orientation"
      }
      lappend lefts [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
    set lefts [lsort -integer -index 0 $lefts]
    for {set bank 1} {$bank < [llength $lefts]} {incr bank} {
      set gap [microns [expr {[lindex $lefts $bank 0] - [lindex $lefts [expr {$bank - 1}] 1]}]]
      if {$gap < $::env(MIN_BANK_GAP)} {
        fail [format "row %d bank gap %.2f um under %s um" $row_index $gap $::env(MIN_BANK_GAP)]
      }
    }
    incr row_index
  }
  pass "macros: 12 in 4 rows, orientations $expected_orientation north to south"
}

# Check the keep-outs: no row and no placed cell within a macro's halo
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set row_hits 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      incr row_hits
    }
  }
}
set cell_hits 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set cell_box [$inst getBBox]
  set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
  set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      incr cell_hits
    }
  }
}
if {$row_hits || ($cell_hits && $::env(CHECK_STAGE) ne "4_global_place")} {
  fail "keep-outs: $row_hits rows within a halo, $cell_hits cells on a macro"
} elseif {$cell_hits} {
  pass "keep-outs: no row within [microns $halo] um of a macro, $cell_hits unlegalized cells on one"
} else {
  pass "keep-outs: no row within [microns $halo] um of a macro, no cell on one"
}

# Check that each port sits on its edge, at its offset in the pin order, on its layer
source $::env(FLOW_DIR)/pin_order.tcl
set pin_order [read_pin_order $::env(PIN_ORDER)]
set axi_span [expr {[$die dx] * $::env(AXI_PIN_SPAN)}]
set axi_begin [expr {[$die xMin] + ([$die dx] - $axi_span) / 2}]
set pin_faults {}
set planned [dict create]
foreach pin $pin_order {
  dict set planned [lindex $pin 0] [lrange $pin 1 end]
}
set placed_along [dict create]
foreach term [$block getBTerms] {
  set type [$term getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  set name [$term getName]
  if {![dict exists $planned $name]} {
    lappend pin_faults "$name has no place in the pin order"
    continue
  }
  lassign [dict get $planned $name] edge offset layer
  set boxes {}
  foreach pin [$term getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    lappend pin_faults "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set actual ""
  if {[$box xMin] <= [$die xMin]} { set actual west }
  if {[$box xMax] >= [$die xMax]} { set actual east }
  if {[$box yMax] >= [$die yMax]} { set actual north }
  if {[$box yMin] <= [$die yMin]} { set actual south }
  if {$actual ne $edge} {
    lappend pin_faults "$name on the '$actual' edge, not '$edge'"
    continue
  }
  set along [microns [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]]
  dict lappend placed_along $edge [list $along $name]
  if {abs($along - $offset) > $::env(PIN_OFFSET_TOLERANCE)} {
    lappend pin_faults [format "%s at %.2f um, not %.2f" $name $along $offset]
  }
  if {[[$box getTechLayer] getName] ne $layer} {
    lappend pin_faults "$name on [[$box getTechLayer] getName], not $layer"
  }
  set x_centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$edge eq "north" && ($x_centre < $axi_begin || $x_centre > $axi_begin + $axi_span)} {
    lappend pin_faults "$name outside the centred bus span"
  }
}
foreach name [dict keys $planned] {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend pin_faults "the pin order names $name, which is no port"
  }
}

# Check the order along each edge against the order of the file
set order_faults 0
dict for {edge placed} $placed_along {
  set actual_order [lmap entry [lsort -real -index 0 $placed] {lindex $entry 1}]
  set planned_order {}
  foreach pin [lsort -real -index 2 [lsearch -all -inline -index 1 $pin_order $edge]] {
    lappend planned_order [lindex $pin 0]
  }
  if {$actual_order ne $planned_order} {
    incr order_faults
    foreach actual_name $actual_order planned_name $planned_order {
      if {$actual_name ne $planned_name} {
        lappend pin_faults "$edge edge out of order: $actual_name where the pin order has $planned_name"
        break
      }
    }
  }
}
if {[llength $pin_faults]} {
  fail "pins: [llength $pin_faults] faults, such as [lrange $pin_faults 0 4]"
} elseif {[dict size $placed_along] == 0} {
  fail "pins: none placed"
} else {
  pass "pins: [dict size $planned] at their offsets in the pin order, in its order on all four edges"
}

# Check routing layers: signals up to Metal5, supplies up to TopMetal1, nothing on TopMetal2
set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set layer_faults {}
if {[$block getMaxRoutingLayer] > [$top_signal getRoutingLevel]} {
  lappend layer_faults "routing allowed up to level [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  set special [$net isSpecial]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getName] eq "TopMetal2"} {
        lappend layer_faults "[$net getName] on TopMetal2"
      } elseif {!$special && [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
        lappend layer_faults "[$net getName] on [$layer getName]"
      }
    }
  }
}
if {[llength $layer_faults]} {
  fail "routing layers: [lrange $layer_faults 0 4]"
} else {
  pass "routing layers: signals to $::env(MAX_ROUTING_LAYER), nothing on TopMetal2"
}

# Check that every supply pin joins its net, cells added by the scan steps included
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
  fail "supplies: [llength $open_supplies] pins join no net, such as [lrange $open_supplies 0 4]"
} else {
  pass "supplies: every supply pin joins its net"
}

# Check supply taps: three a rail on each of the north and south edges
foreach net_name {VDD VSS} {
  set term [$block findBTerm $net_name]
  set north 0
  set south 0
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box yMax] >= [$die yMax]} { incr north }
        if {[$box yMin] <= [$die yMin]} { incr south }
      }
    }
  }
  if {$north != 3 || $south != 3} {
    fail "$net_name taps: $north north and $south south, 3 and 3 expected"
  } else {
    pass "$net_name taps: 3 north and 3 south"
  }
}

# Check the scan chains once they are stitched
if {$::env(CHECK_CHAINS)} {
  source $::env(FLOW_DIR)/scan_chains.tcl
} else {
  puts "check_floorplan: chains are not stitched at this stage"
}

if {$failures} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks passed"
