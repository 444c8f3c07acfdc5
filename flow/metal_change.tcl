# Metal change: revision straps

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/route_capacity.tcl

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc strap_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "metal_change: [plain_name $inst] has no output"
}

# Note every cell's master and place, so that the stage can show it moved and added nothing
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Read the revision from the straps in service
set straps [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^revision_strap\.strap\[(\d+)\]\.tie_(high|low)$} [plain_name $inst] -> bit level]} {
    dict set straps $bit $level $inst
  }
}
if {[dict size $straps] != 4} {
  error "metal_change: [dict size $straps] revision straps, 4 expected"
}
set revision 0
dict for {bit pair} $straps {
  set high_net [[strap_output [dict get $pair high]] getNet]
  set low_net [[strap_output [dict get $pair low]] getNet]
  set high_used [expr {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1}]
  set low_used [expr {$low_net ne "NULL" && [llength [$low_net getITerms]] > 1}]
  if {$high_used == $low_used} {
    error "metal_change: strap $bit has [expr {$high_used ? "both" : "neither"}] of its tie cells in service"
  }
  set revision [expr {$revision | ($high_used << $bit)}]
}
set target $::env(METAL_REVISION)
puts "metal_change: revision $revision on the straps, $target wanted"

# Move each bit that differs onto the tie cell beside it, and drop the old wire
global_route -start_incremental
set changed {}
dict for {bit pair} $straps {
  set now [expr {($revision >> $bit) & 1}]
  set wanted [expr {($target >> $bit) & 1}]
  if {$now == $wanted} continue
  set from [strap_output [dict get $pair [expr {$now ? "high" : "low"}]]]
  set to [strap_output [dict get $pair [expr {$wanted ? "high" : "low"}]]]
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
  puts "metal_change: bit $bit from [plain_name [$from getInst]] to [plain_name [$to getInst]] on [plain_name $net]"
}
if {![llength $changed]} {
  error "metal_change: the straps already give revision $target"
}
global_route -end_incremental

# Route the changed nets in detail
detailed_route -bottom_routing_layer $::env(DETAIL_ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORT_DIR)/route_drc.rpt -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) -verbose 1
set channel [open $::env(REPORT_DIR)/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt

# Stop on any cell added, removed, moved or resized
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
  error "metal_change: cells changed: [lrange $faults 0 9]"
}
if {$violations} {
  error "metal_change: the router leaves $violations violations"
}
puts "metal_change: [llength $changed] nets changed and routed again, no cell added, moved or resized"

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(NETLIST_OUT)
