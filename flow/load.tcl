# Views, design and constraints of a layout stage

set_thread_count $::env(THREADS)

# Read the slow corner views, the SRAM last
read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)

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
with_output_to_variable sdc_log { read_sdc $::env(FLOW_SDC) }
puts -nonewline $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|does nothing|is empty|left out} $line]} {
    error "constraint matches nothing: $line"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
