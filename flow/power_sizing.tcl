# Power sizing of the routed layout

source $::env(FLOW_DIR)/load.tcl
set report_dir $::env(REPORT_DIR)

# Report slack from every start but scan_en and test_mode, which each mode holds constant and the
# flow's constraints leave free at the functional periods
set starts [all_registers -clock_pins]
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend starts $port
  }
}
proc worst_from_starts {delay corner} {
  set worst 1e9
  foreach path [find_timing_paths -from $::starts -path_delay $delay -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc report_slack {step} {
  foreach corner $::corners {
    puts [format "power_sizing: %s, %s corner, setup WNS %.3f ns, hold WNS %.3f ns" $step $corner \
      [worst_from_starts max $corner] [worst_from_starts min $corner]]
  }
}

# Time on the extracted wires as the final stage gives them: the technology LEF's via resistances, the
# nominal rules, and the capacitance scaled for the slow and fast corners
# Sizing on the nominal wires alone gave away up to 0.5 ns of slack that the slow corner needs.
source $::env(FLOW_DIR)/lef_resistance.tcl
restore_lef_resistance power_sizing
proc read_corner_parasitics {file} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "power_sizing: $file gives capacitance in other units than 1 PF"
  }
  foreach corner $::corners {
    set scale $::env(EXTRACTION_SCALE_[string toupper $corner])
    set channel [open $file.$corner w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $corner $file.$corner
  }
}
read_corner_parasitics $report_dir/routed.spef
report_slack "routed"

# Note every cell's master and place, to find the nets whose pins change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Give the slack above the margin to power, by smaller cells, then mend hold where that cost any
# The margin keeps the sign-off's goal of +0.60 ns at the slow corner with room for the last repair.
remove_fillers
global_route -start_incremental
repair_timing -recover_power $::env(SIZING_RECOVER_PERCENT) -setup_margin $::env(SIZING_SETUP_MARGIN) -skip_pin_swap
source $::env(FLOW_DIR)/repair_hold.tcl
detailed_placement
check_placement -verbose
report_slack "sized"

# Take the wires off every net whose cells changed size or place, and route those nets again
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [lindex $now 0]} {
    incr resized
  } else {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "power_sizing: $resized cells resized, $moved added or moved, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/sizing.congestion.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -bottom_routing_layer $::env(DETAIL_ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $report_dir/sizing_drc.rpt -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) -verbose 1

# Count what the router leaves, and stop on any violation or antenna
set channel [open $report_dir/sizing_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "power_sizing: the router leaves $violations violations"
if {$violations > 0} {
  error "power_sizing: $violations routing violations, see $report_dir/sizing_drc.rpt"
}
check_antennas -report_file $report_dir/antenna_sized.rpt
read_corner_parasitics $report_dir/sized.spef
report_slack "sized and routed"

# Mend setup on the new routes, which can be longer than the ones that the sizing timed. The router's
# repair times the nominal extraction, so its margin adds the allowance for the slow corner's 12% of
# capacitance to the slow corner's margin.
source tools/sizing_mend.tcl
mend_setup [expr {$::env(SIZING_MEND_MARGIN) + $::env(ROUTED_SETUP_MARGIN)}] $report_dir
set violations 0
if {[file exists $report_dir/mended_drc.rpt]} {
  set channel [open $report_dir/mended_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "power_sizing: mended, the router leaves $violations violations"
if {$violations > 0} {
  error "power_sizing: $violations routing violations, see $report_dir/mended_drc.rpt"
}
check_antennas -report_file $report_dir/antenna_mended.rpt
read_corner_parasitics $report_dir/mended.spef
report_slack "mended"

write_db $::env(DB_OUT)
