# Scan chain cut short

read_db $::env(DB_IN)
set block [ord::get_db_block]

# Read the flops of one chain from the chain list, lockup latches left out
set chain $::env(CASE_CHAIN)
set flops {}
set channel [open $::env(SCAN_CHAIN_FILE)]
set current -1
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> number]} {
    set current $number
  } elseif {$current == $chain && [regexp {^\s*\d+\s+\S+\s+(\S+)$} $line -> name]} {
    lappend flops $name
  }
}
close $channel
puts "chain_length: chain $chain lists [llength $flops] flops in $::env(SCAN_CHAIN_FILE)"

# Find the instances by the names the list gives, which have no escapes
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set position $::env(CASE_POSITION)
set skip $::env(CASE_SKIP)
set source [dict get $by_name [lindex $flops [expr {$position - $skip - 1}]]]
set first_left [dict get $by_name [lindex $flops [expr {$position - $skip}]]]
set target [dict get $by_name [lindex $flops [expr {$position - 1}]]]

# Open the scan input after the source, so that the source reaches one scan input only
[$first_left findITerm SCD] disconnect

# Feed the target's scan input from the source's output
set scan_input [$target findITerm SCD]
$scan_input disconnect
$scan_input connect [[$source findITerm Q] getNet]
puts "chain_length: [$target getName] at $position now shifts from [$source getName] at [expr {$position - $skip}]"
puts "chain_length: [expr {$skip - 1}] flops leave chain $chain, [expr {[llength $flops] - $skip + 1}] remain"

write_db $::env(DB_OUT)
puts "chain_length: wrote $::env(DB_OUT)"
