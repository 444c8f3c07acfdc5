# Scan chains after a functional ECO

source $::env(FLOW_DIR)/chain_trace.tcl

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [trace_chain $chain]
}
proc flop_count {members} {
  set count 0
  foreach inst $members {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}
puts "eco_scan: lengths before [lmap members $chains {flop_count $members}]"

# A flop may stand beside another only where both are plain clk flops
set main_clock [clock_source [[lindex $chains 0 [expr {[llength [lindex $chains 0]] / 2}]] findITerm CLK]]
proc plain_clk_flop {inst} {
  return [expr {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]] &&
    [clock_source [$inst findITerm CLK]] eq $::main_clock}]
}
proc splice_cost {members at place} {
  set before [centre [lindex $members [expr {$at - 1}]]]
  set after [centre [lindex $members $at]]
  return [expr {[distance $before $place] + [distance $place $after] - [distance $before $after]}]
}
proc may_splice {members at} {
  if {$at < 1 || $at > [llength $members] - 1} { return 0 }
  set before [lindex $members [expr {$at - 1}]]
  set after [lindex $members $at]
  return [expr {[plain_clk_flop $before] && [plain_clk_flop $after] &&
    ![string match $::sync_pattern [plain_name $before]]}]
}

# Splice a flop into a chain where it adds the least wire: between elements at-1 and at
proc splice {chain inst} {
  set members [lindex $::chains $chain]
  set place [centre $inst]
  set best -1
  set best_cost 0
  for {set at 1} {$at < [llength $members]} {incr at} {
    if {![may_splice $members $at]} continue
    set cost [splice_cost $members $at $place]
    if {$best < 0 || $cost < $best_cost} {
      set best $at
      set best_cost $cost
    }
  }
  if {$best < 0} { error "eco_scan: no place in chain $chain for [plain_name $inst]" }
  set after [lindex $members $best]
  set after_input [scan_input $after]
  set feed [$after_input getNet]
  set own_input [scan_input $inst]
  $own_input disconnect
  $own_input connect $feed
  $after_input disconnect
  $after_input connect [[$inst findITerm Q] getNet]
  lset ::chains $chain [linsert $members $best $inst]
}

# Take a flop out of its chain, joining its neighbours
proc unsplice {chain at} {
  set members [lindex $::chains $chain]
  set inst [lindex $members $at]
  set after [lindex $members [expr {$at + 1}]]
  set feed [[scan_input $inst] getNet]
  set after_input [scan_input $after]
  set old [$after_input getNet]
  $after_input disconnect
  $after_input connect $feed
  lappend ::released_scan_nets $old
  set own_input [scan_input $inst]
  $own_input disconnect
  $own_input connect [[$inst findITerm Q] getNet]
  lset ::chains $chain [lreplace $members $at $at]
  return $inst
}
set released_scan_nets {}

# Give each chain the x range of its clk flops, and splice each new flop into the chain of its strip
set bounds {}
foreach members $chains {
  set xs [lmap inst $members {lindex [centre $inst] 0}]
  lappend bounds [tcl::mathfunc::max {*}$xs]
}
proc strip_of {x} {
  for {set chain 0} {$chain < $::chain_count - 1} {incr chain} {
    if {$x <= [lindex $::bounds $chain]} { return $chain }
  }
  return [expr {$::chain_count - 1}]
}
foreach inst $new_flops {
  splice [strip_of [lindex [centre $inst] 0]] $inst
}
puts "eco_scan: lengths with the new flops [lmap members $chains {flop_count $members}]"

# Move flops across strip boundaries until every chain holds its share
set total 0
foreach members $chains { incr total [flop_count $members] }
set targets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend targets [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set flows {}
set surplus 0
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  incr surplus [expr {[flop_count [lindex $chains $chain]] - [lindex $targets $chain]}]
  lappend flows $surplus
}
set moved 0
for {set boundary 0} {$boundary < $chain_count - 1} {incr boundary} {
  set flow [lindex $flows $boundary]
  if {$flow == 0} continue
  set from [expr {$flow > 0 ? $boundary : $boundary + 1}]
  set to [expr {$flow > 0 ? $boundary + 1 : $boundary}]
  for {set count 0} {$count < abs($flow)} {incr count} {
    # Take the flop nearest the boundary that may leave its place in the chain
    set members [lindex $chains $from]
    set best -1
    set best_x 0
    for {set at 1} {$at < [llength $members] - 1} {incr at} {
      set inst [lindex $members $at]
      if {![plain_clk_flop $inst] || [string match $sync_pattern [plain_name $inst]]} continue
      if {![plain_clk_flop [lindex $members [expr {$at - 1}]]] || ![plain_clk_flop [lindex $members [expr {$at + 1}]]]} continue
      set x [lindex [centre $inst] 0]
      set key [expr {$flow > 0 ? $x : -$x}]
      if {$best < 0 || $key > $best_x} {
        set best $at
        set best_x $key
      }
    }
    if {$best < 0} { error "eco_scan: no flop of chain $from can move" }
    splice $to [unsplice $from $best]
    incr moved
  }
}
set lengths [lmap members $chains {flop_count $members}]
puts "eco_scan: $moved flops moved across strip boundaries, lengths after [join $lengths { }]"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > $shortest * 1.02} {
  error "eco_scan: the longest chain ($longest) is more than 2% above the shortest ($shortest)"
}

# Remove hold buffers that fed a scan input no more
set removed_scan [sweep_dead $released_scan_nets]
puts "eco_scan: [llength $removed_scan] buffers removed from old scan paths"
set removed_gates [concat $removed_gates $removed_scan]

