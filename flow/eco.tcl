# Functional ECO on the routed layout

source $::env(FLOW_DIR)/load.tcl
set db [ord::get_db]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Escape the brackets of a name as the database holds them, so that netlist and parasitics agree
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Index instances and nets by their plain names
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [plain_name $inst] $inst
}
set net_by_name [dict create]
foreach net [$block getNets] {
  dict set net_by_name [plain_name $net] $net
}
proc find_inst {name} {
  if {![dict exists $::inst_by_name $name]} {
    error "eco: no instance $name in the layout"
  }
  return [dict get $::inst_by_name $name]
}

# Keep the start: every instance, its place and its status
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "eco: start layout with [dict size $start_status] instances"

# Keep each signal net's pins, to find the nets that the ECO changes
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_pins [$net getName] [net_pins $net]
}

# Take the fill out, so that new cells find free sites, and route globally from the start's guides
source $::env(FLOW_DIR)/repair_limits.tcl
source $::env(FLOW_DIR)/route_capacity.tcl
remove_fillers
global_route -start_incremental

# Read the plan of the cone comparison
set plan_channel [open $::env(ECO_PLAN)]
set plan_lines {}
foreach line [split [read $plan_channel] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  lappend plan_lines $line
}
close $plan_channel

# Resolve a reference of the plan to a net of the layout
proc reference_net {reference} {
  set kind [lindex $reference 0]
  switch -- $kind {
    port {
      set bterm [$::block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} { error "eco: no port [lindex $reference 1]" }
      return [$bterm getNet]
    }
    pin {
      set iterm [[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_[lindex $reference 2]_[llength [$::block getNets]]"]
        $iterm connect $net
      }
      return $net
    }
    net {
      set name [lindex $reference 1]
      if {![dict exists $::net_by_name $name]} { error "eco: no net $name in the layout" }
      return [dict get $::net_by_name $name]
    }
    new {
      return [dict get $::net_by_name [lindex $reference 1]]
    }
  }
  error "eco: unknown reference $reference"
}

# Create the added registers as scan flops, and the copied gates with their output nets
set scan_enable [[$block findBTerm scan_en] getNet]
set new_insts {}
set new_flops {}
set homes [dict create]
set flop_clocks {}
foreach line $plan_lines {
  switch -- [lindex $line 0] {
    register {
      lassign $line kind name master home
      set scan_master [$db findMaster [regsub {^sg13g2_df} $master sg13g2_sdf]]
      if {$scan_master eq "NULL"} { error "eco: $master has no scan twin" }
      set inst [odb::dbInst_create $block $scan_master [escaped $name]]
      dict set inst_by_name $name $inst
      set net [odb::dbNet_create $block [escaped "${name}_q"]]
      dict set net_by_name "${name}_q" $net
      [$inst findITerm Q] connect $net
      [$inst findITerm SCD] connect $net
      [$inst findITerm SCE] connect $scan_enable
      lappend new_insts $inst
      lappend new_flops $inst
      dict set homes [$inst getName] $home
    }
    cell {
      lassign $line kind name master pin output home
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      dict set inst_by_name $name $inst
      set net [odb::dbNet_create $block $output]
      dict set net_by_name $output $net
      [$inst findITerm $pin] connect $net
      lappend new_insts $inst
      dict set homes [$inst getName] $home
    }
  }
}

# Connect inputs, and take changed register pins off their old cones
set released_nets {}
foreach line $plan_lines {
  switch -- [lindex $line 0] {
    cell {
      set inst [find_inst [lindex $line 1]]
      foreach connection [lrange $line 6 end] {
        set pin [lindex $connection 0]
        [$inst findITerm $pin] connect [reference_net [lrange $connection 1 end]]
      }
    }
    connect {
      lassign $line kind name pin
      set iterm [[find_inst $name] findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend released_nets $old
        $iterm disconnect
      }
      $iterm connect [reference_net [lrange $line 3 end]]
    }
    clock {
      lassign $line kind name pin port
      lappend flop_clocks [list [find_inst $name] $pin $port]
    }
    remove {
      set inst [find_inst [lindex $line 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend released_nets [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
    }
  }
}
puts "eco: [llength $new_flops] registers and [expr {[llength $new_insts] - [llength $new_flops]}] gates added"

# Remove the gates that drive nothing any more, back from the released nets
proc sweep_dead {nets} {
  set removed {}
  set nets [lmap net $nets {$net getName}]
  while {[llength $nets]} {
    set net [$::block findNet [lindex $nets end]]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    if {[load_count $net] > 0} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?df|dl|s?lgcp)|^RM_} $master]} continue
    set outputs_free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
        set outputs_free 0
      }
    }
    if {!$outputs_free} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed "[plain_name $inst] $master"
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    foreach input $inputs {
      if {[lsearch -exact {POWER GROUND} [$input getSigType]] < 0} {
        lappend nets [$input getName]
      }
    }
  }
  return $removed
}
set removed_gates [sweep_dead $released_nets]
puts "eco: [llength $removed_gates] gates removed that drive nothing"

