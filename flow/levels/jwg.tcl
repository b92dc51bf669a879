set level_sources 3

# floorplan
# outline from the first routed design at 53%, derived in the plan. the columns are as wide as their macro
# rows, so the strips beside them are empty.
set die_width 2391.0
set die_height 1594.0
set west_strip 0.0
set middle_strip 0.0

# placement
set place_density 0.62
set place_setup_repair 0
set capture_at_pins 0

# power grid
# the half-pitch TopMetal1 set begins where the keep-out does
set dense_straps_from keepout

# the VDD bar of the south bus is not doubled on Metal5
set bus_metal5_vdd 0

# decoupling
set decap_target 150000.0

# last stage
# the clock drivers keep the tree builder's sizes
set clock_slew_target 0.0

# hold margin at sign-off's extraction, derived in the plan
set hold_margin 0.05
