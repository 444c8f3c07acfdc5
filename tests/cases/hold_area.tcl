# Hold cell area over its limit

read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure standard cells and hold cells as the hold check does
set cell_area 0.0
set hold_area 0.0
set last_hold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[regexp {^hold(\d+)$} [$inst getName] -> number]} {
    set last_hold [expr {max($last_hold, $number)}]
  }
}
puts [format "hold_area: %.2f%% before, limit %s%%" [expr {100.0 * $hold_area / $cell_area}] $::env(HOLD_AREA_LIMIT)]

# Add delay cells, numbered on from hold repair's last, until the limit is passed by CASE_EXCESS points
# Each added cell counts in both sums, so the count solves (hold + n a) / (cells + n a) = target.
set master [[ord::get_db] findMaster $::env(CASE_CELL)]
set delay_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
set share [expr {($::env(HOLD_AREA_LIMIT) + $::env(CASE_EXCESS)) / 100.0}]
set count [expr {int(ceil(($share * $cell_area - $hold_area) / ((1.0 - $share) * $delay_area)))}]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
for {set index 1} {$index <= $count} {incr index} {
  set inst [odb::dbInst_create $block $master hold[expr {$last_hold + $index}]]
  [$inst findITerm VDD] connect $vdd
  [$inst findITerm VSS] connect $vss
}
set hold_area [expr {$hold_area + $count * $delay_area}]
set cell_area [expr {$cell_area + $count * $delay_area}]
puts [format "hold_area: added %d %s as hold%d to hold%d, %.2f%% after" \
  $count $::env(CASE_CELL) [expr {$last_hold + 1}] [expr {$last_hold + $count}] [expr {100.0 * $hold_area / $cell_area}]]

write_db $::env(DB_OUT)
puts "hold_area: wrote $::env(DB_OUT)"
