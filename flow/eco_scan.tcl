# Scan chains after a functional ECO

set chain_count $::env(SCAN_CHAINS)
set sync_pattern $::env(SCAN_SYNC_FIRST)

# Find the scan input pin of a chain element: SCD of a flop, D of a lockup latch
proc scan_input {inst} {
  set iterm [$inst findITerm SCD]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm D]
  }
  return $iterm
}

# Follow a net through buffers, delay cells and inverter pairs to the next chain element or scan_out
# Repair rebuffers a flop's output with pairs of inverters, and a scan input may hang behind them.
proc next_element {net} {
  set queue [list [list $net 0]]
  set seen [list $net]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] current inverted
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]] && !$inverted} {
        return [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {!$inverted && (($pin eq "SCD" && [regexp {^sg13g2_sdf} $master]) || ($pin eq "D" && [regexp {^sg13g2_dllrq} $master]))} {
        return [list element $inst]
      }
      set output "NULL"
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [$inst findITerm X]
        set parity $inverted
      } elseif {[regexp {^sg13g2_inv} $master]} {
        set output [$inst findITerm Y]
        set parity [expr {!$inverted}]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ni $seen} {
        lappend seen [$output getNet]
        lappend queue [list [$output getNet] $parity]
      }
    }
  }
  return [list open {}]
}

# Trace every chain from its scan_in port
proc trace_chain {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    lassign [next_element $net] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        error "eco_scan: chain $chain ends at [$object getName]"
      }
      return $members
    }
    if {$kind eq "open"} {
      error "eco_scan: chain $chain is open after [llength $members] elements"
    }
    lappend members $object
    if {[llength $members] > 100000} { error "eco_scan: chain $chain loops" }
    set net [[$object findITerm Q] getNet]
  }
}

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

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "open"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {gcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [plain_name $inst]
    }
  }
  return "open"
}

# Trace the chains again and write their description, in the form of the floorplan check's
proc write_chains {file_name} {
  set channel [open $file_name w]
  puts $channel "# Scan chains of $::env(DESIGN) after the ECO: one block a chain, cells from scan_in to scan_out."
  puts $channel "# Position 1 takes the first bit shifted in; the last position drives scan_out first."
  puts $channel "# Lockup latches hold no bit and are listed where they sit."
  set faults {}
  set lengths {}
  set on_chains 0
  for {set chain 0} {$chain < $::chain_count} {incr chain} {
    set members [trace_chain $chain]
    set entries {}
    set length 0
    set previous ""
    foreach inst $members {
      set name [plain_name $inst]
      if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        set clock [clock_port [$inst findITerm CLK]]
        if {$previous ne "" && $clock ne $previous} {
          lappend faults "chain $chain passes from $previous to $clock at $name without a lockup latch"
        }
        incr length
        lappend entries [format "%5d %-6s %s" $length $clock $name]
        set previous $clock
      } else {
        lappend entries [format "%5s %-6s %s" - [clock_port [$inst findITerm GATE_N]] "$name (lockup)"]
        set previous ""
      }
    }
    if {[string match $::sync_pattern [plain_name [lindex $members end]]]} {
      lappend faults "chain $chain ends on a synchronizer's first stage"
    }
    incr on_chains $length
    lappend lengths $length
    puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length"
    foreach entry $entries {
      puts $channel $entry
    }
  }
  close $channel
  set scan_flops 0
  foreach inst [$::block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} { incr scan_flops }
  }
  if {$on_chains != $scan_flops} {
    lappend faults "$on_chains of $scan_flops scan flops are on chains"
  }
  if {[tcl::mathfunc::max {*}$lengths] > 1.02 * [tcl::mathfunc::min {*}$lengths]} {
    lappend faults "chain lengths differ by more than 2%"
  }
  if {[llength $faults]} {
    error "eco_scan: [llength $faults] chain faults, such as [lrange $faults 0 3]"
  }
  puts "eco_scan: $::chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops written to $file_name"
}
