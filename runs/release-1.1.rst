Release 1.1
===========

Run ``release-1.1``: a clean clone of commit ``d51ce6f`` with ``build/`` an empty folder, then
``make signoff THREADS=8 SIGNOFF_ARGS=--release``. That one command synthesized the RTL, ran every layout stage and
the hand-off views, ran ``signoff run signoff/jwg.toml -j 12 -D build=build/jwg --out build/signoff/jwg --release``
on the layout and then every check of the project. It ended with exit 0 after 1,355 s of wall time on 15 cores, with
the layout stages pinned to 8 threads.

Verdict lines of the sign-off command:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 98 s
   PASS  slack        36 of 36 items passed, 104 s
   PASS  clocks       16 of 16 items passed, 215 s
   PASS  gatesim      24 of 24 items passed, 241 s
   PASS  mutants      2 of 2 items passed, 298 s
   PASS  power        4 of 4 items passed, 301 s
   PASS  ir           2 of 2 items passed, 500 s
   PASS  lvs          13 of 13 items passed, 698 s
   PASS  drc          3 of 3 items passed, 734 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jwg: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the mutant check counts the main testbench alone, which caught 27 of the 30 mutants of the draw
(90%).

The project's checks that followed all passed: clock tree, clock slew at three corners in both modes, scan shift
through the 17 chains, the four-state reset check, the IR maps, the floorplan check on the placed and the routed
design, the keep-out check on the GDS, the abstract check and its fault run, the buffer classes, the six timing
views and their fault run, and the macro access in the power-virus window. The IR maps that ``make ir-map`` wrote into the clone were
byte-identical to the committed ones (``git status`` clean).

The DRC of a release leaves out the kit's extra rules at this size. They were run on the same layout in closure-2
and passed.

What changed since release 1.0
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.0
     - Release 1.1
   * - Timing views
     - one Liberty view a corner, functional mode only, never compared with the block; the reset pins had setup
       arcs 1.85 ns too optimistic at the slow corner
     - a view for each of three corners and two modes; every arc within tolerance of the block's timing
       (worst setup -0.071 ns, hold -0.062 ns, clock to output +0.009 ns, clock tree path +0.007 ns); the reset
       pins carry no arc; ``make liberty-check-fault`` rejects a view with one arc 0.3 ns off
   * - Hold at the fast corner, func and shift
     - +0.027 ns and +0.094 ns
     - +0.100 ns and +0.131 ns, repaired on sign-off's extraction with a margin of 0.05 ns; 227 cells
       (2,081 um2) added
   * - Setup at the slow corner, func and shift
     - +0.621 ns and +6.991 ns
     - +0.621 ns and +6.991 ns
   * - Macro models in the sign-off command's simulations
     - the project's own model of the code memory
     - the kit's models of all ten macros; BIST on the final netlist prints ``FIGURE bist_cycles 20865`` and
       ``BENCH PASS`` from all four starts
   * - Bridging fault in the code memory
     - in the own model, switched on by the main testbench
     - applied to the kit's model by the internal testbench, which expects the fail bit of the code memory alone
   * - Clock-gate mutant (test enable of source 2 stuck at 1)
     - survived
     - caught by the internal testbench's idle check of every gated clock
   * - Mutants of the draw
     - 27 of 30, 20 of 20
     - 28 of 30 (27 by the main testbench alone), 20 of 20
   * - LEF abstract
     - SIZE the full rectangle, obstructions ending at the keep-out
     - the block's outline on the OVERLAP layer as well, held by ``make check-abstract``
   * - Buffers without a load
     - 3
     - 0, and the buffer-class check fails on any
   * - Cell area and routed utilization
     - 1,059,787 um2, 53.7%
     - 1,061,976 um2, 53.9%
   * - Power and IR drop (VDD, VSS)
     - 140.1 mW; 9.38 mV, 8.88 mV
     - 140.2 mW; 9.39 mV, 8.89 mV

.. list-table:: Figures of the release against the README (closure-2)
   :header-rows: 1

   * - Figure
     - README
     - release-1.1
   * - setup slack, func and shift, slow corner
     - +0.621 ns, +6.991 ns
     - +0.621 ns, +6.991 ns
   * - hold slack, func and shift, fast corner
     - +0.100 ns, +0.131 ns
     - +0.100 ns, +0.131 ns
   * - power at the power-virus vector
     - 140.2 mW
     - 140.17 mW
   * - IR drop, VDD and VSS
     - 9.39 mV, 8.89 mV
     - 9.39 mV, 8.89 mV
   * - clock insertion delay and skew
     - 2.265 ns, 0.332 ns
     - 2.265 ns, 0.332 ns
   * - cell area
     - 1,061,976 um2
     - 1,061,976 um2
   * - utilization, whole block and south-east, routed
     - 53.9%, 47.4%
     - 53.9%, 47.4%
   * - synthesized cells
     - 53,528
     - 53,528

Every figure equals that of closure-2, which was made by the same flow from the same files, so the run record
check passed on all 21 figures.
