# Power grid of tsf_slice

source $::env(FLOW_DIR)/load.tcl

# Strap widths for 1.25 x 130 mW = 163 mW, 135 mA a rail at 1.2 V, fed at three taps an edge
# TopMetal1 groups of three 8 um straps every 100 um give 0.09 ohm/sq upright, and Metal5 straps
# of 1.6 um every 22.68 um with the rails give 0.9 ohm/sq across. By hand, spreading from a tap
# costs about 7 mV and the run to the middle of the core 1 mV. The grid analysis of the placed
# design found more, 12 mV on VDD and 13 mV on VSS at 60 mW, in the densest logic beside the
# macro rows. Wider Metal5 straps cost more routing than they saved in drop.

# Join every supply pin, the SRAM's array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails, TopMetal1 strap groups up and Metal5 straps across
# Rails reach TopMetal1 through via stacks, because Metal5 runs parallel to them.
set m5_width $::env(PDN_M5_WIDTH)
set m5_pitch $::env(PDN_M5_PITCH)
set tm1_width $::env(PDN_TM1_WIDTH)
set tm1_step $::env(PDN_TM1_STEP)
set tm1_pitch $::env(PDN_TM1_PITCH)
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
for {set strap 0} {$strap < $::env(PDN_TM1_GROUP)} {incr strap} {
  add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -spacing [expr {$tm1_pitch / 2 - $tm1_width}] -offset [expr {$tm1_pitch / 4 + $strap * $tm1_step}] \
    -starts_with POWER -extend_to_boundary
}

# Run the Metal5 straps between rails, clear of the rails' via stacks
set row_height 3.78
set m5_core_width $::env(PDN_M5_CORE_WIDTH)
add_pdn_stripe -grid core -layer Metal5 -width $m5_core_width -pitch $m5_pitch \
  -offset [expr {$row_height / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(PDN_RAIL_VIA_COLUMNS)
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Name the parallel pair too, or the grid builder takes every row for an unjoined channel
add_pdn_connect -grid core -layers {Metal1 Metal5}

# Cross the SRAM supply pins on Metal4 with Metal5 straps
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -starts_with POWER -halo $::env(MACRO_HALO)
add_pdn_stripe -grid sram -layer Metal5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Make no supply pins here, since the taps below are the only ones
pdngen -dont_add_pins

# Find the TopMetal1 strap groups of each rail
proc strap_groups {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set centres {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set groups {}
  set group {}
  foreach centre [lsort -real -unique $centres] {
    if {[llength $group] && $centre - [lindex $group end] > 2 * $::env(PDN_TM1_STEP)} {
      lappend groups [list [lindex $group 0] [lindex $group end]]
      set group {}
    }
    lappend group $centre
  }
  if {[llength $group]} {
    lappend groups [list [lindex $group 0] [lindex $group end]]
  }
  return $groups
}

# Put three taps a rail on each of the north and south edges, each a TopMetal1 pad on one
# group of its own rail's straps, so that no TopMetal1 shape joins straps of both rails
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set tap_size $::env(TAP_SIZE)
set tm1 [$tech findLayer TopMetal1]
set tap_file [open $::env(TAP_FILE) w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set groups [strap_groups $net_name]
  if {[llength $groups] < 3} {
    error "pdn: $net_name has [llength $groups] TopMetal1 strap groups, three taps need three"
  }
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $term setIoType INOUT
  set wire [odb::dbSWire_create $net ROUTED]
  set sources {}
  foreach share $::env(TAP_SHARES) {
    set target [expr {$die_width * $share}]
    set best {}
    foreach group $groups {
      set centre [expr {([lindex $group 0] + [lindex $group 1]) / 2.0}]
      if {$best eq "" || abs($centre - $target) < abs($best - $target)} {
        set best $centre
      }
    }
    foreach {edge y0 y1} [list north [expr {$die_top - $tap_size}] $die_top south 0 $tap_size] {
      set x0 [expr {round(($best - $tap_size / 2.0) * $dbu / 10) * 10}]
      set x1 [expr {$x0 + round($tap_size * $dbu)}]
      set y_low [expr {round($y0 * $dbu)}]
      set y_high [expr {round($y1 * $dbu)}]
      odb::dbSBox_create $wire $tm1 $x0 $y_low $x1 $y_high STRIPE
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $tm1 $x0 $y_low $x1 $y_high
      $pin setPlacementStatus FIRM
      set x_centre [expr {($x0 + $x1) / 2.0 / $dbu}]
      set y_centre [expr {($y_low + $y_high) / 2.0 / $dbu}]
      lappend sources [format {["TopMetal1", %.3f, %.3f]} $x_centre $y_centre]
      puts [format "pdn: %s tap %s at (%.3f, %.3f)" $net_name $edge $x_centre $y_centre]
    }
  }
  puts $tap_file "sources.$net_name = \[[join $sources {, }]\]"
}
close $tap_file

write_db $::env(DB_OUT)
