# Netlists of a layout stage for the equivalence check

read_db $::env(DB_IN)
set block [ord::get_db_block]

# Write the netlist as placed
write_verilog $::env(NETLIST_OUT)
puts "equiv_netlist: wrote $::env(NETLIST_OUT)"

# Take the added outputs off a copy, because the RTL ties them low
foreach port $::env(REMOVED_PORTS) {
  set removed 0
  foreach bterm [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} base
    if {$base eq $port} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
  if {$removed == 0} {
    error "equiv_netlist: no port $port to remove"
  }
  puts "equiv_netlist: removed $removed bits of $port"
}
write_verilog $::env(FUNCTIONAL_OUT)
puts "equiv_netlist: wrote $::env(FUNCTIONAL_OUT)"
