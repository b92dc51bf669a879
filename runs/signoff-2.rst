Sign-off at RTL freeze
======================

Run ``signoff-2``: ``signoff run signoff/jwg.toml --record -j 12`` on the layout that ``make final`` builds from
commit ``7000a41`` (outline 2,391 x 1,594 um, port buffers, repair at global route and the eco stage). Two shorter
runs on the way to it were stopped once they had shown a fault, and are recorded here because they decided the
fixes.

At 2,391 x 1,594 um without the repair at global route, the electrical check failed: after extraction two pins of a
chip generator were over the slew limit (2.748 ns against 2.507 ns) and one configuration register's output drove
353.7 fF against 300 fF. Slew and load were then repaired on the global route's wires with a 20% margin. The next
run still found three outputs over 300 fF (318.2 fF worst, a read-data register of source 2 and a repair buffer),
because the global route underestimates long nets. The eco stage now extracts the routed wires and repairs slew and
load with a 15% margin for sign-off's maximum RC, routing only the changed nets again (six nets buffered, no router
marker, setup +0.941 ns and hold +0.070 ns in the flow's own timing).

.. list-table:: Electrical check across the runs
   :header-rows: 1

   * - Run
     - Slew over limit
     - Load over limit
   * - placement repair only
     - 2 pins
     - 1 pin (353.7 fF)
   * - repair at global route
     - 0
     - 3 pins (318.2 fF)
   * - eco stage (signoff-2)
     - 0
     - 0

Verdict: SIGNOFF PASS, 29 checks passed and none open, in 37 minutes (DRC with the kit's extra rules took most of
it). ``runs/signoff.csv`` holds the recorded figures.

.. list-table:: Main figures of signoff-2
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner (func; shift)
     - +0.810 ns; +7.074 ns
   * - hold slack, fast corner (func; shift)
     - +0.076 ns; +0.114 ns
   * - clock latency and skew over registers (sign-off)
     - 1.961 ns, 0.195 ns
   * - clock insertion delay and skew over every sink, macro pins included (``make clock-check``)
     - 2.132 ns, 0.235 ns
   * - port skew
     - 0.050 ns
   * - IR drop at the power-virus workload
     - 3.58 mV (0.30%) on VDD, 3.33 mV on VSS, limit 1.66%
   * - power at the power-virus workload
     - 36.5 mW
   * - cell area; utilization on the area left by macros, halos and keep-out
     - 1,049,835 um2; 53.2%
   * - router markers, DRC, LVS
     - 0; clean with the extra rules; clean

The project's own checks on the same layout: clock tree, scan shift through all 17 chains, the four-state reset
check, the keep-out and TopMetal2 check on the GDS and the floorplan check on the placed design pass. The floorplan
check on the routed design fails on one item, the south-east region at 48.2% against 50 to 60%, which stands in
``signoff/pending``.

The same layout was then taken through ``make signoff`` from the committed files, which recompared the figures with
``runs/signoff.csv``. Excerpt of its summary:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        16 of 16 items passed, 21 s
   PASS  placement    3 of 3 items passed, 44 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 90 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  electrical   19 of 19 items passed, 142 s
   PASS  parasitics   3 of 3 items passed, 144 s
   PASS  corners      12 of 12 items passed, 150 s
   PASS  slack        36 of 36 items passed, 152 s
   PASS  crossings    6 of 6 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  macros       19 of 19 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 256 s
   PASS  gatesim      24 of 24 items passed, 275 s
   PASS  clocks       16 of 16 items passed, 313 s
   PASS  exceptions   3 of 3 items passed, 313 s
   PASS  sdc          23 of 23 items passed, 314 s
   PASS  constrained  19 of 19 items passed, 315 s
   PASS  power        4 of 4 items passed, 548 s
   PASS  routing      6 of 6 items passed, 667 s
   PASS  ir           2 of 2 items passed, 713 s
   PASS  lvs          13 of 13 items passed, 946 s
   PASS  rtl          7 of 7 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 2003 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jwg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL south-east utilization 48.2% (359743 um2 of cells on 746116 um2 left by macros, halos and keep-out), outside 50.0 to 60.0%

Of the project's own checks that followed it, only the floorplan check on the routed design failed, on the
south-east region (48.2%).
