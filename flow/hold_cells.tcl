# Area of the hold repair cells

# Count the cells that hold repair named, against all standard cells
set hold_cells 0
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_cells: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells, limit %s%%" \
  $hold_cells $hold_area $hold_share $cell_area $::env(HOLD_AREA_LIMIT)]
if {$hold_share > $::env(HOLD_AREA_LIMIT)} {
  error "hold_cells: hold cells take more than $::env(HOLD_AREA_LIMIT)% of the cell area"
}
