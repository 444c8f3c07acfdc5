# Edits of a change of metal alone

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal_edit: [plain_name $inst] has no output"
}

# Note every cell's master, place and orientation
proc cell_record {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Stop on any cell added, removed, moved, turned or resized since the record
proc check_cells_unchanged {block start_cells} {
  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      lappend faults "added $name"
    } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend faults "changed $name"
    }
  }
  if {[llength $faults] || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "metal_edit: cells changed: [lrange $faults 0 9]"
  }
}

# Read the revision from the straps in service, as a dict of bit to its two tie cells
proc strap_pairs {block} {
  set straps [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^revision_strap\.strap\[(\d+)\]\.tie_(high|low)$} [plain_name $inst] -> bit level]} {
      dict set straps $bit $level $inst
    }
  }
  if {[dict size $straps] != 4} {
    error "metal_edit: [dict size $straps] revision straps, 4 expected"
  }
  return $straps
}

proc strap_revision {straps} {
  set revision 0
  dict for {bit pair} $straps {
    set high_net [[signal_output [dict get $pair high]] getNet]
    set low_net [[signal_output [dict get $pair low]] getNet]
    set high_used [expr {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1}]
    set low_used [expr {$low_net ne "NULL" && [llength [$low_net getITerms]] > 1}]
    if {$high_used == $low_used} {
      error "metal_edit: strap $bit has [expr {$high_used ? "both" : "neither"}] of its tie cells in service"
    }
    set revision [expr {$revision | ($high_used << $bit)}]
  }
  return $revision
}

# Move each strap bit that differs onto the tie cell beside it, drop the old wire, and return the nets
proc restrap {block target} {
  set straps [strap_pairs $block]
  set revision [strap_revision $straps]
  puts "metal_edit: revision $revision on the straps, $target wanted"
  set changed {}
  dict for {bit pair} $straps {
    set now [expr {($revision >> $bit) & 1}]
    set wanted [expr {($target >> $bit) & 1}]
    if {$now == $wanted} continue
    set from [signal_output [dict get $pair [expr {$now ? "high" : "low"}]]]
    set to [signal_output [dict get $pair [expr {$wanted ? "high" : "low"}]]]
    # Lift the straps' don't-touch for the change alone
    foreach inst [list [$from getInst] [$to getInst]] {
      $inst setDoNotTouch 0
    }
    set net [$from getNet]
    $from disconnect
    if {[$to getNet] ne "NULL"} {
      set open_net [$to getNet]
      $to disconnect
      if {[llength [$open_net getITerms]] == 0 && [llength [$open_net getBTerms]] == 0} {
        odb::dbNet_destroy $open_net
      }
    }
    $to connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach inst [list [$from getInst] [$to getInst]] {
      $inst setDoNotTouch 1
    }
    lappend changed [plain_name $net]
    puts "metal_edit: bit $bit from [plain_name [$from getInst]] to [plain_name [$to getInst]] on [plain_name $net]"
  }
  if {![llength $changed]} {
    error "metal_edit: the straps already give revision $target"
  }
  return $changed
}

# Route the changed nets in detail and count the router's violations
proc route_changes {} {
  detailed_route -bottom_routing_layer $::env(DETAIL_ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORT_DIR)/route_drc.rpt -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) -verbose 1
  set channel [open $::env(REPORT_DIR)/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $violations
}
