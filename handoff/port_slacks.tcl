# Slack of every block port with plain port delays

# Time each port from the edge of its clock at the clock pin, without the reference pins of the block's own constraints
proc port_clock {name} {
  switch -regexp -- $name {
    {^(axi_|aresetn)} { return aclk }
    {^(tms|tdi|trst_n|tdo|tdo_en)$} { return tck }
  }
  return clk
}

# Leave out the clocks, and the resets, which the block bounds by path delays of their own
set compared {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in {clk aclk tck rst_n aresetn} || $direction ni {input output}} {
    continue
  }
  if {$direction eq "input"} {
    set_input_delay 0 -clock [port_clock $name] $port
  } else {
    set_output_delay 0 -clock [port_clock $name] $port
  }
  lappend compared $name
}

# Write the worst setup and hold slack of each port
set slacks [open $::env(SLACKS_OUT) w]
puts $slacks "# port direction setup hold"
foreach name $compared {
  set port [get_ports $name]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set late [lindex [find_timing_paths $side $port -path_delay max] 0]
  set setup [expr {$late ne "" ? [format %.4f [get_property $late slack]] : "none"}]
  set early [lindex [find_timing_paths $side $port -path_delay min] 0]
  set hold [expr {$early ne "" ? [format %.4f [get_property $early slack]] : "none"}]
  puts $slacks "$name [get_property $port direction] $setup $hold"
}
close $slacks
puts "slacks: [llength $compared] ports written to $::env(SLACKS_OUT)"
