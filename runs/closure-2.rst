Run closure-2
=============

Run ``closure-2``: commit ``55e295f``, ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a build folder whose
stages up to routing were unchanged from closure-1. The ECO stage and every view after it were rebuilt. The run
took 32 minutes of wall time and ended with exit 0.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 251 s
   PASS  mutants      2 of 2 items passed, 381 s
   PASS  slack        36 of 36 items passed, 126 s
   PASS  drc          3 of 3 items passed, 1583 s
   SIGNOFF PASS jwg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC ran with the kit's extra rules. Every project check passed: clock tree, clock slew at three corners in
both modes, scan shift through the 17 chains, four-state reset, IR maps, floorplan and routed floorplan, keep-out,
abstract and its fault run, buffer classes, timing views and their fault run, and macro access.

Hold on sign-off's extraction
-----------------------------

closure-1 ended at +0.027 ns of hold at the fast corner, on the code memory's address pins, because the flow's
last hold repair ran on its own wire estimate. The ECO stage now reads the slow and fast SPEF of sign-off's
extraction of the routed layout and repairs hold at both corners with the scan enable free, to a margin of
0.05 ns (specification, section Hold margin). The stage's log:

.. code-block:: text

   routed, functional mode: setup slow 0.600 ns, setup fast 3.248 ns, hold fast 0.006 ns, hold slow 0.079 ns, 2 hold ends within 0.05 ns
   both modes, after hold repair: setup slow -0.145 ns, setup fast 2.369 ns, hold fast 0.088 ns, hold slow 0.225 ns, 0 hold ends within 0.05 ns
   functional mode, after hold repair: setup slow 0.600 ns, setup fast 3.253 ns, hold fast 0.088 ns, hold slow 0.225 ns, 0 hold ends within 0.05 ns
   hold repair added 227 cells, 2081.1 um2

The setup figure of -0.145 ns with the scan enable free belongs to no mode: it times the scan enable's input
budget of the functional mode against paths that only the shift mode, at 40 ns, uses. Setup is read again in the
functional mode on the same database.

.. list-table:: Worst slack of the sign-off command in ns, closure-1 against closure-2
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - +0.621
     - +0.621
     - +0.117
     - +0.236
   * - func, typical
     - +2.782
     - +2.782
     - +0.062
     - +0.148
   * - func, fast
     - +3.343
     - +3.343
     - +0.027
     - +0.100
   * - shift, slow
     - +6.991
     - +6.991
     - +0.305
     - +0.372
   * - shift, typical
     - +7.571
     - +7.571
     - +0.171
     - +0.229
   * - shift, fast
     - +7.894
     - +7.894
     - +0.094
     - +0.131

Timing views
------------

There was one Liberty view a corner, of the functional mode, never compared with the block. There are now six,
one for each corner and mode, and ``make liberty-check`` compares each with the block's timing on the same layout.
The first comparison failed on the reset pins: their setup arcs counted the capture clock's latency into the
block's path delay of 8.5 ns, 1.85 ns too optimistic at the slow corner. The views now carry no arc for them.

.. code-block:: text

   liberty func slow: setup -0.071 hold -0.062 output_max +0.009 output_min +0.007 tree_min +0.007 tree_max +0.007 ns, 0 over, 0 missing, 0 other: pass
   liberty func typ: setup -0.053 hold -0.046 output_max +0.008 output_min +0.005 tree_min +0.005 tree_max +0.006 ns, 0 over, 0 missing, 0 other: pass
   liberty func fast: setup -0.037 hold -0.032 output_max +0.005 output_min +0.004 tree_min +0.004 tree_max +0.004 ns, 0 over, 0 missing, 0 other: pass
   liberty shift slow: setup -0.071 hold -0.062 output_max +0.009 output_min +0.007 tree_min +0.007 tree_max +0.007 ns, 0 over, 0 missing, 0 other: pass
   liberty shift typ: setup -0.053 hold -0.046 output_max +0.008 output_min +0.005 tree_min +0.005 tree_max +0.006 ns, 0 over, 0 missing, 0 other: pass
   liberty shift fast: setup -0.037 hold -0.032 output_max +0.005 output_min +0.004 tree_min +0.004 tree_max +0.004 ns, 0 over, 0 missing, 0 other: pass
   liberty-check-fault: the check fails on the shifted view and names the setup arc of epoch

