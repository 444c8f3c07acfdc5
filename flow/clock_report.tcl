# Clock skew and insertion delay at one corner

source $::env(FLOW_DIR)/load.tcl

set corner [lindex $corners 0]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  estimate_parasitics -$parasitics
} else {
  read_spef [string map [list %CORNER% $corner] $parasitics]
}
set report [open $::env(REPORT_OUT) w]

proc report_line {text} {
  puts $::report $text
  puts "clock_report: $text"
}

# Note the registers on each clock's falling edge, which count from the half period
set fall_edges [dict create]
foreach clock [get_clocks -filter "is_virtual == 0" *] {
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    dict set fall_edges [get_full_name $pin] [expr {[get_property $clock period] / 2.0}]
  }
}

# Take a pin's latency midway between its early and late arrival from the clock edge that works the register
# The sign-off takes it so. The late arrival alone carries the tree's whole late derate, about 0.11 ns on clk at slow.
proc latency {pin clock} {
  set name [get_full_name $pin]
  set source [expr {[dict exists $::fall_edges $name] ? "v" : "^"}]
  set edge [expr {[dict exists $::fall_edges $name] ? [dict get $::fall_edges $name] : 0.0}]
  with_output_to_variable text { report_arrival -digits 6 $pin }
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> from mark rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$mark ne $source || ($clock ne "" && $from ne $clock)} {
      continue
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        return [expr {($early + $late) / 2.0 - $edge}]
      }
    }
  }
  return ""
}

# Report the latency of a group of clock pins
proc report_group {label pins {clock ""}} {
  set values {}
  foreach pin $pins {
    set value [latency $pin $clock]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    report_line [format "%-28s none" $label]
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  report_line [format "%-28s %5d %8.3f %8.3f %8.3f %8.3f %8.3f" $label [llength $values] $mean $low $high \
    [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
}

# Find the registers that a port reaches, or that reach a port
proc port_registers {direction ports} {
  set pins {}
  foreach path [find_timing_paths $direction $ports -group_path_count 100000 -endpoint_path_count 1] {
    set point [get_property $path [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]]
    foreach pin [get_pins -of_objects [get_cells -of_objects $point]] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

# State what the figures rest on, since the sign-off reads its own extraction
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  set wires "$parasitics estimates"
} else {
  set channel [open [string map [list %CORNER% $corner] $parasitics]]
  set program unknown
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*PROGRAM "([^"]*)"} $line -> program]} {
      break
    }
  }
  close $channel
  set wires "parasitics $parasitics from $program"
}
report_line "corner $corner, $wires, times in ns; latency midway between early and late arrival and clock rows\
  without macros or clock gates, as the sign-off takes them, whose figures differ by its own extraction"
report_line [format "%-28s %5s %8s %8s %8s %8s %8s" group pins mean min max skew "off mean"]

# Report the macros against the DOUT and write registers beside them
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
report_group "macro A_CLK, B_CLK" [get_pins -of_objects $macros -filter "name == A_CLK || name == B_CLK"]
report_group "macro BIST clocks" [get_pins -of_objects $macros -filter "name =~ *_BIST_CLK"]
report_group "DOUT registers" [get_pins slot_memory.macro*.dout*/CLK]
report_group "W2 and read address" [get_pins {slot_memory.macro*.w2_*/CLK slot_memory.macro*.read_address*/CLK}]

# Report the registers on port paths, by interface
report_group "ingress inputs" [port_registers -from [get_ports {ing_*}]]
report_group "egress outputs" [port_registers -to [get_ports {egr_*}]]
report_group "AXI inputs" [port_registers -from [get_ports {axi_*}]]
report_group "AXI outputs" [port_registers -to [get_ports {axi_*}]]
report_group "TAP inputs" [port_registers -from [get_ports {tms tdi}]]
report_group "TAP outputs" [port_registers -to [get_ports {tdo tdo_en}]]

