# Metal change of release 2.1: forced idle per egress port, on the spare cells of 2.0

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/route_capacity.tcl
source $::env(FLOW_DIR)/metal_edit.tcl

set start_cells [cell_record $block]
set report [open $::env(REPORT_DIR)/force_idle.txt w]

proc note {text} {
  puts "force_idle: $text"
  puts $::report $text
}

# Find one instance by its name, with * as the only wildcard, and of a master if given
proc find_inst {pattern {master *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]] && [string match $master [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "force_idle: [llength $found] cells match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "force_idle: [plain_name $inst]/$pin has no net"
  }
  return [$iterm getNet]
}

proc register_q {pattern} {
  return [pin_net [find_inst "$pattern\$*" sg13g2_sdf*] Q]
}

# Follow a net to the one cell of a master that it enters on a pin
proc load_cell {net master pin} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] getName] eq $master &&
        [[$iterm getMTerm] getName] eq $pin} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "force_idle: [plain_name $net] enters [llength $found] cells $master on $pin, one expected"
  }
  return [lindex $found 0]
}

proc load_output {net master pin} {
  return [[signal_output [load_cell $net $master $pin]] getNet]
}

proc expect_pin {inst pin net} {
  if {[pin_net $inst $pin] ne $net} {
    error "force_idle: [plain_name $inst]/$pin is on [plain_name [pin_net $inst $pin]], not [plain_name $net]"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of the cells on a list of nets, drivers and loads alike
proc nets_centre {nets} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Find the existing nets of the change
# The register file decodes its held word address; the change taps these terms of it.
for {set bit 0} {$bit < 10} {incr bit} {
  set address($bit) [register_q "registers.held_address\\\[$bit\\\]"]
}
set held_write [register_q registers.held_write]
set strobe_0 [register_q "registers.held_strobe\\\[0\\\]"]
set reply_capture [register_q registers.reply_capture]
set address_0_low [load_output $address(0) sg13g2_inv_1 A]
set address_9_8_zero [load_output $address(8) sg13g2_nor2_1 A]
expect_pin [load_cell $address(8) sg13g2_nor2_1 A] B $address(9)
# Word addresses 0x008 to 0x00B below the map windows, low while bits 7:2 are 0000_10
set address_7_2_low [load_output $address(2) sg13g2_nand3b_1 A_N]
expect_pin [load_cell $address(2) sg13g2_nand3b_1 A_N] C $address(3)
# The access check: not_writable is high where no writable register is addressed, and feeds
# both the write error and the readable term of the read error
set write_check [load_cell $held_write sg13g2_o21ai_1 B1]
set not_writable [pin_net $write_check A2]
set write_error [[signal_output $write_check] getNet]
set access_error [load_output $write_error sg13g2_nand2_1 A]
set write_access [load_output $access_error sg13g2_nor3_1 C]
set write_access_low [load_output $write_access sg13g2_inv_1 A]
# The read value is taken while reply_capture is high and the hand-off is not cleared
set read_load_low [load_output $reply_capture sg13g2_nand2_2 B]
for {set bit 0} {$bit < 4} {incr bit} {
  set held_data($bit) [register_q "registers.held_data\\\[$bit\\\]"]
  set read_held($bit) [find_inst "registers.read_held\\\[$bit\\\]\$*" sg13g2_sdf*]
}
for {set port 0} {$port < 4} {incr port} {
  set equipped($port) [register_q "egress\\\[$port\\\].select.equipped\\\[2\\\]"]
  set merge_equipped($port) [find_inst "egress\\\[$port\\\].select.merge_equipped\$*" sg13g2_sdf*]
  expect_pin $merge_equipped($port) D $equipped($port)
}
foreach name {address_0_low address_9_8_zero address_7_2_low not_writable access_error write_access_low read_load_low} {
  note "net $name: [plain_name [set $name]]"
}

# Find the free spare cells by role, cluster and place
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_.+_\d+)_([a-z_]+)_(\d+)$} [plain_name $inst] -> cluster role index]} {
    lappend spares [list $inst $cluster $role]
  }
}
note "[llength $spares] spare cells"
set used {}

