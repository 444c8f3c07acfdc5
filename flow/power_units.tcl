# Power by unit, group and clock level

source $::env(FLOW_DIR)/load.tcl
read_spef $::env(SPEF_IN)

# Units and their instance patterns
# The first unit with a matching pattern takes an instance. Names are matched without escapes, and a
# bracket is matched by '*'. Cells that synthesis left without a module prefix match no pattern and take
# the unit of the cells they drive, as described below the table.
set unit_patterns {
  physical          {FILLER_* TAP_* PHY_* ANTENNA_* decap_*}
  macros            {slot_memory.macro*.sram.memory}
  macro_ties        {slot_memory.macro*.sram.memory_*}
  aligner_input     {ingress_align.data_in* ingress_align.fp_in*}
  aligner_delay     {ingress_align.delay* ingress_align.entry* ingress_align.pointer*}
  aligner_aligned   {ingress_align.aligned_data*}
  aligner_control   {ingress_align.*}
  frame_timer       {frame_timer.*}
  write_w1          {slot_memory.w1_*}
  write_w2          {slot_memory.macro*.w2_*}
  read_address      {slot_memory.macro*.read_address* slot_memory.macro*.read_enable*}
  dout              {slot_memory.macro*.dout*}
  comparators       {slot_memory.macro*.compare.*}
  map_shadow        {egress*.map.entry* egress*.map.write_*}
  map_active        {egress*.map.active*}
  map_lookup        {egress*.map.index_* egress*.map.group_entry* egress*.map.group_first* egress*.map.lookup_*}
  map_readback      {egress*.map.shadow_read_* egress*.map.group_read* egress*.map.map_rd_entry*}
  select            {egress*.select.*}
  axi_slave         {axi_slave.* bus_core_sync.*}
  register_file     {registers.*}
  bist_diagnosis    {mbist.diag.*}
  bist_engine       {mbist.*}
  tap               {tap.*}
  resets_straps     {core_reset.* revision_strap.*}
  spares            {spare_*}
  scan_lockups      {scan_lockup_*}
  clock_tree        {clkbuf_* clkload* aclk_delay_*}
  repair_buffers    {hold* rebuffer* load_slew* fanout* max_cap* split* wire*}
  port_buffers      {input* output*}
}

# Units of the ports, which cells that drive or buffer a port alone take
set port_patterns {
  aligner_input     {ing_*}
  select            {egr_*}
  axi_slave         {axi_* aclk aresetn}
  tap               {tck tms tdi tdo* trst_n}
  scan_lockups      {scan_*}
  resets_straps     {rst_n test_mode clk}
}

# Units whose cells serve another unit, which connection tracing looks through
set serving_units {repair_buffers port_buffers}

set unit_names [dict keys $unit_patterns]
set report [open $::env(REPORT_OUT) w]
proc report_line {line} {
  puts $::report $line
  puts "power_units: $line"
}

# Read the workload's activity and count the pins it reaches
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD_IN)
with_output_to_variable annotation { report_activity_annotation }
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*vcd\s+(\d+)} $line whole count]} { incr annotated $count }
  if {[regexp {^\s*unannotated\s+(\d+)} $line whole count]} { incr unannotated $count }
}
set annotated_share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$annotated == 0 || $annotated_share < $::env(POWER_MIN_ANNOTATED)} {
  error [format "power_units: the dump reaches %.1f%% of the pins (%d), under %s%%" $annotated_share $annotated \
    $::env(POWER_MIN_ANNOTATED)]
}
report_line [format "workload %s annotated_pins %d annotated_pct %.1f" $::env(WORKLOAD) $annotated $annotated_share]
report_power

# Name each instance without the escapes of its brackets, as the timer does
proc instance_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
set odb_inst [dict create]
foreach inst [$block getInsts] {
  dict set odb_inst [instance_name $inst] $inst
}

# Trace each clock from its port through buffers, inverters and clock gates to the pins it clocks
set clock_ports {}
foreach clock [get_clocks -filter "is_virtual == 0" *] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_full_name $clock]
  }
}
set clock_cell_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_slgcp_*}
proc is_clock_cell {master} {
  foreach pattern $::clock_cell_masters {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {([$iterm getIoType] eq "OUTPUT") && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

set clock_level [dict create]
set clock_of [dict create]
set clock_nets {}
set leaves [dict create]
dict for {port clock} $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "power_units: clock port $port is not in the layout" }
  set frontier [list [list [$bterm getNet] 0]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item net level
      lappend clock_nets [list $clock $level $net]
      foreach iterm [$net getITerms] {
        if {!([$iterm getIoType] eq "INPUT")} continue
        set inst [$iterm getInst]
        set name [instance_name $inst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_clock_cell $master] && ($pin ne "GATE" && $pin ne "SCE") && ![dict exists $clock_level $name]} {
          dict set clock_level $name [expr {$level + 1}]
          dict set clock_of $name $clock
          set out [output_net $inst]
          if {$out ne "NULL"} { lappend next [list $out [expr {$level + 1}]] }
        } elseif {![is_clock_cell $master]} {
          dict lappend leaves $clock [list $name $master $pin $level]
        }
      }
    }
    set frontier $next
  }
}
if {[dict size $clock_level] == 0} { error "power_units: no clock cell found from the clock ports" }

