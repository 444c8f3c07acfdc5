# Global placement of tsf_slice

source $::env(FLOW_DIR)/load.tcl

# Stop on an endpoint without a check or a clock
if {![check_setup -verbose]} {
  error "global_place: the constraints leave paths unchecked"
}

# Stop on an instance whose supply pin joins no net
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  error "global_place: [llength $open_supplies] supply pins join no net, such as [lrange $open_supplies 0 4]"
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# Place for timing and routing, at a density that keeps each unit together
# The channels have room to spare, so a lower target would only stretch the buses.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# Stitch the scan chains by place
if {[file exists $::env(FLOW_DIR)/scan_stitch.tcl]} {
  source $::env(FLOW_DIR)/scan_stitch.tcl
}

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
