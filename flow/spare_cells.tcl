# Spare cells and revision straps

set db [ord::get_db]
set block [ord::get_db_block]

proc spare_plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc signal_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "spare_cells: [spare_plain_name $inst] has no signal pin"
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare_cells: no cell $name"
  }
  return $master
}

# Find the clock port behind a flop's clock pin, through clock gates, buffers and inverters
proc spare_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {gcp_} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  error "spare_cells: no clock port behind [spare_plain_name $inst]"
}

# Read the cell mix of a cluster: role, cell, count
set mix {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] role cell count
  lappend mix [list $role [spare_master $cell] $count]
}
set channel_delays $::env(SPARE_CHANNEL_DELAYS)
set tie_fanout $::env(SPARE_TIE_FANOUT)
set low_master [spare_master sg13g2_tielo]
set high_master [spare_master sg13g2_tiehi]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the cluster places of each unit among its registers, by k-means from an even start along x
proc cluster_anchors {flops count} {
  set points [lsort -real -index 1 [lmap inst $flops {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }]]
  set total [llength $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points [expr {int(($index + 0.5) * $total / $count)}]] inst x y
    lappend centres [list $x $y]
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point inst x y
      set nearest [nearest_centre $centres $x $y]
      lassign [lindex $sums $nearest] sum_x sum_y members
      lset sums $nearest [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
    }
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $sums $index] sum_x sum_y members
      if {$members} {
        lset centres $index [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      }
    }
  }
  # Anchor each cluster on the register nearest its centre, which lies in a placeable part
  set anchors {}
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set best ""
    foreach point $points {
      lassign $point inst x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend anchors $best
  }
  return $anchors
}

proc nearest_centre {centres x y} {
  set nearest 0
  set best -1
  set index 0
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set distance [expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  return $nearest
}

# Create one cluster beside its anchor register, with every input on a tie cell and every output open
proc place_beside {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

set spare_count 0
set spare_area 0
set tie_count 0
set cluster_total 0
foreach entry $::env(SPARE_PLAN) {
  lassign [split $entry :] unit count pattern
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    if {[string match $pattern [spare_plain_name $inst]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] < $count} {
    error "spare_cells: [llength $flops] registers match $pattern for $count clusters of $unit"
  }
  set number 0
  foreach anchor [cluster_anchors $flops $count] {
    incr number
    set prefix "spare_${unit}_$number"
    set clock_net [[spare_clock_port $anchor] getNet]

    # Reset a spare flop with its anchor, so that a fix that makes it a register needs no new reset wire
    set reset_net [[$anchor findITerm RESET_B] getNet]
    if {$reset_net eq "NULL"} {
      error "spare_cells: [spare_plain_name $anchor] has no reset net"
    }

    # Make the cluster's cells
    set low_inputs {}
    set high_inputs {}
    set untouched {}
    foreach item $mix {
      lassign $item role master cells
      if {$role eq "delay" && $unit in $channel_delays} {
        set cells [expr {2 * $cells}]
      }
      for {set index 0} {$index < $cells} {incr index} {
        set inst [odb::dbInst_create $block $master "${prefix}_${role}_$index"]
        place_beside $inst $anchor
        incr spare_count
        incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
        # Leave a spare diode's pin open for the wire that needs it
        foreach iterm [expr {$role eq "diode" ? {} : [$inst getITerms]}] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
          switch -- [$mterm getName] {
            CLK { $iterm connect $clock_net }
            RESET_B { $iterm connect $reset_net }
            SCE { $iterm connect $scan_enable }
            SCD {}
            default { lappend low_inputs $iterm }
          }
        }
        # Hold a spare flop's scan input at its own output until the chains are stitched
        if {[$master getName] eq "sg13g2_sdfrbpq_1"} {
          set output [odb::dbNet_create $block "${prefix}_${role}_${index}_q"]
          [$inst findITerm Q] connect $output
          [$inst findITerm SCD] connect $output
        } else {
          lappend untouched $inst
        }
      }
    }

    # Tie the inputs, each tie cell to no more loads than the fanout limit
    foreach {level master inputs} [list low $low_master $low_inputs high $high_master $high_inputs] {
      set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
      for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block $master "${prefix}_tie_${level}_$tie"]
        place_beside $inst $anchor
        lappend untouched $inst
        set net [odb::dbNet_create $block "${prefix}_${level}_$tie"]
        [signal_iterm $inst] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
          $iterm connect $net
        }
        incr tie_count
        incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
      }
    }
    # Keep repair off the cluster, apart from its flops, which the clock tree builder connects
    foreach inst $untouched {
      $inst setDoNotTouch 1
    }
    puts [format "spare_cells: %-26s beside %s on %s, reset %s" $prefix [spare_plain_name $anchor] [$clock_net getName] [$reset_net getName]]
    incr cluster_total
  }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "spare_cells: %d clusters, %d spare cells and %d tie cells, %.0f um2" \
  $cluster_total $spare_count $tie_count [expr {$spare_area / double($dbu * $dbu)}]]

# Put the unused tie cell of every revision strap beside the one in service
set straps 0
foreach inst [$block getInsts] {
  set name [spare_plain_name $inst]
  if {![regexp {^revision_strap\.strap\[(\d+)\]\.tie_(high|low)$} $name -> bit level]} continue
  set output [signal_iterm $inst]
  if {[$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2} continue
  set other_name "revision_strap.strap\[$bit\].tie_[expr {$level eq "high" ? "low" : "high"}]"
  set other [$block findInst $other_name]
  if {$other eq "NULL"} {
    set other [$block findInst [string map {[ \\[ ] \\]} $other_name]]
  }
  if {$other eq "NULL"} {
    error "spare_cells: no $other_name beside $name"
  }
  set box [$inst getBBox]
  $other setLocation [$box xMax] [$box yMin]
  $other setPlacementStatus PLACED
  incr straps
}
if {$straps != 4} {
  error "spare_cells: $straps revision straps in service, 4 expected"
}
puts "spare_cells: $straps revision straps, each tie cell beside its opposite"