# Read each instance's power and group: macro, clock network, sequential or combinational
set power [dict create]
set group [dict create]
set sta_cell [dict create]
set sequential_master [dict create]
foreach sta_inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $sta_inst]]
  dict set sta_cell $name $sta_inst
  dict set power $name [sta::instance_power $sta_inst [sta::cmd_scene]]
  set master [get_property $sta_inst ref_name]
  if {![dict exists $sequential_master $master]} {
    set lib_cell [get_lib_cells -quiet */$master]
    dict set sequential_master $master [expr {$lib_cell ne "" && [get_property [lindex $lib_cell 0] is_sequential]}]
  }
  if {[dict exists $clock_level $name]} {
    dict set group $name clock
  } elseif {[dict get $sequential_master $master]} {
    dict set group $name sequential
  } else {
    dict set group $name combinational
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { dict set group [instance_name $inst] macro }
}

# Name each instance's unit by pattern
set unit [dict create]
set traced {}
foreach inst [$block getInsts] {
  set name [instance_name $inst]
  set found ""
  dict for {candidate patterns} $unit_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set found $candidate; break }
    }
    if {$found ne ""} break
  }
  if {$found ne ""} {
    dict set unit $name $found
  } else {
    lappend traced $inst
  }
}

# Give each cell without a prefix the unit that most of its loads serve
# A load in a serving unit (a repair or port buffer) stands for the unit it serves in turn; cells that
# drive no served load take their driver's unit.
set served [dict create]
dict for {name name_unit} $unit {
  if {$name_unit ni $serving_units} { dict set served $name $name_unit }
}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict for {candidate patterns} $port_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $port]} { dict set served "port:$port" $candidate; break }
    }
    if {[dict exists $served "port:$port"]} break
  }
  if {![dict exists $served "port:$port"]} { error "power_units: port $port is in no unit" }
}
set open_cells {}
dict for {name name_unit} $unit {
  if {$name_unit in $serving_units} { lappend open_cells [dict get $odb_inst $name] }
}
set open_cells [concat $open_cells $traced]
set loads [dict create]
set drivers [dict create]
foreach inst $open_cells {
  set name [instance_name $inst]
  dict set loads $name {}
  dict set drivers $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {([$iterm getIoType] eq "OUTPUT") && ([$other getIoType] eq "INPUT")} { dict lappend loads $name [instance_name [$other getInst]] }
      if {([$iterm getIoType] eq "INPUT") && ([$other getIoType] eq "OUTPUT")} { dict lappend drivers $name [instance_name [$other getInst]] }
    }
    foreach bterm [$net getBTerms] {
      dict lappend [expr {([$iterm getIoType] eq "OUTPUT") ? "loads" : "drivers"}] $name "port:[$bterm getName]"
    }
  }
}
proc majority {names} {
  set votes [dict create]
  foreach name $names {
    if {[dict exists $::served $name]} { dict incr votes [dict get $::served $name] }
  }
  set best ""
  set best_count 0
  dict for {candidate count} $votes {
    if {$count > $best_count} { set best $candidate; set best_count $count }
  }
  return $best
}
foreach direction {loads drivers} {
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $open_cells {
      set name [instance_name $inst]
      if {[dict exists $served $name]} continue
      set choice [majority [dict get [set $direction] $name]]
      if {$choice ne ""} { dict set served $name $choice; set changed 1 }
    }
  }
}

# Keep cells that connect to nothing, such as a tie whose load the ECO removed, in a unit of their own
set by_trace 0
lappend unit_names unconnected
foreach inst $traced {
  set name [instance_name $inst]
  if {![dict exists $served $name] && [llength [dict get $loads $name]] == 0 && [llength [dict get $drivers $name]] == 0} {
    dict set served $name unconnected
  }
  if {![dict exists $served $name]} {
    error "power_units: instance $name ([[$inst getMaster] getName]) is left in no unit,\
      with loads [dict get $loads $name] and drivers [dict get $drivers $name]"
  }
  dict set unit $name [dict get $served $name]
  incr by_trace
}
report_line "instances [llength [$block getInsts]] by_pattern [expr {[llength [$block getInsts]] - $by_trace}] by_connection $by_trace"

