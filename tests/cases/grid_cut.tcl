# Macro straps cut from the grid

read_db $::env(DB_IN)
set block [ord::get_db_block]

# Remove the Metal5 pieces of the rail's special wiring that lie over the macros
set net [$block findNet $::env(CASE_NET)]
set removed 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set macro [$inst getBBox]
      if {[$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax] &&
          [$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin]} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
puts "grid_cut: removed $removed Metal5 pieces of $::env(CASE_NET) over the macros"

write_db $::env(DB_OUT)
puts "grid_cut: wrote $::env(DB_OUT)"
