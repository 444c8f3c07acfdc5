# Scan chain tracing of a stitched database

set chain_count $::env(SCAN_CHAINS)
set sync_pattern $::env(SCAN_SYNC_FIRST)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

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
        error "chain_trace: chain $chain ends at [$object getName]"
      }
      return $members
    }
    if {$kind eq "open"} {
      error "chain_trace: chain $chain is open after [llength $members] elements"
    }
    lappend members $object
    if {[llength $members] > 100000} { error "chain_trace: chain $chain loops" }
    set net [[$object findITerm Q] getNet]
  }
}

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
  puts $channel "# Scan chains of $::env(DESIGN) traced on the routed layout: one block a chain, cells from scan_in to scan_out."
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
    error "chain_trace: [llength $faults] chain faults, such as [lrange $faults 0 3]"
  }
  puts "chain_trace: $::chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops written to $file_name"
}
