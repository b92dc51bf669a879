First full pass of the four-source derivative
=============================================

Run ``jwg4-pass-1``, commit ``e75482d``: ``make signoff-level LEVEL=jwg4`` at the
first estimate of the outline, 2,687 x 1,791 um. It took the placement of ``jwg4-place-3`` through scan, clock tree,
routing, the ECO stage, GDS and the hand-off views (3.5 minutes on 8 threads), then the whole sign-off run (31
minutes, most of it in the DRC deck with its extra rules) and the project checks.

The whole sign-off run gave SIGNOFF FAIL with 29 checks passed and one failed, the run record, because
``runs/signoff.csv`` had no row for ``jwg4`` yet:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 187 s
   PASS  ir           2 of 2 items passed, 600 s
   PASS  lvs          13 of 13 items passed, 834 s
   PASS  drc          3 of 3 items passed, 1880 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL jwg4 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - jwg4-pass-1
   * - Setup slack, slow corner, every mode (sign-off)
     - +0.896 ns
   * - Hold slack, every corner (sign-off)
     - +0.100 ns
   * - Global route
     - 181 gcell edges over the adjusted capacity, all with free tracks, and 148 after the repairs
   * - Router violations after the ECO stage
     - 0
   * - Cell area without fill (sign-off)
     - 1,308,900 um2
   * - Utilization on the area left by macros, halos and keep-out
     - 53.2% (west 53.1%, middle 59.5%, south-east 47.3%)
   * - Power at the virus window, typical corner
     - 178 mW
   * - Worst static drop at the virus window
     - VDD 12.42 mV (1.035%) at x 1,853.7, y 1,587.1 um; VSS 10.95 mV (0.912%) at x 2,674.3, y 479.6 um

Both rails pass the specification's 1.66%, but VDD misses the plan's 1.0% for the derivative (finding 4.1 of the
design review). Its worst point lies in the strip between the delay line of source 3 and the keep-out's west
edge, near the north core edge. The grid of the block starts its half-pitch TopMetal1 set at the keep-out's west
edge and runs it south of the keep-out only, so this strip, 184 um wide and the full core height, had straps at the
block's 65.6 um pitch and is fed from the south taps over 1.6 mm. The half-pitch set now starts at the middle
column's east halo (x 1,745.17 um at the recomputed outline), which puts about three more pairs over the strip. The VSS
worst point, at the east edge beside the DAC pins, is under 1.0%.

The five taps of each rail carried 148.3 mA at the virus window:

.. list-table::
   :header-rows: 1

   * - Tap
     - VDD (mA)
     - VSS (mA)
   * - south, W/8
     - 21.75
     - 21.55
   * - south, 3W/8
     - 31.27
     - 31.82
   * - south, 5W/8
     - 47.79
     - 50.88
   * - west, H/4
     - 20.44
     - 17.86
   * - west, 3H/4
     - 27.07
     - 26.22

The project checks of this run did not judge this layout. The level's settings were changed for the recomputed
outline while the sign-off run was going, and the checks' make targets rebuilt the layout from the floorplan before
they ran, while the parasitics stayed those of the first layout. The clock check then read a skew of 1.115 ns and
the clock slew check found 1,627 clock nets without parasitics. The clock checks now depend on the parasitics of
the layout that they read. The project checks were repeated on the layout of ``jwg4-outline``, and none of them is
taken from this run.
