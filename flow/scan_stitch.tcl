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

# Order flops along a serpentine of horizontal bands, south to north or north to south
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
proc path_order {flops band direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$direction * ($y / $band)}]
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

# Give each chain a strip of the die, west to east, with lengths that differ by one flop at most
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
}
proc cut_strips {flops sizes} {
  set strips {}
  set start 0
  foreach size $sizes {
    lappend strips [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $strips
}
set main_by_x [lsort -integer -index 1 [dict get $by_clock $main_clock]]

# Hand each other clock's flops, as one run, to the chain whose strip holds their centre
set strips [cut_strips $main_by_x $lengths]
set runs [dict create]
set sizes $lengths
dict for {clock members} $by_clock {
  if {$clock eq $main_clock} continue
  set run [path_order $members $band 1]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $run {lindex $flop 1}]] / [llength $run]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap flop $run {lindex $flop 2}]] / [llength $run]}]
  set chain 0
  while {$chain < $chain_count - 1 && $centre_x > [lindex $strips $chain end 1]} {
    incr chain
  }
  if {[llength $run] > [lindex $sizes $chain] - 2} {
    error "scan_stitch: $clock has [llength $run] flops, more than one chain holds"
  }
  lset sizes $chain [expr {[lindex $sizes $chain] - [llength $run]}]
  dict lappend runs $chain [list $clock $run $centre_x $centre_y]
}

# Run each chain north through the west half of its strip and back south through the east half,
# so that it begins and ends at the south edge beside its scan pins
set chains {}
foreach strip [cut_strips $main_by_x $sizes] {
  set half [expr {[llength $strip] / 2}]
  lappend chains [concat [path_order [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [path_order [lrange $strip $half end] $band -1]]
}

# Splice each run in where its chain passes nearest to it, between two flops of the main clock,
# and never after a synchronizer's first stage
proc splice_blocked {members at} {
  if {$at < 1 || $at > [llength $members] - 1} {
    return 1
  }
  set before [lindex $members [expr {$at - 1}]]
  return [expr {[synchronizer_first $before] || [lindex $before 3] ne $::main_clock ||
    [lindex $members $at 3] ne $::main_clock}]
}
dict for {chain entries} $runs {
  set members [lindex $chains $chain]
  foreach entry $entries {
    lassign $entry clock run centre_x centre_y
    set best 1
    set best_distance -1
    for {set index 1} {$index < [llength $members]} {incr index} {
      lassign [lindex $members $index] inst x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set at $best
    set shift 0
    while {[splice_blocked $members $at]} {
      incr shift
      set at [expr {$at + ($shift % 2 ? $shift : -$shift)}]
      if {$shift > 2 * [llength $members]} {
        error "scan_stitch: no place in chain $chain for the $clock run away from a synchronizer's first stage"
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
    set members [linsert $members $at {*}$run]
  }
  lset chains $chain $members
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
  lassign [lindex $members 0] first first_x first_y
  lassign [lindex $members end] last last_x last_y
  set in_box [$input_port getBBox]
  set out_box [$output_port getBBox]
  puts [format "scan_stitch: chain %2d, %d flops, first flop %.0f um from scan_in, last %.0f um from scan_out" \
    $chain [llength $members] \
    [expr {(abs($first_x - [$in_box xCenter]) + abs($first_y - [$in_box yCenter])) / double($dbu)}] \
    [expr {(abs($last_x - [$out_box xCenter]) + abs($last_y - [$out_box yCenter])) / double($dbu)}]]
}
global_connect
puts "scan_stitch: $flop_count flops in $chain_count chains, $lockups lockup latches"
