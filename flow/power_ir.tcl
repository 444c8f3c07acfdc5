# Power and static IR drop of one workload

source $::env(FLOW_DIR)/load.tcl
read_spef $::env(SPEF_IN)

# Put the technology LEF's resistances back before the grid is solved
source $::env(FLOW_DIR)/lef_resistance.tcl
restore_lef_resistance power_ir

# Read the workload's activity and count the pins it reaches
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD_IN)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*vcd\s+(\d+)} $line whole count]} { incr annotated $count }
  if {[regexp {^\s*unannotated\s+(\d+)} $line whole count]} { incr unannotated $count }
}
set annotated_share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$annotated_share < $::env(POWER_MIN_ANNOTATED)} {
  error [format "power_ir: the dump reaches %.1f%% of the pins, under %s%%" $annotated_share $::env(POWER_MIN_ANNOTATED)]
}

# Report the workload's power by group and by instance
report_power
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
set instance_power {}
with_output_to_variable instance_json { report_power -instances [get_cells *] -format json -digits 9 }
foreach {whole name power} [regexp -all -inline {"name": "((?:[^"\\]|\\.)*)",[^\}]*?"total": ([-0-9.eE+]+)} $instance_json] {
  dict set instance_power [string map {\\\\ \\} $name] $power
}
if {[dict size $instance_power] != [llength [get_cells *]]} {
  error "power_ir: [dict size $instance_power] instance powers read for [llength [get_cells *]] instances"
}

# Write each rail's feed points, one tap pad a line, at the corner's supply
set voltage [format %.3f [sta::OperatingConditions_voltage [sta::LibertyLibrary_default_operating_conditions [lindex [get_libs *] 0]]]]
proc write_sources {net file} {
  set stream [open $file w]
  foreach line [split [read [open $::env(TAP_FILE)]] "\n"] {
    if {![regexp "sources\\.$net = (.*)" $line whole points]} continue
    foreach {layer x y} [regsub -all {[\[\]",]} $points " "] {
      puts $stream [format "%.3f, %.3f, %s, %s" $x $y $::env(TAP_SIZE) $::voltage]
    }
  }
  close $stream
}

# Solve each rail at the workload's power and at the scaled power
set results {}
foreach scale [list 1.0 $::env(POWER_SCALE)] {
  if {$scale != 1.0} {
    dict for {name power} $instance_power {
      set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
    }
  }
  foreach net {VDD VSS} {
    set source_file [file rootname $::env(REPORT_OUT)].$net.vsrc
    write_sources $net $source_file
    with_output_to_variable solution {
      analyze_power_grid -net $net -vsrc $source_file
    }
    puts $solution

    # Stop on any warning of the solver, such as a macro pin that the grid does not reach
    if {[regexp {\[(WARNING|ERROR) PSM-[0-9]+\][^\n]*} $solution warning]} {
      error "power_ir: the solution of $net is not clean: $warning"
    }
    if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $solution whole drop]} {
      error "power_ir: no worst-case drop in the solution of $net"
    }
    dict set results $scale $net $drop
  }
}

# Write the workload's line of the report
set stream [open $::env(REPORT_OUT) w]
puts $stream [format "workload %s power_mw %.2f internal_mw %.2f switching_mw %.2f leakage_mw %.3f annotated_pct %.1f" \
  $::env(WORKLOAD) [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
  $annotated_share]
dict for {scale rails} $results {
  dict for {net drop} $rails {
    puts $stream [format "workload %s scale %.2f net %s drop_mv %.2f drop_pct %.3f" \
      $::env(WORKLOAD) $scale $net [expr {$drop * 1e3}] [expr {100.0 * $drop / $voltage}]]
  }
}
close $stream
puts "power_ir: [string trim [exec cat $::env(REPORT_OUT)]]"
