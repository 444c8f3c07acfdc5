# Scan chain stitching by place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set latch_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set tie_master [$db findMaster sg13g2_tiehi]

# Find the clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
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
      set input [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      set input [$inst findITerm A]
    } else {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return "open"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops with their clock and place
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  lappend flops [list $inst $x $y [clock_source [$inst findITerm CLK]]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: $flop_count scan flops for $chain_count chains"
}

# Order the main clock's flops along a serpentine of horizontal bands, south to north
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
proc path_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set ordered {}
  foreach item [lsort -command {apply {{a b} {
    foreach field {0 1} {
      set order [expr {[lindex $a $field] - [lindex $b $field]}]
      if {$order != 0} { return [expr {$order < 0 ? -1 : 1}] }
    }
    return 0
  }}} $keyed] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}
set by_clock [dict create]
foreach flop $flops {
  dict lappend by_clock [lindex $flop 3] $flop
}
set main_clock ""
dict for {clock members} $by_clock {
  if {$main_clock eq "" || [llength $members] > [llength [dict get $by_clock $main_clock]]} {
    set main_clock $clock
  }
}
set ordered [path_order [dict get $by_clock $main_clock] $band]

# Keep a synchronizer's first stage off the ends of a clock's run and off chain ends, because its
# output may feed only its own second stage in service, and a lockup latch or scan_out has no
# multiplexer that test_mode and scan_en close
set sync_pattern $::env(SCAN_SYNC_FIRST)
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
proc synchronizer_first {flop} {
  return [string match $::sync_pattern [plain_name [lindex $flop 0]]]
}

# Splice each other clock's flops in as one run where the path passes nearest to them, inside
# one chain, so that every chain begins and ends on the main clock and changes clock twice at most
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
}
dict for {clock members} $by_clock {
  if {$clock eq $main_clock} continue
  set run [path_order $members $band]
  set sum_x 0
  set sum_y 0
  foreach flop $run {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  set centre_x [expr {$sum_x / [llength $run]}]
  set centre_y [expr {$sum_y / [llength $run]}]
  set best 0
  set best_distance -1
  for {set index 0} {$index < [llength $ordered]} {incr index} {
    lassign [lindex $ordered $index] inst x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set start 0
  foreach length $lengths {
    if {$best < $start + $length} break
    incr start $length
  }
  if {[llength $run] > $length - 2} {
    error "scan_stitch: $clock has [llength $run] flops, more than one chain holds"
  }
  set first [expr {$start + 1}]
  set last [expr {$start + $length - 1 - [llength $run]}]
  set at [expr {min(max($best, $first), $last)}]
  set shift 0
  while {[synchronizer_first [lindex $ordered [expr {$at - 1}]]]} {
    incr shift
    set at [expr {$at + ($shift % 2 ? $shift : -$shift)}]
    if {$at < $first || $at > $last} {
      error "scan_stitch: no place in chain for the $clock run away from a synchronizer's first stage"
    }
  }
  set end [expr {[llength $run] - 1}]
  for {set index $end} {$index >= 0 && [synchronizer_first [lindex $run $index]]} {incr index -1} {}
  if {$index < 0} {
    error "scan_stitch: the $clock run holds synchronizer first stages only"
  }
  if {$index != $end} {
    set tail [lindex $run $end]
    lset run $end [lindex $run $index]
    lset run $index $tail
  }
  set ordered [linsert $ordered $at {*}$run]
}

# Cut the path into chains that differ by one flop at most
set chains {}
set start 0
foreach length $lengths {
  lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}

# End no chain on a synchronizer's first stage
set fixed_chains {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index >= 0 && [string match $sync_pattern [plain_name [lindex $chain $index 0]]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan_stitch: a chain of synchronizer stages only"
  }
  if {$index != $last} {
    set tail [lindex $chain $last]
    lset chain $last [lindex $chain $index]
    lset chain $index $tail
  }
  lappend fixed_chains $chain
}
set chains $fixed_chains

proc bus_port {block name index} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq "$name\[$index\]"} {
      return $bterm
    }
  }
  error "scan_stitch: no port $name\[$index\]"
}

proc output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_scan"]
    $output connect $net
  }
  return $net
}

# Wire each chain from its scan_in port to its scan_out port
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  set input_port [bus_port $block scan_in $chain]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $input_port connect $net
  }
  set previous ""
  set position 0
  foreach member $members {
    lassign $member inst x y domain
    set scan_input [$inst findITerm SCD]

    # Put a lockup latch between clock domains, open while the launching clock is low
    if {$previous ne "" && [lindex $previous 3] ne $domain} {
      set launch [lindex $previous 0]
      set name "scan_lockup_${chain}_$position"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      lassign [centre $launch] latch_x latch_y
      $latch setLocation $latch_x $latch_y
      $latch setPlacementStatus PLACED
      $tie setLocation $latch_x $latch_y
      $tie setPlacementStatus PLACED
      set release [odb::dbNet_create $block "${name}_release"]
      [$tie findITerm L_HI] connect $release
      [$latch findITerm RESET_B] connect $release
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      incr lockups
    }

    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst]
    set previous $member
    incr position
  }

  # Take the scan_out port off its tie and onto the last flop
  set output_port [bus_port $block scan_out $chain]
  set old_net [$output_port getNet]
  $output_port disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $output_port connect $net
  puts [format "scan_stitch: chain %2d, %d flops, from %s" $chain [llength $members] [lindex $members 0 3]]
}
global_connect
puts "scan_stitch: $flop_count flops in $chain_count chains, $lockups lockup latches"
