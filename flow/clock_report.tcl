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

# Note the registers on each clock's falling edge, whose clock pins rise at the half period
set fall_edges [dict create]
foreach clock [get_clocks -filter "is_virtual == 0" *] {
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    dict set fall_edges [get_full_name $pin] [expr {[get_property $clock period] / 2.0}]
  }
}

# Report the latest arrival at a group of clock pins, less the time of their active edge
proc report_group {label pins} {
  set values {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set edge [expr {[dict exists $::fall_edges $name] ? [dict get $::fall_edges $name] : 0.0}]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend values [expr {$arrival - $edge}]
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

report_line "corner $corner, $parasitics wires, times in ns"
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

# Report every rising-edge register of each clock
foreach clock {clk aclk tck} {
  report_group "all $clock registers" [all_registers -clock $clock -edge_triggered -clock_pins]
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
close $report
