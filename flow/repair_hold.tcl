# Hold repair at both corners

# Keep more hold in hand at the SRAM inputs, whose hold times are the longest in the design
# A larger clock uncertainty at their clock pins gives that margin to the repair alone.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *CLK"]
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clock_pins
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