proc take_spare {role point {cluster *}} {
  lassign $point x y
  set best ""
  foreach spare $::spares {
    lassign $spare inst spare_cluster spare_role
    if {$spare_role ne $role || ![string match $cluster $spare_cluster] || [lsearch -exact $::used $inst] >= 0} continue
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "force_idle: no free spare $role in $cluster"
  }
  lappend ::used $best
  return $best
}

# A NAND from a spare nand2, or from a spare o21ai whose A2 stays tied low
proc take_nand {point} {
  lassign $point x y
  set nand [take_spare nand $point]
  set or_and [take_spare or_and $point]
  lassign [centre $nand] nand_x nand_y
  lassign [centre $or_and] or_and_x or_and_y
  if {abs($or_and_x - $x) + abs($or_and_y - $y) < abs($nand_x - $x) + abs($nand_y - $y)} {
    set ::used [lsearch -all -inline -exact -not $::used $nand]
    return [list $or_and A1 B1]
  }
  set ::used [lsearch -all -inline -exact -not $::used $or_and]
  return [list $nand A B]
}

# Trace a reset pin's net back through buffers to its source cell
proc reset_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [pin_net $driver A]
  }
  return "NULL"
}

# Connect a pin to a net, off its tie cell or old net, and note every net that needs new wires
set touched {}
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "force_idle: [plain_name $inst] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "force_idle: net $name exists"
  }
  return $net
}

proc output_net {inst name} {
  set net [new_net $name]
  hook $inst [[[signal_output $inst] getMTerm] getName] $net
  return $net
}

