# Two pins swapped

read_db $::env(DB_IN)
set block [ord::get_db_block]

# Read each pin's shape and layer
set names $::env(CASE_PINS)
foreach name $names {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "pin_swap: no port $name"
  }
  set pin [lindex [$term getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set shape($name) [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Give each pin the other's shape
lassign $names first second
foreach {name other} [list $first $second $second $first] {
  set term [$block findBTerm $name]
  odb::dbBPin_destroy [lindex [$term getBPins] 0]
  set pin [odb::dbBPin_create $term]
  lassign $shape($other) layer x0 y0 x1 y1
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
  puts "pin_swap: $name now at ([expr {($x0 + $x1) / 2}], [expr {($y0 + $y1) / 2}])"
}

write_db $::env(DB_OUT)
puts "pin_swap: wrote $::env(DB_OUT)"
