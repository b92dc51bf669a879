Derivative at its recomputed outline
====================================

Run ``jwg4-outline``, commit ``c41adc2``: ``make signoff-level LEVEL=jwg4 SIGNOFF_ARGS=--record`` at the outline
recomputed from ``jwg4-pass-1``, 2,691 x 1,794 um, with the half-pitch TopMetal1 set starting at the middle
column's east halo. The derivation is in the specification, section Four-source derivative. Flow to the hand-off
views in 3.5 minutes on 8 threads, whole sign-off run 31 minutes, project checks 2 minutes.

The whole sign-off run gave SIGNOFF PASS, with 29 checks passed and the run record written
(``runs/signoff.csv``), and every project check passed on the same layout:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1869 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS jwg4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - jwg4-pass-1 (2,687 x 1,791 um)
     - jwg4-outline (2,691 x 1,794 um)
   * - Setup slack, slow corner (func, shift)
     - +0.896 ns
     - +0.919 ns, +6.879 ns
   * - Hold slack, fast corner (func, shift)
     - +0.100 ns
     - +0.104 ns, +0.128 ns
   * - Cell area without fill
     - 1,308,872 um2
     - 1,308,670 um2
   * - Utilization on the free area (routed)
     - 53.2%
     - 53.0% (west 53.0%, middle 59.2%, south-east 47.2%)
   * - Global route
     - 181 gcell edges over the adjusted capacity, all with free tracks
     - 160, all with free tracks
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Power at the virus window
     - 178 mW
     - 178.2 mW
   * - VDD worst drop
     - 12.42 mV (1.035%), beside the keep-out
     - 12.09 mV (1.008%), east edge at x 2,673, y 445 um
   * - VSS worst drop
     - 10.95 mV (0.912%)
     - 10.65 mV (0.888%)
   * - Clock insertion and skew, every sink (project check)
     - not measured
     - 2.480 ns, 0.244 ns
   * - Clock-network slew, slow corner (project check)
     - not measured
     - 0.246 ns at the input of a source 1 tree buffer, limit 0.25 ns
   * - Farthest capture register
     - 64.1 um
     - 62.1 um

The project checks all passed: clock tree, clock slew at three corners in both modes, scan shift through all 17
chains of the final netlist, the four-state reset check, the floorplan check on the placed and the routed layout,
keep-out and TopMetal2 on the GDS, the abstract and its two faulted copies, buffer classes, the six timing views
within tolerance (worst setup difference -0.043 ns), the Liberty fault, and macro access with every port of the 13
macros accessed in all 2,800 cycles of the power window.

The moved strap set took the worst VDD point away from the keep-out's edge, but VDD still missed the plan's 1.0% by
0.1 mV, now at the east edge beside the DAC pins. The drop along the south edge grows from 6 mV at the tap at
5W/8 to 11.5 mV at the east end, and from there up the east edge by only 0.6 mV, so most of it gathers along the
south bus east of the last tap, which carries the whole south-east's current about 1 mm. Wider bars lower that
part. The next run (``jwg4-grid``) widens the south inset to 48 um, which makes each bar 17.29 um wide instead of
13.51 um.

The clock-network slew of 0.246 ns at the slow corner is within 4 ps of the constraints' limit. It is a tree buffer
input of source 1's gated branch, and it is watched in the next runs.
