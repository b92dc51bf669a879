set level_sources 4

# floorplan
# first estimate of the plan, 2,687 x 1,791 um at 1.5:1. each column gets a strip of logic east of its macros,
# since the macros and the per-source logic grow by a third while the outline grows by a quarter.
set die_width 2687.0
set die_height 1791.0
set west_strip 136.0
set middle_strip 144.0

# placement
# setup is repaired before the tree, since the chip generators' 32-bit rate carry and chip enable, which fans out
# to about a hundred registers, span from the code memory's read registers to the modulators and missed by
# 0.57 ns after placement alone. every macro output is captured by a register placed beside its pin.
set place_density 0.62
set place_setup_repair 1
set capture_at_pins 1
set capture_limit 100.0

# power grid
set dense_straps_from keepout

# decoupling
# the block's 150 pF scaled by the cell area
set decap_target 185000.0

# last stage
# hold margin at sign-off's extraction, derived in the plan
set hold_margin 0.05
