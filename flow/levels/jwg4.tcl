set level_sources 4

# floorplan
# outline from the first routed design at 53%, derived in the plan. each column gets a strip of logic east of its
# macros, since the macros and the per-source logic grow by a third while the outline grows by a quarter.
set die_width 2691.0
set die_height 1794.0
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
# the half-pitch TopMetal1 set begins at the middle column's east halo. begun at the keep-out, as in the block,
# it left VDD 1.035% low at the virus current in the strip beside the keep-out, over the 1.0% of the plan.
set dense_straps_from middle

# the VDD bar of the south bus is doubled on Metal5. with TopMetal1 alone, VDD dropped 12.09 mV (1.008%) at the
# virus current at the east edge, fed along the bar from the last south tap, over the 1.0% of the plan.
set bus_metal5_vdd 1

# decoupling
# the block's 150 pF scaled by the cell area
set decap_target 185000.0

# last stage
# a clock net that reads over 0.22 ns on the extracted wires at the slow corner gets a larger driver, and behind
# the largest buffer or a trunk buffer repeaters for its late loads. the tree builder aims at the 0.25 ns limit
# at the registers only, and its nets between buffers reached 0.246 to 0.277 ns in the placements tried.
set clock_slew_target 0.22

# hold margin at sign-off's extraction, derived in the plan
set hold_margin 0.05
