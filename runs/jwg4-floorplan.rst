Floorplan trial of the four-source derivative
=============================================

Run ``jwg4-floorplan``, commit ``7192b74``: ``make floorplan LEVEL=jwg4`` on the netlist of ``jwg4-synth`` at the
plan's first estimate, 2,687 x 1,791 um (1.5:1, 4,812,417 um2). The keep-out is 759.93 um square, from x 1,927.07
and y 1,031.07 um.

The block's column placement was kept, and each column was given a strip of logic east of its macros, since
the macros and the per-source logic grow by a third while the outline grows by a quarter. The west strip is
136 um, which moves the delay lines east to x 1,039.68 um and makes the west column 1,039.68 um wide to the
middle column's halo. The middle strip is 144 um, so the middle column ends at x 1,889.17 um, 37.9 um west of
the keep-out.

.. list-table::
   :header-rows: 1

   * - Column
     - Rows from the south
     - Channels (um)
   * - West, x 30.24 to 883.68 um
     - waypoint 0 (MX), sine 0 and 1 (R0), waypoint 1 (MX), code memory (R0), waypoint 2 (MX), sine 2 and 3
       (R0), waypoint 3 (MX)
     - 183.62, 183.62, 183.62 and 198.74 to the north core edge
   * - Middle, x 1,039.68 to 1,725.17 um
     - delay 0 (MX), delay 1 (R0), delay 2 (MX), delay 3 (R0)
     - 392.59 and 392.59

Every macro is in R0 or MX with its pins toward a channel of at least 100 um, one halo (20 um) from its
neighbours. The satellite and epoch pins are on the west edge level with the lowest west channel (y 247.38 to
302.82 um), the DAC pins on the east edge centred between y 100 and 800 um (y 423.36 to 477.12 um), and the
132 south pins from x 1,909.44 um east.

The floorplan script and the floorplan check both require 3N+1 macros for the level. The check was run once
with the settings of ``jwg4`` on the placed layout of the three-source block, and failed as it should:

.. code-block:: text

   FAIL the layout has 10 macros, level jwg4 needs 13 for 4 sources
   FAIL farthest capture register 1034.5 um from its macro pin (gen_source\[1\].u_source.u_waypoint_ram.
        read_data\[1\]$_DFF_PP0_ from gen_source\[1\].u_source.u_waypoint_ram.u_macro/A_DOUT[1]), 512 outputs
        traced, over 100.0 um
   check_floorplan: 26 failures

The other failures on that layout are the south pins, which the block places from its own middle column's edge,
west of where the derivative's middle strip ends. The run's output is in ``build/jwg4/reports/faults/``.
