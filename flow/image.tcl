# Picture of a layout

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_IN)

# Frame the die and show cells, macros and pins without the wiring, fill and fences
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible false

# Highlight the units that a trial moves, one colour group each
# Instance names hold escaped brackets, so a pattern takes ?? for each bracket.
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  set group 0
  foreach pattern $::env(IMAGE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight $group
    incr group
  }
}

set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -area $area -width $width [file normalize $::env(IMAGE_OUT)]
exit
