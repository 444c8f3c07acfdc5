# Pin order reader

# Return one entry a pin, {name edge offset layer}, in the order of the file
proc read_pin_order {path} {
  set pins {}
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    regsub {#.*} $line {} line
    if {[string trim $line] eq ""} continue
    if {[llength $line] < 5} {
      error "pin order line $number: edge, offset, pitch, layer and pins expected"
    }
    lassign $line edge offset pitch layer
    if {$edge ni {west east north south}} {
      error "pin order line $number: no edge '$edge'"
    }
    if {![string is double -strict $offset] || ![string is double -strict $pitch]} {
      error "pin order line $number: offset and pitch must be numbers"
    }
    set position $offset
    foreach word [lrange $line 4 end] {
      if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $word whole bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        set names {}
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend names "$bus\[$bit\]"
        }
      } else {
        set names [list $word]
      }
      foreach name $names {
        lappend pins [list $name $edge $position $layer]
        set position [expr {$position + $pitch}]
      }
    }
  }
  close $channel
  return $pins
}