proc place_of {inst} {
  lassign [centre $inst] x y
  return [format "(%.1f, %.1f)" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc use {inst what} {
  $inst setDoNotTouch 0
  note "[plain_name $inst] [[$inst getMaster] getName] [place_of $inst]: $what"
}

global_route -start_incremental

# Register bits: spare flops on the core reset, with the load mux and strong buffer of their cluster
# Each bit's flop is weighed by twice its distance from the held write data, for the data, the
# write enable and the read-back, and once by its distance from its port's select stage.
set core_reset [reset_source [pin_net [find_inst "registers.idle_byte\\\[0\\\]\$*" sg13g2_sdf*] RESET_B]]
set sum_x 0
set sum_y 0
for {set bit 0} {$bit < 4} {incr bit} {
  lassign [centre [find_inst "registers.held_data\\\[$bit\\\]\$*" sg13g2_sdf*]] x y
  incr sum_x $x
  incr sum_y $y
}
set decode_x [expr {$sum_x / 4}]
set decode_y [expr {$sum_y / 4}]
set flops {}
foreach spare $spares {
  lassign $spare inst cluster role
  if {$role eq "flop" && [reset_source [pin_net $inst RESET_B]] eq $core_reset} {
    lassign [centre $inst] x y
    lappend flops [list $inst $cluster [expr {abs($x - $decode_x) + abs($y - $decode_y)}]]
  }
}
set flops [lrange [lsort -integer -index 2 $flops] 0 7]
if {[llength $flops] < 4} {
  error "force_idle: [llength $flops] spare flops on the core reset"
}
proc arrangements {items count} {
  if {$count == 0} {
    return [list {}]
  }
  set result {}
  foreach item $items {
    foreach rest [arrangements [lsearch -all -inline -exact -not $items $item] [expr {$count - 1}]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}
set indices {}
for {set index 0} {$index < [llength $flops]} {incr index} {
  lappend indices $index
}
set best ""
foreach order [arrangements $indices 4] {
  set cost 0
  foreach port {0 1 2 3} index $order {
    lassign [lindex $flops $index] flop cluster distance
    lassign [centre $flop] x y
    lassign [centre $merge_equipped($port)] target_x target_y
    incr cost [expr {2 * $distance + abs($x - $target_x) + abs($y - $target_y)}]
  }
  if {$best eq "" || $cost < $best_cost} {
    set best $order
    set best_cost $cost
  }
}
foreach port {0 1 2 3} index $best {
  lassign [lindex $flops $index] flop cluster
  set force_flop($port) $flop
  set force_mux($port) [take_spare mux [centre $flop] $cluster]
  set force_buffer($port) [take_spare buf_strong [centre $flop] $cluster]
  lappend used $flop
}

# Address decode of FORCE_IDLE, word 0x00A
set point [nets_centre [list $address(1) $address_0_low $address_7_2_low $address_9_8_zero]]
lassign [take_nand $point] cell in_a in_b
use $cell "address bits 1:0 = 10, low active"
hook $cell $in_a $address(1)
hook $cell $in_b $address_0_low
set address_1_0_low [output_net $cell force_idle_address_1_0_low]
set cell [take_spare nor $point]
use $cell "address bits 7:0 = 0000_1010"
hook $cell A $address_7_2_low
hook $cell B $address_1_0_low
set address_7_0 [output_net $cell force_idle_address_7_0]
lassign [take_nand $point] cell in_a in_b
use $cell "FORCE_IDLE addressed, low active"
hook $cell $in_a $address_7_0
hook $cell $in_b $address_9_8_zero
set selected_low [output_net $cell force_idle_selected_low]
set cell [take_spare inv $point]
use $cell "FORCE_IDLE addressed"
hook $cell A $selected_low
set selected [output_net $cell force_idle_selected]

# Make the address writable and readable: both read not_writable
set checks {}
foreach iterm [$not_writable getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend checks [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}
set point [nets_centre [list $not_writable $selected_low]]
lassign [take_nand $point] cell in_a in_b
use $cell "writable register or FORCE_IDLE addressed, low active"
hook $cell $in_a $not_writable
hook $cell $in_b $selected_low
set writable [output_net $cell force_idle_writable]
set cell [take_spare inv $point]
use $cell "no writable register addressed"
hook $cell A $writable
set checked_not_writable [output_net $cell force_idle_not_writable]
foreach check $checks {
  lassign $check inst pin
  note "[plain_name $inst]/$pin moved from [plain_name $not_writable]"
  hook $inst $pin $checked_not_writable
}

# Write enable: a write access to FORCE_IDLE with byte lane 0
set point [nets_centre [list $selected $strobe_0 $write_access_low]]
lassign [take_nand $point] cell in_a in_b
use $cell "FORCE_IDLE addressed with lane 0, low active"
hook $cell $in_a $selected
hook $cell $in_b $strobe_0
set lane_low [output_net $cell force_idle_lane_0_low]
set cell [take_spare nor $point]
use $cell "FORCE_IDLE write"
hook $cell A $write_access_low
hook $cell B $lane_low
set write_low_drive [output_net $cell force_idle_write_gate]
# Drive the enable of the four load muxes, which stand up to 500 um apart, from a strong buffer
set cell [take_spare buf_strong [centre $cell]]
use $cell "FORCE_IDLE write to the four load muxes"
hook $cell A $write_low_drive
set write_enable [output_net $cell force_idle_write]

# Read value load of FORCE_IDLE
set point [nets_centre [list $read_load_low $selected_low]]
set cell [take_spare nor $point]
use $cell "FORCE_IDLE read value taken"
hook $cell A $read_load_low
hook $cell B $selected_low
set read_take [output_net $cell force_idle_read_take]

# Give each read value bit the spare a21oi that makes the four wires to read_held shortest, with an
# inverter of the same cluster where one is free
set candidates {}
foreach spare $spares {
  lassign $spare inst cluster role
  if {$role eq "and_or" && [lsearch -exact $used $inst] < 0} {
    lassign [centre $inst] x y
    set distance 0
    for {set bit 0} {$bit < 4} {incr bit} {
      lassign [centre $read_held($bit)] target_x target_y
      incr distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    }
    lappend candidates [list $inst $cluster $distance]
  }
}
set candidates [lrange [lsort -integer -index 2 $candidates] 0 5]
set indices {}
for {set index 0} {$index < [llength $candidates]} {incr index} {
  lappend indices $index
}
set best_read ""
foreach order [arrangements $indices 4] {
  set cost 0
  foreach bit {0 1 2 3} index $order {
    lassign [centre [lindex $candidates $index 0]] x y
    lassign [centre $read_held($bit)] target_x target_y
    incr cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
  }
  if {$best_read eq "" || $cost < $best_read_cost} {
    set best_read $order
    set best_read_cost $cost
  }
}
foreach bit {0 1 2 3} index $best_read {
  lassign [lindex $candidates $index] read_gate($bit) read_cluster($bit)
  lappend used $read_gate($bit)
}
for {set bit 0} {$bit < 4} {incr bit} {
  if {[catch {take_spare inv [centre $read_gate($bit)] $read_cluster($bit)} read_inverter($bit)]} {
    set read_inverter($bit) [take_spare inv [centre $read_held($bit)]]
  }
}

# Register bits, their load, read-back and select gate
for {set port 0} {$port < 4} {incr port} {
  set flop $force_flop($port)
  use $flop "FORCE_IDLE\[$port\], reset [plain_name [pin_net $flop RESET_B]]"
  set bit [pin_net $flop Q]
  set cell $force_mux($port)
  use $cell "FORCE_IDLE\[$port\] load"
  hook $cell A0 $bit
  hook $cell A1 $held_data($port)
  hook $cell S $write_enable
  hook $flop D [output_net $cell "force_idle_next\[$port\]"]

  # Take the read value's bit, whose next state is the old one or the register bit
  set old_next [pin_net $read_held($port) D]
  set cell $read_gate($port)
  use $cell "read value bit $port, low active"
  hook $cell A1 $read_take
  hook $cell A2 $bit
  hook $cell B1 $old_next
  set next_low [output_net $cell "force_idle_read_low\[$port\]"]
  set cell $read_inverter($port)
  use $cell "read value bit $port"
  hook $cell A $next_low
  hook $read_held($port) D [output_net $cell "force_idle_read\[$port\]"]

  # Drive the wire to the select stage from the flop's cluster
  set cell $force_buffer($port)
  use $cell "FORCE_IDLE\[$port\] to the select stage"
  hook $cell A $bit
  set force [output_net $cell "force_idle\[$port\]"]
  set cell [take_spare mux [centre $merge_equipped($port)]]
  use $cell "port $port equipped unless forced"
  hook $cell A0 $equipped($port)
  hook $cell S $force
  hook $merge_equipped($port) D [output_net $cell "force_idle_equipped\[$port\]"]
  lassign [centre $flop] x y
  lassign [centre $merge_equipped($port)] target_x target_y
  note "port $port: FORCE_IDLE\[$port\] on [plain_name $flop], [format %.0f [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]] um from its select stage"
}

# Revision 4 on the straps
set strap_nets [restrap $block $::env(METAL_REVISION)]

# Restore don't-touch, drop the old wires of every touched net, and route them
foreach inst $used {
  $inst setDoNotTouch 1
}
# A tie net whose every load moved away is removed, and its tie cell's output left open like a spare's
set rerouted {}
set opened 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0 && [[[lindex $iterms 0] getInst] getMaster] ne "NULL" &&
      [string match sg13g2_tie* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    note "tie net [plain_name $net] drives nothing now and is removed"
    set tie [[lindex $iterms 0] getInst]
    set hold [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    [lindex $iterms 0] disconnect
    $tie setDoNotTouch $hold
    odb::dbNet_destroy $net
    incr opened
    continue
  }
  lappend rerouted [plain_name $net]
}
global_route -end_incremental
set violations [route_changes]
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt

# Count the spares taken, by role
set roles [dict create]
foreach inst $used {
  regexp {_([a-z_]+)_\d+$} [plain_name $inst] -> role
  dict incr roles $role
}
note "spares used: [llength $used] ([join [lmap {role count} $roles {string cat $role " " $count}] {, }])"
note "nets routed again: [expr {[llength $rerouted] + [llength $strap_nets]}], tie nets removed: $opened"

# List the spares in service for the spare map
set channel [open $::env(REPORT_DIR)/spares_used.txt w]
foreach inst [lsort [lmap inst $used {plain_name $inst}]] {
  puts $channel $inst
}
close $channel

check_cells_unchanged $block $start_cells
if {$violations} {
  error "force_idle: the router leaves $violations violations"
}
close $report

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(NETLIST_OUT)
