# Scan chain description and checks

# Trace each chain from its scan_in port through flops, lockup latches and buffers to scan_out.
# Sourced by check_floorplan.tcl, whose fail and pass procedures it uses.

proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find the next chain cell or the scan_out port behind a net, through repair buffers
proc next_element {net output_port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set buffers {}
    foreach current $frontier {
      if {[lsearch -exact [$current getBTerms] $output_port] >= 0} {
        return port
      }
      foreach iterm [chain_loads $current] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match sg13g2_sdf* $master] && $pin eq "SCD") ||
            ($master eq $::env(SCAN_LOCKUP_CELL) && $pin eq "D")} {
          return $iterm
        }
        if {[regexp {^sg13g2_buf} $master]} {
          set output [[[$iterm getInst] findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend buffers $output
          }
        }
      }
    }
    set frontier $buffers
  }
  return NULL
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return "open"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {gcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "open"
}

set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# Scan chains of $::env(DESIGN): one block a chain, cells from scan_in to scan_out."
puts $chain_file "# Position 1 takes the first bit shifted in; the last position drives scan_out first."
puts $chain_file "# Lockup latches hold no bit and are listed where they sit."

set lengths {}
set seen [dict create]
set chain_faults {}
set all_scan 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr all_scan
  }
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set input_port "NULL"
  set output_port "NULL"
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq "scan_in\[$chain\]"} { set input_port $bterm }
    if {[$bterm getName] eq "scan_out\[$chain\]"} { set output_port $bterm }
  }
  if {$input_port eq "NULL" || $output_port eq "NULL" || [$input_port getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no scan ports"
    continue
  }
  set net [$input_port getNet]
  set length 0
  set entries {}
  set previous_clock ""
  set last_flop ""
  set reached 0
  for {set step 0} {$step < 100000} {incr step} {
    set next [next_element $net $output_port]
    if {$next eq "port"} {
      set reached 1
      break
    }
    if {$next eq "NULL"} {
      break
    }
    set inst [$next getInst]
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[string match sg13g2_sdf* $master]} {
      set clock [clock_port [$inst findITerm CLK]]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        lappend chain_faults "chain $chain passes from $previous_clock to $clock at $name without a lockup latch"
      }
      if {[dict exists $seen $name]} {
        lappend chain_faults "$name is reached twice"
        break
      }
      dict set seen $name $chain
      incr length
      lappend entries [format "%5d %-6s %s" $length $clock $name]
      set previous_clock $clock
      set last_flop $name
      set net [[$inst findITerm Q] getNet]
    } elseif {$master eq $::env(SCAN_LOCKUP_CELL)} {
      set clock [clock_port [$inst findITerm GATE_N]]
      if {$clock ne $previous_clock} {
        lappend chain_faults "lockup $name opens on $clock, not on the launching $previous_clock"
      }
      lappend entries [format "%5s %-6s %s" - $clock "$name (lockup)"]
      set previous_clock ""
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$reached} {
    lappend chain_faults "chain $chain breaks after $length flops"
  }
  if {$last_flop ne "" && [string match $::env(SCAN_SYNC_FIRST) $last_flop]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage $last_flop"
  }
  lappend lengths $length
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length"
  foreach entry $entries {
    puts $chain_file $entry
  }
}
close $chain_file

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {[dict size $seen] != $all_scan} {
  lappend chain_faults "[dict size $seen] of $all_scan scan flops are on chains"
}
if {$shortest == 0 || ($longest - $shortest) > 0.02 * $shortest} {
  lappend chain_faults "chain lengths $shortest to $longest differ by more than 2%"
}
if {[llength $chain_faults]} {
  fail "chains: [llength $chain_faults] faults, such as [lrange $chain_faults 0 3]"
} else {
  pass "chains: $::env(SCAN_CHAINS) of $shortest to $longest flops, every scan flop on one, lockups at every clock change"
}
