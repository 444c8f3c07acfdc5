# Views, design and constraints of a layout stage

set_thread_count $::env(THREADS)

# Read the views of each corner, the SRAM last; the slow corner alone unless a stage names more
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(STDCELL_[string toupper $corner]_LIB)
    read_liberty -corner $corner $::env(SRAM_[string toupper $corner]_LIB)
  }
} else {
  read_liberty $::env(STDCELL_[string toupper $corners]_LIB)
  read_liberty $::env(SRAM_[string toupper $corners]_LIB)
}

# Read the previous stage, or the netlist at the first
if {[info exists ::env(DB_IN)]} {
  read_db $::env(DB_IN)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints and stop on one that matches nothing
# Once the trees are built, clocks are propagated and port budgets count from them.
proc read_constraints {} {
  with_output_to_variable sdc_log { read_sdc $::env(FLOW_SDC) }
  puts -nonewline $sdc_log
  foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|does nothing|is empty|left out} $line]} {
      error "constraint matches nothing: $line"
    }
  }
  if {$::clock_tree_built} {
    set_propagated_clock [get_clocks -filter "is_virtual == 0" *]
  }
}
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_constraints

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
