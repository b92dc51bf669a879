First clock tree, routing and GDS
=================================

Run ``route-trial``: ``make final clock-check THREADS=8`` on commit ``c88d3fb``, from the same netlist and
placement as ``place-trial``. Slack from the flow's own timing at the slow corner for setup and the fast corner for
hold, on the router's extracted parasitics (the platform has one nominal RC model, so both corners read the same
RC; sign-off uses maximum and minimum RC).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Cell area (um2)
     - Wall time
   * - placement
     - +0.913
     - not timed
     - 997,931
     - 10 s
   * - clock tree, repaired
     - +0.99
     - +0.10
     - 1,034,620
     - 22 s
   * - global route, before repair
     - -1.225 (one endpoint)
     - -0.040
     -
     -
   * - global route, repaired
     - +0.854
     - +0.100
     -
     -
   * - detailed route, extracted
     - +0.956
     - +0.045
     - 1,038,013
     - 63 s

The clock tree has 1,375 buffers over 8,432 sinks. The project's clock check on the routed design reads an
insertion delay of 2.185 ns and a skew of 0.274 ns over 8,338 sinks of ``clk``, 26 macro clock pins included
(limits 3.0 and 0.6 ns). Before a buffer was put ahead of each early macro clock pin, the code memory was clocked
0.275 ns ahead of the registers, over the 0.25 ns that the SRAM timing rules allow.

The one endpoint at -1.225 ns before repair at global route was the core reset's recovery path through a chain of
``buf_1`` buffers that the placement repair had strung from ``u_reset_sync.s3``. Repair at global route rebuffered
it. The chains (about 7,900 ``rebuffer`` cells after placement, the longest 51 in a row) are not yet removed.

The first detailed route left 3,450 router markers, all "Minimum Cut" on ``VDD`` TopVia1 vias of the south supply
bus, repeating at the 65.6 um strap pitch: the bus had been joined by single-cut vias, and the technology LEF asks
for two cuts on wires of 1.4 um or more. The bus now reuses the grid's own multi-cut Metal5 to TopMetal1 arrays,
and the router then reported no marker.

.. list-table::
   :header-rows: 1

   * - Router markers
     - Before
     - After
   * - Minimum Cut, TopVia1, VDD
     - 3,450
     - 0

Global routing ended without hard overflow. About 1,000 gcell edges exceed the reduced capacity, most of them
vertical, in the gap between the west column and the delay lines (x 800 to 1,000 um, y 600 to 1,200 um). Hold
ended 0.045 ns positive against the 0.1 ns margin asked at global route, the worst paths being APB inputs into the
bridge's held registers. Not judged by this run: sign-off timing at maximum and minimum RC, shift mode, IR drop,
DRC and LVS.
