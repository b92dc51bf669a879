Release 1.0
===========

Run ``release-1.0``: a clean clone of commit ``a7eb329`` with ``build/`` an empty folder, then
``make signoff THREADS=8 SIGNOFF_ARGS=--release``. That one command synthesized the RTL, ran every layout stage and
the hand-off views, ran ``signoff run signoff/jwg.toml -j 12 -D build=build/jwg --out build/signoff/jwg --release``
on the layout and then every check of the project. It ended with exit 0 after 1,104 s of wall time on 15 cores,
with the layout stages pinned to 8 threads.

Verdict lines of the sign-off command:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 150 s
   PASS  slack        36 of 36 items passed, 160 s
   PASS  clocks       16 of 16 items passed, 258 s
   PASS  gatesim      24 of 24 items passed, 292 s
   PASS  mutants      2 of 2 items passed, 348 s
   PASS  power        4 of 4 items passed, 425 s
   PASS  ir           2 of 2 items passed, 540 s
   PASS  lvs          13 of 13 items passed, 660 s
   PASS  drc          3 of 3 items passed, 710 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jwg: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks that followed all passed: clock tree, clock slew at three corners in both modes, scan shift
through the 17 chains, the four-state reset check, the IR maps, the floorplan check on the placed and the routed
design, the keep-out check on the GDS, the buffer classes and the macro access in the power-virus window. The IR
maps that ``make ir-map`` wrote into the clone were byte-identical to the committed ones (``git status`` clean).

The DRC of a release leaves out the kit's extra rules at this size. They were run on the same layout in closure-1
and passed.

.. list-table:: Figures of the release against the README (closure-1)
   :header-rows: 1

   * - Figure
     - README
     - release-1.0
   * - setup slack, func, slow corner
     - +0.621 ns
     - +0.621 ns
   * - hold slack, func, fast corner
     - +0.027 ns
     - +0.027 ns
   * - power at the power-virus vector
     - 140.1 mW
     - 140.09 mW
   * - IR drop, VDD and VSS
     - 9.38 mV, 8.88 mV
     - 9.38 mV, 8.88 mV
   * - clock insertion delay and skew
     - 2.265 ns, 0.332 ns
     - 2.265 ns, 0.332 ns
   * - cell area
     - 1,059,787 um2
     - 1.0598e6 um2
   * - utilization, whole block and south-east, routed
     - 53.7%, 47.3%
     - 53.7%, 47.3%
   * - synthesized cells
     - 53,528
     - 53,528

Every figure equals that of closure-1, which was made by the same flow from the same files, so the run record
check passed on all 21 figures.
