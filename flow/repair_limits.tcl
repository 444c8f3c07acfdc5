# Repair limits on top of the constraints

# Leave out setup from scan_en into the TAP registers, which the flow's constraints time at the core
# period against tck, because every mode either holds scan_en still or shifts all clocks at one period.
# Repair otherwise takes those ends, 5.7 ns short, for the whole design's worst.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks tck]

# Keep slews under a tighter limit than the library's
# Weak gates on long wires reached 1.8 ns, where the slow corner's extra 12% of capacitance cost
# 0.5 ns of setup that the nominal extraction did not show.
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