# Add up power by unit and group
set totals [dict create]
set group_totals [dict create]
set cell_count [dict create]
set flop_count [dict create]
foreach inst [$block getInsts] {
  set name [instance_name $inst]
  if {![dict exists $power $name]} { error "power_units: the timer has no power of instance $name" }
  lassign [dict get $power $name] internal switching leakage total
  set name_unit [dict get $unit $name]
  set name_group [dict get $group $name]
  dict incr cell_count $name_unit
  if {$name_group eq "sequential"} { dict incr flop_count $name_unit }
  foreach key [list [list $name_unit $name_group] [list $name_unit all]] {
    set sums [expr {[dict exists $totals $key] ? [dict get $totals $key] : {0 0 0 0}}]
    dict set totals $key [list [expr {[lindex $sums 0] + $internal}] [expr {[lindex $sums 1] + $switching}] \
      [expr {[lindex $sums 2] + $leakage}] [expr {[lindex $sums 3] + $total}]]
  }
  dict set group_totals $name_group [expr {[dict exists $group_totals $name_group] ? \
    [dict get $group_totals $name_group] + $total : $total}]
}
proc milliwatts {key index} {
  if {![dict exists $::totals $key]} { return 0.0 }
  return [expr {1e3 * [lindex [dict get $::totals $key] $index]}]
}
set design_total 0.0
dict for {name_group value} $group_totals {
  report_line [format "group %-14s mW %8.3f" $name_group [expr {1e3 * $value}]]
  set design_total [expr {$design_total + $value}]
}
report_line [format "group %-14s mW %8.3f" total [expr {1e3 * $design_total}]]
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
if {abs($design_total - $total) > 1e-3 * $total} {
  error [format "power_units: the instances add up to %.3f mW, the design to %.3f mW" [expr {1e3 * $design_total}] \
    [expr {1e3 * $total}]]
}
foreach name_unit $unit_names {
  if {![dict exists $cell_count $name_unit]} {
    report_line [format "unit %-16s cells 0" $name_unit]
    continue
  }
  report_line [format "unit %-16s cells %6d flops %5d macro %7.3f clock %7.3f sequential %7.3f combinational %7.3f\
    internal %7.3f switching %7.3f leakage %6.4f total_mw %8.3f" $name_unit [dict get $cell_count $name_unit] \
    [expr {[dict exists $flop_count $name_unit] ? [dict get $flop_count $name_unit] : 0}] \
    [milliwatts [list $name_unit macro] 3] [milliwatts [list $name_unit clock] 3] [milliwatts [list $name_unit sequential] 3] \
    [milliwatts [list $name_unit combinational] 3] [milliwatts [list $name_unit all] 0] [milliwatts [list $name_unit all] 1] \
    [milliwatts [list $name_unit all] 2] [milliwatts [list $name_unit all] 3]]
}

# Split the serving units by the unit each cell serves
set serving_count [dict create]
set serving_power [dict create]
foreach inst $open_cells {
  set name [instance_name $inst]
  if {[dict get $unit $name] ni $serving_units} continue
  set key [list [dict get $unit $name] [expr {[dict exists $served $name] ? [dict get $served $name] : "none"}]]
  dict incr serving_count $key
  dict set serving_power $key [expr {([dict exists $serving_power $key] ? [dict get $serving_power $key] : 0) + \
    [lindex [dict get $power $name] 3]}]
}
foreach key [lsort [dict keys $serving_count]] {
  report_line [format "serving %-16s for %-16s cells %5d total_mw %7.3f" {*}$key [dict get $serving_count $key] \
    [expr {1e3 * [dict get $serving_power $key]}]]
}

# Report each clock tree by level: cells, masters, wire and power
proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  return [expr {double([$wire getLength]) / $::dbu}]
}
set level_cells [dict create]
dict for {name level} $clock_level {
  dict lappend level_cells [list [dict get $clock_of $name] $level] $name
}
set level_wire [dict create]
foreach item $clock_nets {
  lassign $item clock level net
  set key [list $clock $level]
  dict set level_wire $key [expr {([dict exists $level_wire $key] ? [dict get $level_wire $key] : 0) + [wire_um $net]}]
}
set level_leaves [dict create]
dict for {clock clock_leaves} $leaves {
  foreach leaf $clock_leaves {
    dict incr level_leaves [list $clock [lindex $leaf 3]]
  }
}
foreach key [lsort -index 0 [lsort -index 1 -integer [dict keys $level_wire]]] {
  lassign $key clock level
  set masters [dict create]
  set level_power 0.0
  if {[dict exists $level_cells $key]} {
    foreach name [dict get $level_cells $key] {
      dict incr masters [[[dict get $odb_inst $name] getMaster] getName]
      set level_power [expr {$level_power + [lindex [dict get $power $name] 3]}]
    }
  }
  set master_text [join [lmap {master count} [dict get $masters] {string cat [string map {sg13g2_ ""} $master] ":" $count}] " "]
  report_line [format "clock %-5s level %2d cells %5d cell_mw %7.3f wire_um %10.1f pins_clocked %5d masters %s" $clock $level \
    [expr {[dict exists $level_cells $key] ? [llength [dict get $level_cells $key]] : 0}] [expr {1e3 * $level_power}] \
    [dict get $level_wire $key] [expr {[dict exists $level_leaves $key] ? [dict get $level_leaves $key] : 0}] \
    [expr {$master_text eq "" ? "port" : $master_text}]]
}

