Run hold-margin-0.1
===================

Run ``hold-margin-0.1``: commit ``7defc36``, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. It was the
first layout whose ECO stage repairs hold on sign-off's own extraction, with a margin of 0.1 ns at both
corners. The sign-off command passed, and one project check failed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 132 s
   PASS  drc          3 of 3 items passed, 1601 s
   SIGNOFF PASS jwg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL whole block utilization 54.4% (1071804 um2 of cells on 1971951 um2 left by macros, halos and keep-out), outside 52.0 to 54.0%
   signoff: check-routed failed

The repair session read the routed layout at +0.006 ns of hold at the fast corner, with 85 ends within 0.1 ns,
most of them address, data and mask pins of the SRAM macros, whose hold requirement at the fast corner is about
1.2 ns. It added 1,150 delay and buffer cells (10,995 um2) and resized 604 cells, and reported +0.119 ns.
Sign-off read +0.128 ns on the routed result, 0.009 ns better than the repair session.

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-1
     - hold-margin-0.1
   * - hold, func, fast corner
     - +0.027 ns
     - +0.128 ns
   * - hold, shift, fast corner
     - +0.094 ns
     - +0.131 ns
   * - setup, func, slow corner
     - +0.621 ns
     - +0.619 ns
   * - cell area
     - 1,059,787 um2
     - 1,071,804 um2
   * - routed utilization
     - 53.7%
     - 54.4%

The repair adds whole cells and so overshoots its margin. The same stage on the same routed database, run with
margins of 0.07 and 0.05 ns, added 553 and 227 cells and reported +0.103 and +0.088 ns. The margin was set to
0.05 ns, which leaves the routed utilization at 53.9% (specification, section Hold margin).
