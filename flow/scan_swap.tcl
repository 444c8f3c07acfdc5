# Scan flop swap

source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the scan_en port drives no net"
}

# Keep the TAP's state, instruction, TDO and test setting flops plain
set tap_prefix "$::env(SCAN_TAP_INSTANCE)."
set keep_patterns {}
foreach pattern $::env(SCAN_KEEP_PLAIN) {
  lappend keep_patterns $tap_prefix$pattern
}

set swapped 0
set kept {}
set unknown {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_df} $master_name]} {
    continue
  }
  set name [$inst getName]
  set plain_name [string map {\\ {}} $name]
  set keep 0
  foreach pattern $keep_patterns {
    if {[string match $pattern $plain_name]} {
      set keep 1
      break
    }
  }
  if {$keep} {
    lappend kept $plain_name
    continue
  }

  # Rebuild the flop as its twin on the same nets
  set twin [$db findMaster [regsub {^sg13g2_df} $master_name sg13g2_sdf]]
  if {$twin eq "NULL"} {
    lappend unknown "$name ($master_name has no scan twin)"
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }

  # Hold SCD at the flop's own output until the chains are stitched
  set output [$scan_flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_q"]
    $output connect $net
  }
  [$scan_flop findITerm SCD] connect [$output getNet]
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

if {[llength $unknown]} {
  error "scan_swap: flops without a scan twin: [join [lrange $unknown 0 9] {, }]"
}
if {[llength $kept] == 0} {
  error "scan_swap: no TAP flop matches $keep_patterns"
}
foreach pattern $keep_patterns {
  set hits [lsearch -all -glob $kept $pattern]
  if {![llength $hits]} {
    error "scan_swap: no TAP flop matches $pattern"
  }
}
puts "scan_swap: $swapped flops to scan twins, [llength $kept] TAP flops plain"
foreach name [lsort -dictionary $kept] {
  puts "scan_swap:   plain $name"
}

write_db $::env(DB_OUT)
