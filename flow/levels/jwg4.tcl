set level_sources 4

# floorplan
# outline from the first routed design at 53%, derived in the plan. each column gets a strip of logic east of its
# macros, since the macros and the per-source logic grow by a third while the outline grows by a quarter.
set die_width 2691.0
set die_height 1794.0
set west_strip 136.0
set middle_strip 144.0

# clock tree
# the tree builder prices its nets between tree cells by the clock layers' values, which read 0.086 pF/mm on
# Metal5 where the routed clock nets extract at 0.144 at the slow corner. these are the routed nets' values per
# micron of the estimate's length, from the sign-off extraction of jwg4-closure's layout (doc/plan.rst,
# Four-source derivative): corner, layer, kohm/um, pF/um.
set clock_layer_rc {
  slow Metal4 4.95e-04 1.596e-04
  slow Metal5 5.03e-04 1.632e-04
  fast Metal4 4.95e-04 1.254e-04
  fast Metal5 5.03e-04 1.282e-04
}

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
# the tree as built meets the clock-network slew limit (0.221 ns at the slow corner in run jwg4-clock-rc), so the
# ECO stage repairs no clock net
set clock_slew_target 0.0

# hold margin at sign-off's extraction, derived in the plan
set hold_margin 0.05