# Count the pins below each clock gate and the clock pins by master
dict for {clock clock_leaves} $leaves {
  set by_master [dict create]
  foreach leaf $clock_leaves {
    dict incr by_master "[lindex $leaf 1]/[lindex $leaf 2]"
  }
  dict for {master_pin count} $by_master {
    report_line [format "clock %-5s clocks %5d %s" $clock $count $master_pin]
  }
}
set gates {}
dict for {name level} $clock_level {
  if {[string match *slgcp* [[[dict get $odb_inst $name] getMaster] getName]]} { lappend gates $name }
}
set below [dict create]
foreach gate $gates {
  set count 0
  set frontier [list [output_net [dict get $odb_inst $gate]]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {!([$iterm getIoType] eq "INPUT")} continue
        set inst [$iterm getInst]
        if {[dict exists $clock_level [instance_name $inst]]} {
          lappend next [output_net $inst]
        } else {
          incr count
        }
      }
    }
    set frontier $next
  }
  dict incr below $count
}
dict for {count gate_count} $below {
  report_line [format "gates %4d each clocking %4d pins" $gate_count $count]
}
with_output_to_variable latency { report_clock_latency }
puts $latency

# Report each bus: the wire and power from its source registers to the next registers or macros
set clock_period [expr {1e-9 * [get_property [get_clocks clk] period]}]
set buses {
  write_aligned_w1  {ingress_align.aligned_data*}
  write_w1_w2       {slot_memory.w1_data*}
  write_w2_macro    {slot_memory.macro*.w2_data*}
  read_macro_dout   {slot_memory.macro*.sram.memory}
  read_dout_merge   {slot_memory.macro*.dout*}
  read_merge_egress {egress*.select.merge_data*}
}
dict for {bus patterns} $buses {
  set sources {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [instance_name $inst]]} { lappend sources $inst; break }
    }
  }
  if {[llength $sources] == 0} { error "power_units: bus $bus has no source instance" }
  set wire 0.0
  set nets 0
  set toggles 0.0
  set source_pins 0
  set switching 0.0
  set cone_power 0.0
  set seen [dict create]
  set frontier {}
  foreach inst $sources {
    lassign [dict get $power [instance_name $inst]] internal source_switching
    set switching [expr {$switching + $source_switching}]
    foreach sta_pin [get_pins -of_objects [dict get $sta_cell [instance_name $inst]] -filter "direction == output"] {
      set toggles [expr {$toggles + [lindex [get_property $sta_pin activity] 0] * $clock_period}]
      incr source_pins
    }
    foreach iterm [$inst getITerms] {
      if {([$iterm getIoType] eq "OUTPUT") && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set wire [expr {$wire + [wire_um $net]}]
      incr nets
      foreach iterm [$net getITerms] {
        if {!([$iterm getIoType] eq "INPUT")} continue
        set inst [$iterm getInst]
        set name [instance_name $inst]
        if {[dict get $group $name] ni {combinational}} continue
        lassign [dict get $power $name] internal cell_switching leakage total
        set switching [expr {$switching + $cell_switching}]
        set cone_power [expr {$cone_power + $total}]
        set out [output_net $inst]
        if {$out ne "NULL"} { lappend next $out }
      }
    }
    set frontier $next
  }
  report_line [format "bus %-17s sources %4d nets %5d wire_um %10.1f toggles_per_cycle_per_pin %.3f switching_mw %7.3f\
    cone_cells_mw %7.3f" $bus $source_pins $nets $wire [expr {$toggles / max(1, $source_pins)}] [expr {1e3 * $switching}] \
    [expr {1e3 * $cone_power}]]
}
close $report

# Write each instance's unit and group, for the sign-off's own instance table
if {[info exists ::env(UNIT_MAP_OUT)]} {
  set stream [open $::env(UNIT_MAP_OUT) w]
  dict for {name name_unit} $unit {
    puts $stream "$name\t$name_unit\t[dict get $group $name]"
  }
  close $stream
}
