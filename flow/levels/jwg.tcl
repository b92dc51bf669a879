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

# decoupling
set decap_target 150000.0

# last stage
# hold margin at sign-off's extraction, derived in the plan
set hold_margin 0.05