Worst difference, view minus block, in ns; the tolerance is 0.02 ns, and 0.3 ns more a pF of the input's
capacitance for setup and hold (0.094 ns on the satellite inputs).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Output max
     - Output min
     - Tree min
     - Tree max
   * - func, slow
     - -0.071
     - -0.062
     - +0.009
     - +0.007
     - +0.007
     - +0.007
   * - func, typical
     - -0.053
     - -0.046
     - +0.008
     - +0.005
     - +0.005
     - +0.006
   * - func, fast
     - -0.037
     - -0.032
     - +0.005
     - +0.004
     - +0.004
     - +0.004
   * - shift, slow
     - -0.071
     - -0.062
     - +0.009
     - +0.007
     - +0.007
     - +0.007
   * - shift, typical
     - -0.053
     - -0.046
     - +0.008
     - +0.005
     - +0.005
     - +0.006
   * - shift, fast
     - -0.037
     - -0.032
     - +0.005
     - +0.004
     - +0.004
     - +0.004

Each functional view gives 761 rows, five of them the reset pins' path delays, which the view leaves without an
arc, and each shift view 756, none missing. The shift views give the same worst differences as the functional
ones.

Macro models
------------

Every simulation of the sign-off command now takes the kit's models of the four macro types. The command took
three of them from the kit's folder and ``RM_IHPSG13_1P_256x64_c2_bm_bist`` from the OpenROAD platform's folder;
that file's code equals the kit's apart from comments. The BIST run on the final netlist, from all ones and from
three random starts, printed in each:

.. code-block:: text

   FIGURE bist_cycles 20865
   FIGURE cycles 21385
   BENCH PASS

The bridge in the code memory now lives in an internal testbench, which applies it to the storage of the kit's
model and expects the fail bit of that macro alone. The same testbench checks that no unit's gated clock toggles
in the functional mode while the unit is neither armed, running, draining nor accessed.

.. list-table:: Mutants and coverage
   :header-rows: 1

   * - Figure
     - closure-1
     - closure-2
   * - mutants of the draw caught, all benches
     - 27 of 30
     - 28 of 30
   * - mutants of the draw caught, main testbench alone (the release bar)
     - 27 of 30
     - 27 of 30
   * - control mutants caught
     - 20 of 20
     - 20 of 20
   * - clock-gate test enable stuck at 1 (mutant 22)
     - survived
     - caught by ``jwg_internal_tb.test=clock_gates``
   * - checkerboard toggle inverted (mutant 13)
     - caught with the own memory model
     - caught by ``test=bist`` (BIST shorter than its 20,480 commands)
   * - lines, branches
     - 100%, 99.1%
     - 100%, 99.1%

Abstract and unloaded cells
---------------------------

The LEF abstract now carries the block's outline on the OVERLAP layer, two rectangles that leave the keep-out
out, and ``make check-abstract`` passed it. ``make check-abstract-fault`` saw the check reject an outline over the
keep-out and one without its west part.

The three unloaded buffers of closure-1 (``rebuffer1852``, ``rebuffer1902``, ``rebuffer3096``) are removed by the
ECO stage, and the buffer-class check reports no buffer or inverter without a load in the final layout. It failed
the closure-1 layout on those three.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - closure-1
     - closure-2
   * - cell area
     - 1,059,787 um2
     - 1,061,976 um2
   * - routed utilization, whole block and south-east
     - 53.7%, 47.3%
     - 53.9%, 47.4%
   * - power at the power-virus vector
     - 140.1 mW
     - 140.2 mW
   * - IR drop, VDD and VSS
     - 9.38 mV, 8.88 mV
     - 9.39 mV, 8.89 mV
   * - clock insertion delay and skew (``make clock-check``)
     - 2.265 ns, 0.332 ns
     - 2.265 ns, 0.332 ns
   * - buffers, inverters and delay cells added after synthesis (``make buffer-classes``)
     - 11,662, 121,806 um2
     - 11,887, 123,994 um2
