# Synthesis of tsf_slice

set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)

set_thread_count 8

# Read slow corner views, the SRAM last
read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF) $::env(SRAM_LEF)

# Bar cells that later steps add or that the layout must not get
# Scan flops, lockup latches and delay cells come from the scan and repair steps.
# Clock gates stay as instantiated by the wrapper, so none is inferred.
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the sources of the file list
set list_file $::env(RTL_FILES)
set list_dir [file dirname $list_file]
set sources {}
set list_channel [open $list_file]
foreach line [split [read $list_channel] "\n"] {
  regsub {(//|#).*$} $line {} line
  foreach word $line {
    if {[string index $word 0] eq "+" || [string index $word 0] eq "-"} {
      error "synth.tcl: option $word in $list_file is not handled"
    }
    if {[file exists $word]} {
      lappend sources $word
    } else {
      lappend sources [file join $list_dir $word]
    }
  }
}
close $list_channel
puts "synth.tcl: [llength $sources] source files"

set_reset_inputs $::env(SYNTH_RESETS)
read_rtl -top $top {*}$sources
# Keep both tie cells of every revision strap, the unused one for a change of metal alone
set strap_cells [get_cells -hierarchical {revision_strap*tie_*}]
if {[llength $strap_cells] != 8} {
  error "synth.tcl: [llength $strap_cells] revision strap cells, 8 expected"
}
set_dont_touch $strap_cells

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize
report_results
report_checks -path_count 5

# Count instances by kind for the sizing rule of the plan
set counts [dict create logic 0 flop 0 latch 0 clock_gate 0 buffer 0 inverter 0 tie 0 macro 0]
set areas [dict create logic 0 flop 0 latch 0 clock_gate 0 buffer 0 inverter 0 tie 0 macro 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro
  } elseif {[regexp {^sg13g2_s?df} $master]} {
    set kind flop
  } elseif {[regexp {^sg13g2_dl[hl]} $master]} {
    set kind latch
  } elseif {[regexp {gcp_} $master]} {
    set kind clock_gate
  } elseif {[regexp {^sg13g2_tie} $master]} {
    set kind tie
  } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    set kind buffer
  } elseif {[regexp {^sg13g2_inv} $master]} {
    set kind inverter
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set total_count 0
set total_area 0.0
set count_file [open $out_dir/instance_count.txt w]
puts $count_file [format "%-12s %8s %12s" kind count area_um2]
foreach kind [dict keys $counts] {
  set count [dict get $counts $kind]
  set area [dict get $areas $kind]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
  puts $count_file [format "%-12s %8d %12.1f" $kind $count $area]
}
puts $count_file [format "%-12s %8d %12.1f" total $total_count $total_area]
close $count_file
puts "synth.tcl: instances $total_count, area [format %.1f $total_area] um2"
foreach kind [dict keys $counts] {
  puts [format "synth.tcl:   %-12s %8d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}

write_netlist $out_dir/$top.v
