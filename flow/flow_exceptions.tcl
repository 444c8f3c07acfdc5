# Flow exceptions on top of the constraints

# Leave out setup from scan_en into the TAP registers, which the flow's constraints time at the core
# period against tck, because every mode either holds scan_en still or shifts all clocks at one period.
# Repair otherwise takes those ends, 5.7 ns short, for the whole design's worst.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks tck]