# Place each new cell beside the module that its register belongs to, pulled halfway to what it connects
# The module's place is the centre of its start cells, or of its parent's where the module is new.
# Nets of more than 24 pins (resets, scan enable) do not pull.
set module_places [dict create]
proc module_place {scope} {
  while {$scope ne ""} {
    if {[dict exists $::module_places $scope]} {
      return [dict get $::module_places $scope]
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$::block getInsts] {
      if {[string first "$scope." [plain_name $inst]] == 0 && [dict exists $::start_status [$inst getName]]} {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set ::module_places $scope [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      return [dict get $::module_places $scope]
    }
    set scope [expr {[string last . $scope] > 0 ? [string range $scope 0 [expr {[string last . $scope] - 1}]] : ""}]
  }
  return [list [[$::block getCoreArea] xCenter] [[$::block getCoreArea] yCenter]]
}
set position [dict create]
set home_place [dict create]
foreach inst $new_insts {
  set place [module_place [dict get $homes [$inst getName]]]
  dict set home_place [$inst getName] $place
  dict set position [$inst getName] $place
}
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::position [$inst getName]]} {
    return [dict get $::position [$inst getName]]
  }
  return [centre $inst]
}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set weights 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} continue
      if {[lsearch -exact {CLK SCD SCE} [[$iterm getMTerm] getName]] >= 0} continue
      set pins [$net getITerms]
      if {[llength $pins] > 24} continue
      foreach other $pins {
        if {[$other getInst] eq $inst} continue
        lassign [pin_place $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr weights
      }
    }
    lassign [dict get $home_place [$inst getName]] home_x home_y
    if {$weights > 0} {
      dict set position [$inst getName] [list [expr {round(($home_x + $sum_x / $weights) / 2)}] [expr {round(($home_y + $sum_y / $weights) / 2)}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Find the clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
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
      return [plain_name $inst]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [plain_name $inst]
    }
  }
  return "open"
}

# Hang each new flop on the nearest leaf of its clock with fewer than 8 sinks, or on a new leaf
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0} continue
  dict lappend leaves [clock_source [[$driver getInst] findITerm A]] $net
}
set leaf_reach [expr {round($::env(ECO_LEAF_REACH) * $dbu)}]
set new_leaves 0
set leaf_buffers {}
foreach entry $flop_clocks {
  lassign $entry inst pin port
  if {![dict exists $leaves $port]} { error "eco: no leaf of clock $port" }
  set place [centre $inst]
  set best "NULL"
  set best_distance -1
  foreach net [dict get $leaves $port] {
    if {[load_count $net] >= 8} continue
    set d [distance $place [centre [[driver_of $net] getInst]]]
    if {$d <= $leaf_reach && ($best_distance < 0 || $d < $best_distance)} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    # Copy the nearest leaf buffer onto its parent net, where that net has room
    set model "NULL"
    set model_distance -1
    foreach net [dict get $leaves $port] {
      set buffer [[driver_of $net] getInst]
      set parent [[$buffer findITerm A] getNet]
      if {[load_count $parent] >= 8} continue
      set d [distance $place [centre $buffer]]
      if {$model_distance < 0 || $d < $model_distance} {
        set model $buffer
        set model_distance $d
      }
    }
    if {$model eq "NULL"} { error "eco: no parent of a $port leaf has room for a new leaf" }
    set name "eco_clock_leaf_[incr new_leaves]"
    set buffer [odb::dbInst_create $block [$model getMaster] $name]
    $buffer setLocation [lindex $place 0] [lindex $place 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$model findITerm A] getNet]
    set best [odb::dbNet_create $block "${name}_clock"]
    $best setSigType CLOCK
    [$buffer findITerm X] connect $best
    dict lappend leaves $port $best
    lappend new_insts $buffer
    lappend leaf_buffers $buffer
    puts "eco: new leaf $name on the parent of [plain_name $model]"
  }
  [$inst findITerm $pin] connect $best
}
puts "eco: [llength $flop_clocks] flops on clock leaves, $new_leaves new leaf buffers"

