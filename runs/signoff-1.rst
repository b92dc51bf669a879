First whole sign-off run
========================

Run ``signoff-1``: ``signoff run signoff/jwg.toml -j 12`` on the routed design of ``route-trial`` (commit
``c88d3fb``, outline 2,430 x 1,620 um). It took 31 minutes, most of it in DRC with the kit's extra rules (1,843 s).

Verdict: SIGNOFF FAIL, with 26 checks passed and four failed. Nothing else was open: slack in both modes at the
slow, typical and fast corners on extracted maximum and minimum RC, clocks, gate-level simulation of all twelve runs
on the synthesized and final netlists (BIST included), equivalence, the RTL comparison, crossings' structure aside,
routing, antennas, grid, IR drop, DRC and LVS all passed.

.. code-block:: text

   FAIL  structure    fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input":
                      apb_paddr[0], apb_paddr[1], apb_penable
   FAIL  crossings    fail other/rst_n: rst_n, apb_presetn, test_mode: matches no crossing that an earlier
                      entry has not taken
   FAIL  electrical   fail port_buffers: 124 ports meet logic with no buffer or pad between
   ERROR record       runs/signoff.csv has no row for jwg: run once with --record, and commit it

Causes and fixes:

* The bridge reads neither the two low address bits nor PENABLE. The specification addresses registers by word,
  and the bridge starts a transfer on PSEL and can only answer after a round trip through the clk domain, so
  PREADY never rises before the access phase. Both are listed with that reason.
* The crossing entry for the shift mode matched nothing, because crossings are searched in the main mode only. It is
  removed.
* The flow put no buffer at the ports. ``buffer_ports`` now adds one beside each signal pin, after scan stitching.
* The record is written by the next whole run.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, func
     - +0.870 ns
   * - hold slack, fast corner, func
     - +0.047 ns
   * - clock latency, skew (sign-off's figures over registers)
     - 1.983 ns, 0.214 ns
   * - port skew
     - 0.053 ns
   * - IR drop at the power-virus workload
     - 3.76 mV (0.31%), limit 1.66%
   * - power at the power-virus workload
     - 35.3 mW
   * - utilization
     - 53.0% (sign-off's figure over the core)
   * - cell area, macro area
     - 1,037,942 um2, 959,677 um2
   * - wire length
     - 4.11 m, none on TopMetal2

Sign-off's utilization counts cells and macros over the core. The project's own figure, cells over the area that
the macros, halos and keep-out leave, was 50.5% on this layout, so the outline was recomputed to 2,391 x 1,594 um.
