# Floorplan of tsf_slice

source $::env(FLOW_DIR)/load.tcl

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Keep the revision straps as they are, each tie cell on every load of its bit
set straps 0
foreach inst [$block getInsts] {
  if {[string match {revision_strap.strap*.tie_*} [string map {\\ {}} [$inst getName]]]} {
    $inst setDoNotTouch 1
    incr straps
  }
}
if {$straps != 8} {
  error "floorplan: $straps revision strap cells, 8 expected"
}

# Tie each constant input to a tie cell of its own
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Sum cells and macros, each flop at the area of its scan twin
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_target [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
puts [format "floorplan: cells %.0f um2 as scan netlist, macros %.0f um2, core %.0f um2 at %s%%" \
  $cell_area $macro_area $core_target $::env(CORE_UTILIZATION)]

# Size the core twice as wide as tall, on whole sites and rows
set site "NULL"
foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set aspect $::env(CORE_ASPECT)
set core_height [snap [expr {sqrt($core_target / $aspect)}] $row_height]
set core_width [snap [expr {$core_target / $core_height}] $site_width]

# Keep the outline frozen at RTL freeze, and show what the netlist alone would give
if {[info exists ::env(CORE_WIDTH)] && [info exists ::env(CORE_HEIGHT)]} {
  puts [format "floorplan: the netlist at %s%% gives a core of %.2f x %.2f um, the frozen core is %s x %s um" \
    $::env(CORE_UTILIZATION) $core_width $core_height $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
  puts [format "floorplan: scan netlist at %.2f%% of the frozen core" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Make tracks on the cells' grid, 0.48 um across and 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1
make_tracks TopMetal2

# Sort the macros into copies and banks by their generate indexes
set macro_master [[lindex $macros 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
if {[llength $macros] != 12} {
  error "floorplan: expected 12 macros, found [llength $macros]"
}
foreach inst $macros {
  set indexes [regexp -all -inline {\[([0-9]+)\]} [string map {\\ {}} [$inst getName]]]
  set numbers {}
  foreach {whole number} $indexes { lappend numbers $number }
  if {[llength $numbers] >= 2} {
    lassign [lrange $numbers end-1 end] copy bank
  } elseif {[llength $numbers] == 1} {
    set copy [expr {[lindex $numbers 0] / 3}]
    set bank [expr {[lindex $numbers 0] % 3}]
  } else {
    error "floorplan: no copy and bank index in [$inst getName]"
  }
  if {[info exists slot($copy,$bank)]} {
    error "floorplan: two macros for copy $copy bank $bank"
  }
  set slot($copy,$bank) $inst
}

# Stack the rows from the north edge down
# Pin edges sit on row boundaries, so the channels keep whole rows.
set core_left $margin_x
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set halo $::env(MACRO_HALO)
set back_gap [expr {2 * $halo}]
set channel [expr {($core_height - $::env(NORTH_BAND) - $::env(SOUTH_BAND) - 4 * $macro_height - $back_gap) / 2.0}]
if {$channel < 40} {
  error "floorplan: channels of [format %.1f $channel] um leave no room for the channel logic"
}
set row_top(0) [expr {$core_top - $::env(NORTH_BAND)}]
set row_bottom(0) [expr {$core_bottom + [snap [expr {$row_top(0) - $macro_height - $core_bottom}] $row_height]}]
set row_top(1) [expr {$core_bottom + [snap [expr {$row_bottom(0) - $channel - $core_bottom}] $row_height]}]
set row_bottom(1) [expr {$row_top(1) - $macro_height}]
set row_top(2) [expr {$row_bottom(1) - $back_gap}]
set row_bottom(2) [expr {$core_bottom + [snap [expr {$row_top(2) - $macro_height - $core_bottom}] $row_height]}]
set row_top(3) [expr {$core_bottom + [snap [expr {$row_bottom(2) - $channel - $core_bottom}] $row_height]}]
set row_bottom(3) [expr {$row_top(3) - $macro_height}]
set orientation(0) R0
set orientation(1) MX
set orientation(2) R0
set orientation(3) MX

# Space the banks from the west column east
set bank_gap $::env(BANK_GAP)
set east_column [expr {$core_width - $::env(WEST_COLUMN) - 3 * $macro_width - 2 * $bank_gap}]
if {$bank_gap < $::env(MIN_BANK_GAP) || $east_column < 40} {
  error "floorplan: bank gap [format %.1f $bank_gap] um and east column [format %.1f $east_column] um do not fit"
}
for {set bank 0} {$bank < 3} {incr bank} {
  set bank_left($bank) [expr {$core_left + [snap [expr {$::env(WEST_COLUMN) + $bank * ($macro_width + $bank_gap)}] $site_width]}]
}

# Place the macros, fixed
for {set copy 0} {$copy < 4} {incr copy} {
  for {set bank 0} {$bank < 3} {incr bank} {
    set inst $slot($copy,$bank)
    place_macro -macro_name [$inst getName] -location [list $bank_left($bank) $row_bottom($copy)] \
      -orientation $orientation($copy) -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: copy %d bank %d at (%.3f, %.3f) %s  %s" $copy $bank \
      $bank_left($bank) $row_bottom($copy) $orientation($copy) [$inst getName]]
  }
}
puts [format "floorplan: north band %.1f, channel A %.1f, back-to-back gap %.1f, channel B %.1f, south band %.1f um" \
  [expr {$core_top - $row_top(0)}] [expr {$row_bottom(0) - $row_top(1)}] [expr {$row_bottom(1) - $row_top(2)}] \
  [expr {$row_bottom(2) - $row_top(3)}] [expr {$row_bottom(3) - $core_bottom}]]
puts [format "floorplan: west column %.1f, bank gap %.1f, east column %.1f um" \
  [expr {$bank_left(0) - $core_left}] [expr {$bank_left(1) - $bank_left(0) - $macro_width}] \
  [expr {$core_left + $core_width - $bank_left(2) - $macro_width}]]

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Clear the bank gaps of rows
# They carry the only routes across a macro row below Metal5, and rails there would have no strap.
set cleared 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  for {set bank 0} {$bank < 2} {incr bank} {
    set gap_left [expr {round(($bank_left($bank) + $macro_width) * $dbu)}]
    set gap_right [expr {round($bank_left([expr {$bank + 1}]) * $dbu)}]
    if {[$row_box xMin] >= $gap_left && [$row_box xMax] <= $gap_right} {
      odb::dbRow_destroy $row
      incr cleared
      break
    }
  }
}
puts "floorplan: $cleared row pieces cleared from the bank gaps"

# Place every port where the pin order puts it
source $::env(FLOW_DIR)/pin_order.tcl
set pin_order [read_pin_order $::env(PIN_ORDER)]
set ordered_names [lmap pin $pin_order {lindex $pin 0}]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $ordered_names $name] < 0} {
    error "floorplan: port $name has no place in the pin order"
  }
}
foreach pin $pin_order {
  lassign $pin name edge offset layer
  if {[llength [get_ports -quiet $name]] != 1} {
    error "floorplan: the pin order names $name, which is no port"
  }
  switch $edge {
    west  { set location [list 0 $offset] }
    east  { set location [list $die_width $offset] }
    south { set location [list $offset 0] }
    north { set location [list $offset $die_height] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}
puts "floorplan: [llength $pin_order] pins placed from the pin order"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_db $::env(DB_OUT)