# Legalize the new cells with every start cell locked
proc lock_start {lock} {
  dict for {name status} $::start_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [expr {$lock ? "LOCKED" : $status}]
    }
  }
}
# Keep the start cells locked to the end of the stage, since antenna repair and fill may also move cells
lock_start 1
detailed_placement
set moved_far {}
foreach inst $new_insts {
  if {![dict exists $homes [$inst getName]]} continue
  lassign [dict get $position [$inst getName]] x y
  set d [expr {[distance [centre $inst] [list $x $y]] / double($dbu)}]
  if {$d > 50} {
    lappend moved_far [format "%s %.0f um from %s" [plain_name $inst] $d [dict get $homes [$inst getName]]]
  }
}
puts "eco: [llength $moved_far] new cells legalized more than 50 um from their place: [lrange $moved_far 0 9]"

# Take each input on a buffered net to the nearest net of its buffer tree that has room
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        set output [[$iterm getInst] findITerm X]
        if {[$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}
set moved_loads 0
foreach inst $new_insts {
  set place [centre $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact {POWER GROUND CLOCK} [$net getSigType]] >= 0} continue
    if {[lsearch -exact {SCD} [[$iterm getMTerm] getName]] >= 0} continue
    set tree [buffer_tree $net]
    if {[llength $tree] < 2} continue
    set best $net
    set best_distance -1
    foreach candidate $tree {
      set driver [driver_of $candidate]
      if {$driver eq "NULL" || [load_count $candidate] >= 8} continue
      set d [distance $place [centre [$driver getInst]]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $candidate
        set best_distance $d
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_loads
    }
  }
}
puts "eco: $moved_loads inputs moved to the nearest net of their buffer tree"

source $::env(FLOW_DIR)/eco_scan.tcl
write_db $::env(DB_OUT).edited.odb

# Add the constraints of the new registers, which exist only now
read_sdc $::env(ECO_EXTRA_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [get_clocks -filter "is_virtual == 0" *]
}

# Repair slew, setup and hold on the changed design, sizing only new cells
proc touch_start {hold} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setDoNotTouch $hold
    }
  }
}
touch_start 1
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 8 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(ROUTE_SETUP_MARGIN)
source $::env(FLOW_DIR)/repair_hold.tcl
detailed_placement
touch_start 0
check_placement -verbose

# Drop the wires of every net whose pins changed, and route them again
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [plain_name $net]
}
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Protect gates from long wires with diodes, then route in detail
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -bottom_routing_layer $::env(DETAIL_ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $report_dir/route_drc.rpt -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) -verbose 1
set channel [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco: the router leaves $violations violations"
check_antennas -report_file $report_dir/antenna_routed.rpt

# Give the start cells their own placement status again, and describe the chains as routed
lock_start 0
write_chains $::env(CHAINS_OUT)

# Write the lists that the run record and the frozen check's exceptions follow
set channel [open $report_dir/eco_changes.txt w]
set start_masters [dict create]
foreach entry $removed_gates {
  dict set start_masters [lindex $entry 0] [lindex $entry 1]
}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![[$inst getMaster] isFiller]} {
    puts $channel "added [plain_name $inst] [[$inst getMaster] getName]"
  }
}
dict for {name status} $start_status {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
    set plain [string map {\\ {}} $name]
    puts $channel "removed $plain [expr {[dict exists $start_masters $plain] ? [dict get $start_masters $plain] : {?}}]"
  }
}
foreach name $rerouted { puts $channel "rerouted $name" }
close $channel
write_db $::env(DB_OUT)
