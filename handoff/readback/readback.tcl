# Read-back of the block as a macro in a small top, at one corner

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(BLOCK_LEF)
read_liberty $::env(STDCELL_LIB)
read_liberty $::env(BLOCK_LIB)
read_verilog $::env(TOP_VERILOG)
link_design $::env(TOP)
source $::env(READBACK_SDC)
set corner $::env(CORNER)

# Place the block with a margin for the registers on every side
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst block]
set macro_width [expr {[[$macro getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$macro getMaster] getHeight] / double($dbu)}]
set margin 40.32
set die_width [expr {$macro_width + 2 * $margin}]
set die_height [expr {$macro_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2.88 3.78 [expr {$die_width - 2.88}] [expr {$die_height - 3.78}]] -site CoreSite
source $::env(PLATFORM_DIR)/make_tracks.tcl
place_macro -macro_name block -location [list $margin $margin] -orientation R0
cut_rows -halo_width_x 2 -halo_width_y 2

# Place the registers next to the pins they serve, then the clock and reset pins of the top
global_placement -skip_io -density 0.6
place_pins -hor_layers Metal3 -ver_layers Metal2
detailed_placement
check_placement

# Estimate the wires from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc pin_group {name} {
  switch -regexp -- $name {
    {^ing_} { return ingress }
    {^egr_} { return egress }
    {^axi_} { return axi }
    {^(tms|tdi|trst_n|tdo|tdo_en)$} { return tap }
    {^(scan_|test_mode)} { return scan }
    {^(rst_n|aresetn)$} { return reset }
  }
  return other
}

proc pin_clock {group} {
  return [dict get {ingress clk egress clk scan clk reset clk axi aclk tap tck} $group]
}

proc pin_arrival {path_end pin_name} {
  foreach point [get_property $path_end points] {
    if {[get_full_name [get_property $point pin]] eq $pin_name} {
      return [get_property $point arrival]
    }
  }
  return ""
}

set report [open $::env(REPORT_OUT) w]
proc say {text} {
  puts $text
  puts $::report $text
}

# Report setup and hold of every path in the top
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
say "corner $corner"
say "section slack"
say [format "setup worst slack %.3f ns, total negative %.3f ns" $setup_worst [total_negative_slack -max]]
say [format "hold worst slack %.3f ns, total negative %.3f ns" $hold_worst [total_negative_slack -min]]
set failures 0
if {$setup_worst < 0} { incr failures; say "FAIL setup" }
if {$hold_worst < 0} { incr failures; say "FAIL hold" }

# Compare each block pin's path in the top with its group's budget
say "section budgets"
array set worst_share {}
array set worst_setup {}
array set worst_hold {}
array set checked {}
set unconstrained {}
foreach pin [get_pins block/*] {
  set name [get_property $pin lib_pin_name]
  set full [get_full_name $pin]
  set direction [get_property $pin direction]
  if {$name in {clk aclk tck}} {
    continue
  }
  set group [pin_group $name]
  # Take every figure from a path before the next search, which frees it
  set through [expr {$direction eq "input" ? "-to" : "-through"}]
  set late [lindex [find_timing_paths $through $pin -path_delay max] 0]
  if {$late eq ""} {
    lappend unconstrained $name
    continue
  }
  set setup [get_property $late slack]
  set arrival [pin_arrival $late $full]
  set early [lindex [find_timing_paths $through $pin -path_delay min] 0]
  set hold [expr {$early ne "" ? [get_property $early slack] : 1e9}]
  if {$direction eq "input"} {
    set share $arrival
  } else {
    set period [get_property [get_clocks [pin_clock $group]] period]
    set share [expr {$period - 0.21 - $setup - $arrival}]
  }
  set key "$group $direction"
  incr checked($key)
  if {![info exists worst_share($key)] || $share > [lindex $worst_share($key) 0]} {
    set worst_share($key) [list $share $name]
  }
  if {![info exists worst_setup($key)] || $setup < [lindex $worst_setup($key) 0]} {
    set worst_setup($key) [list $setup $name]
  }
  if {![info exists worst_hold($key)] || $hold < [lindex $worst_hold($key) 0]} {
    set worst_hold($key) [list $hold $name]
  }
}
say [format "%-8s %-6s %5s %7s %7s %-20s %8s %8s" group dir pins budget share "worst pin" setup hold]
foreach key [lsort [array names checked]] {
  lassign $key group direction
  lassign $worst_share($key) share name
  set budget $::pin_budget($group)
  set hold [lindex $worst_hold($key) 0]
  say [format "%-8s %-6s %5d %7.3f %7.3f %-20s %8.3f %8s" $group $direction $checked($key) $budget $share $name \
    [lindex $worst_setup($key) 0] [if {$hold < 1e8} {format %.3f $hold} else {string cat none}]]
  if {$share > $budget} {
    incr failures
    say "FAIL $group $direction: $name takes [format %.3f $share] ns of a $budget ns budget"
  }
}
set pin_setup {1e9 -}
set pin_hold {1e9 -}
foreach key [array names checked] {
  if {[lindex $worst_setup($key) 0] < [lindex $pin_setup 0]} { set pin_setup $worst_setup($key) }
  if {[lindex $worst_hold($key) 0] < [lindex $pin_hold 0]} { set pin_hold $worst_hold($key) }
}
say [format "block pins: worst setup slack %.3f ns (%s), worst hold slack %.3f ns (%s)" {*}$pin_setup {*}$pin_hold]
say "pins without a timing arc at this corner: [llength $unconstrained] ([lsort $unconstrained])"

# Show the worst paths
say "section paths"
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $::env(REPORT_OUT)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $::env(REPORT_OUT)
set report [open $::env(REPORT_OUT) a]
say [expr {$failures ? "readback: FAIL $corner, $failures checks" : "readback: PASS $corner"}]
close $report
