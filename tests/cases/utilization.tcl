# Utilization over the placed limit

read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cells and macros as the floorplan check does
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used_area [expr {$used_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set limit [expr {$::env(CHECK_UTILIZATION) + $::env(CHECK_UTILIZATION_GROWTH)}]
puts [format "utilization: %.2f%% before, limit %s%%" [expr {100.0 * $used_area / $core_area}] $limit]

# Add unplaced flops until the limit is passed by CASE_EXCESS points
set master [[ord::get_db] findMaster $::env(CASE_CELL)]
set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
set target [expr {($limit + $::env(CASE_EXCESS)) / 100.0 * $core_area}]
set count [expr {int(ceil(($target - $used_area) / $cell_area))}]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master case_extra_$index]

  # Join the supplies, so that only the area is at fault
  [$inst findITerm VDD] connect $vdd
  [$inst findITerm VSS] connect $vss
}
set used_area [expr {$used_area + $count * $cell_area}]
puts [format "utilization: added %d %s of %.0f um2, %.2f%% after" \
  $count $::env(CASE_CELL) [expr {$count * $cell_area}] [expr {100.0 * $used_area / $core_area}]]

write_db $::env(DB_OUT)
puts "utilization: wrote $::env(DB_OUT)"
