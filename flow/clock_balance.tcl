# Balance of the branches of clk

# Average the late arrival at the slow corner
proc late_latency {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $late]} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Collect the register clock pins below a cell of the tree
proc register_pins_below {cell} {
  set pins {}
  set nets [list [output_net $cell]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [net_loads $net] {
        set load_cell [get_cells -of_objects $load]
        if {[get_property $load is_register_clock]} {
          lappend pins $load
        } elseif {[get_property $load_cell is_buffer] || [get_property $load_cell is_inverter] || [get_property $load_cell is_clock_gate]} {
          lappend next [output_net $load_cell]
        }
      }
    }
    set nets $next
  }
  return $pins
}

# Find the branch buffers and gates on the root and spines, each with its registers
estimate_parasitics -placement
set planned_names [lmap cell $planned_cells {get_full_name $cell}]
set branch_tops {}
foreach net $trunk_nets {
  foreach load [net_loads $net] {
    set cell [get_cells -of_objects $load]
    set name [get_full_name $cell]
    if {$name ni $planned_names || [string match clk_branch* $name]} {
      lappend branch_tops [list $cell $load [register_pins_below $cell]]
    }
  }
}

# Delay each branch that ends earlier than the latest by more than the spread allowed, one buffer at a
# time at the branch's input
# The tree builder balances each branch on its own, and the spines differ in length, so the branches
# ended up to 0.5 ns apart. Only the early ones are delayed, so the spread stays within the allowance
# and the mean arrival stays low.
set latest 0.0
foreach top $branch_tops {
  lassign $top cell input pins
  if {[llength $pins]} {
    set latest [expr {max($latest, [late_latency $pins])}]
  }
}
set target [expr {$latest - $::env(CTS_BALANCE_SPREAD)}]
puts [format "clock_balance: %d branches, latest %.3f ns, target %.3f ns" [llength $branch_tops] $latest $target]
set added 0
foreach top $branch_tops {
  lassign $top cell input pins
  if {![llength $pins]} {
    continue
  }
  set gap [expr {$target - [late_latency $pins]}]
  set start $gap
  set count 0
  while {$gap > $::env(CTS_BALANCE_TOLERANCE)} {
    set buffer [insert_buffer -buffer_cell $::env(CTS_BALANCE_CELL) -load_pins [list $input] \
      -location [pin_place $input] -buffer_name clk_balance_$added -net_name clk_balance_$added]
    estimate_parasitics -placement
    set new_gap [expr {$target - [late_latency $pins]}]
    if {abs($new_gap) > abs($gap)} {
      remove_buffers [list $buffer]
      estimate_parasitics -placement
      break
    }
    set gap $new_gap
    incr added
    incr count
  }
  if {$count} {
    puts [format "clock_balance: %-52s %4d registers, %.3f ns early, %d buffers" [get_full_name $cell] [llength $pins] $start $count]
  }
}
puts "clock_balance: $added buffers"
