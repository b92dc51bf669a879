Placement of the four-source derivative
=======================================

Runs ``jwg4-place-1`` to ``jwg4-place-3``, at the floorplan of ``jwg4-floorplan``: scan replacement, grid,
timing-driven global placement at a density of 0.62, stitching, port buffers, design repair and legalization,
timed at the slow corner with ideal clocks, 5% OCV and 0.25 ns setup uncertainty. Setup is asked to be within
about 5% of the period before the clock tree, a worst slack of at least -0.43 ns.

The first placement, with the block's placement settings, missed by 0.569 ns. Every failing endpoint lay in one
source: 111 in the chip generator of source 2 (``lfsr``, ``word_next``, ``word_current``, ``g1``, ``g2``) and 5
in its NCO. The worst path runs from bit 1 of the 32-bit chip-rate accumulator through the carry, the chip enable
``advance`` and its fan-out of about a hundred registers to ``lfsr[27]``, with 44 cells and 8.465 ns of arrival
against 7.896 ns required. Its last 0.58 ns are two ``sg13g2_buf_2`` repeaters that the timing-driven placement put
on the long enable wire.

The block's placement had 0.008 ns to spare on its worst path, from the chirp rate of source 1 to the stop limit of
its NCO, and its chip generators met. The derivative's chip generator registers are pulled two ways,
the code word registers toward the code memory's read registers in the west column and the LFSR and Gold
registers toward the modulator in the middle column. The middle 90% of its cells spans 800 um in x and 580 um in y
for source 2.

Two changes were tried, each from the same grid database:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst slack (ns)
     - TNS (ns)
     - Cell area (um2)
   * - jwg4-place-1
     - the block's settings
     - -0.569
     - -35.70
     - 1,250,236
   * - trial
     - placement density 0.70, to pull the units together
     - -0.643
     - -4.23
     - 1,247,215
   * - jwg4-place-2
     - setup repair after design repair, before legalization
     - +0.438
     - 0
     - 1,249,958

A higher density shortened most paths but not the chip generators', whose two ends are held apart by the macros
they serve. Setup repair before the tree sized the carry and rebuffered the enable for no measurable area, so the
derivative's placement repairs setup, and the block's placement is unchanged.

The floorplan check on ``jwg4-place-2`` then found the farthest capture register of a macro output 1,102.8 um from
its pin (bit 0 of the waypoint table of source 2), although the placement script moved each capture register to
its pin. Timing-driven global placement had already put a buffer between the macro output and the register, so the
script did not find the register on the output's net. The script now follows buffers and inverter pairs from the
pin and moves them with the register (``jwg4-place-3``):

.. list-table::
   :header-rows: 1

   * - Figure
     - jwg4-place-2
     - jwg4-place-3
   * - Capture registers moved to their pins
     - 401 of 672
     - 672 of 672
   * - Farthest capture register from its pin
     - 1,102.8 um
     - 64.1 um
   * - Worst setup slack
     - +0.438 ns
     - +1.000 ns
   * - Utilization on the free area (placed)
     - 50.8%
     - 50.9%

For comparison, the routed three-source block (release 1.1) has its farthest capture register 1,034.5 um from its
pin, by the same check. At ``jwg4-place-3`` the regions stand at 50.0% (west), 56.7% (middle) and 46.5%
(south-east) before the tree, inside the placed bands of the check.