# Report every register of each clock, latches included, leaving out the macros and clock gates
foreach clock {clk aclk tck} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $output clocks]]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  report_group "all $clock registers" $pins $clock
}

# Report the scan enable tree: depth, cells and arrival at the scan flops
set sinks {}
set levels 0
set buffers 0
set frontier [list [get_nets -of_objects [get_ports scan_en]]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  if {[llength $next]} {
    incr levels
  }
  set frontier $next
}
set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
set arrivals [lsearch -all -inline -regexp $arrivals {^-?[0-9.eE+-]+$}]
report_line [format "scan_en tree: %d buffers and inverters in %d levels, %d loads, arrival %.3f to %.3f ns" \
  $buffers $levels [llength $sinks] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
# Report the clk tree by level: cells, loads, wire and arrival at the cell outputs
# A level holds the buffers, inverters and gates at one depth from the pin. Wire is the drawn length
# where the net is routed, and half the perimeter of its pins otherwise. Gate outputs are left out of
# the arrival range, whose latest arrival there follows the enable.
proc net_wire {net} {
  set db_net [sta::sta_to_db_net $net]
  set wire [$db_net getWire]
  if {$wire ne "NULL" && ![catch {$wire getLength} length]} {
    return [expr {$length / double($::dbu)}]
  }
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}
proc net_capacitance {net} {
  with_output_to_variable text { report_net -digits 6 [get_full_name $net] }
  set wire 0.0
  set pins 0.0
  regexp {Wire capacitance: ([0-9.]+(?:[eE][-+]?[0-9]+)?)} $text -> wire
  regexp {Pin capacitance: ([0-9.]+(?:[eE][-+]?[0-9]+)?)} $text -> pins
  return [list $wire $pins]
}
report_line [format "%-5s %6s %6s %9s %9s %9s %8s %8s  %s" "level" cells sinks "wire um" "wire pF" "pins pF" \
  "arr min" "arr max" "cells used"]
set frontier [list [get_nets -of_objects [get_ports clk]]]
set level 0
set total_wire 0.0
set total_capacitance 0.0
while {[llength $frontier]} {
  set next {}
  set cells [dict create]
  set sinks 0
  set wire 0.0
  set wire_capacitance 0.0
  set pin_capacitance 0.0
  set arrivals {}
  foreach net $frontier {
    set wire [expr {$wire + [net_wire $net]}]
    lassign [net_capacitance $net] net_wire_capacitance net_pin_capacitance
    set wire_capacitance [expr {$wire_capacitance + $net_wire_capacitance}]
    set pin_capacitance [expr {$pin_capacitance + $net_pin_capacitance}]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
        dict incr cells [get_property $cell ref_name]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set arrival [get_property $output arrival_max_rise]
        if {![get_property $cell is_clock_gate] && [string is double -strict $arrival]} {
          lappend arrivals $arrival
        }
        lappend next [get_nets -of_objects $output]
      } else {
        incr sinks
      }
    }
  }
  set count [tcl::mathop::+ 0 {*}[dict values $cells]]
  set used [join [lmap {name number} [lsort -stride 2 -index 1 -integer -decreasing $cells] {format "%s %d" [string map {sg13g2_ ""} $name] $number}] ", "]
  report_line [format "%-5d %6d %6d %9.0f %9.3f %9.3f %8s %8s  %s" $level $count $sinks $wire $wire_capacitance $pin_capacitance \
    [expr {[llength $arrivals] ? [format %.3f [tcl::mathfunc::min {*}$arrivals]] : "-"}] \
    [expr {[llength $arrivals] ? [format %.3f [tcl::mathfunc::max {*}$arrivals]] : "-"}] $used]
  set total_wire [expr {$total_wire + $wire}]
  set total_capacitance [expr {$total_capacitance + $wire_capacitance + $pin_capacitance}]
  set frontier $next
  incr level
}
report_line [format "clk tree: %d levels of cells, %.0f um of wire, %.3f pF switched on the clock nets" \
  [expr {$level - 1}] $total_wire $total_capacitance]
close $report
