First placement at three sources
================================

Run ``place-trial``: ``make place THREADS=8`` on the netlist of commit ``e485015`` (50,871 logic cells,
8,406 registers, ten macros). Slack is at the slow corner (1.08 V, 125 C) with ideal clocks, 5% derates
and 0.25 ns setup uncertainty, on placement parasitics.

The first outline, 2,250 x 1,500 um, was derived for four sources and about 690,000 um2 of cells. At three
sources the placed cells alone came to 998,000 um2 after scan replacement and repair, and they filled 62.6% of
the rows left by the macros, halos and keep-out, before any clock tree. The outline was therefore widened at the
same 1.5:1 ratio to 2,430 x 1,620 um, which gives the placed cells 48.6% of the free rows, so that the tree and
repair can bring the routed design to about 53%.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2,250 x 1,500 um
     - 2,430 x 1,620 um
   * - Cell area (um2)
     - 1,000,593
     - 997,931
   * - Utilization of the free rows
     - 62.6%
     - 48.6%
   * - Worst setup slack (ns)
     - +0.775
     - +0.913
   * - TNS (ns)
     - 0
     - 0

The worst path is the two-port delay-line macro's read (6.90 ns clock to output with the late derate) into its
capture register, as the SRAM timing rules of the specification predict. The recovery paths of the core reset
through its buffer tree have 2.2 ns to spare. Placement took 10.3 s and 661 MB, and the floorplan, scan and grid
stages under half a second each.

Regions, from the floorplan check on the placed DEF:

.. list-table::
   :header-rows: 1

   * - Region
     - Utilization
   * - west column
     - 49.1%
   * - middle column
     - 52.0%
   * - south-east
     - 44.6%
   * - whole block
     - 48.1%

The 16 clk chains hold 519 or 520 flip-flops and the apb_pclk chain 94. Equivalence of the placed netlist with the
RTL (scan enable held low) was proved. Not judged here: the clock tree, hold after the tree, routing and IR drop.
About 5,900 buffers come from repair of the reset and scan nets and long wires; they are not yet reviewed.

The flow and its checks were each seen to fail once on a bad input: a false path to a pin that does not exist and a
missing DAC output delay (33 unconstrained endpoints) stop the place stage, a dropped ``VDDARRAY!`` connection stops
the grid stage ("13 supply pins are on no net"), a macro turned to R90 stops the floorplan stage, and the floorplan
check fails on a DEF with a macro in R90 ("placed in R90") and on one with a cell moved into the keep-out ("instance
_2838_ lies in the keep-out").
