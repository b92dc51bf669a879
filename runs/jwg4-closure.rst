Derivative with the doubled VDD bar and the clock-net repair
============================================================

Run ``jwg4-closure``, commit ``e267a91``: a clean clone with an empty ``build/``, ``make signoff-level LEVEL=jwg4
THREADS=8 SIGNOFF_ARGS=--record``, then ``make signoff-level LEVEL=jwg THREADS=8`` on the same clone. The derivative
keeps the outline, columns, strips and grid of ``jwg4-outline`` and gains two changes, both level settings that
``jwg`` leaves off:

* the VDD bar of the south supply bus is doubled by a Metal5 bar of the same size beneath it, joined by TopVia1
  arrays every 16 um (grid script, level setting ``bus_metal5_vdd``), for the VDD drop of 1.008% that gathered along
  the bus east of the last south tap;
* the ECO stage repairs the clock nets on the extracted wires of the routed layout (ECO script, level setting
  ``clock_slew_target`` of 0.22 ns): a clock net whose slowest pin reads over 0.22 ns at the slow corner gets the
  next larger buffer as its driver, up to three times, and a net that stays over it behind a ``sg13g2_buf_16`` or
  a trunk buffer gets repeaters for its late loads, one ``sg13g2_buf_16`` for each group of late loads within
  300 um of each other and more than 200 um from the driver, halfway between the driver and the group's centre.

The derivative's flow to the hand-off views, its whole sign-off run and its project checks took 50 minutes 39
seconds on 15 cores, most of it in DRC (41 minutes).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 714 s
   PASS  drc          3 of 3 items passed, 2436 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS jwg4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote ``jwg4``'s rows of ``runs/signoff.csv``, so its record check was not applicable. Every project check
passed on the same layout, the IR map against the derivative's 1.0% among them:

.. code-block:: text

   VDD: pass worst drop 11.32 mV (0.943% of 1.2 V, limit 1%) at (1382.4, 1571.7) um, u_jwg.gen_source\[3\].u_source.u_delay_ram.u_macro
   VSS: pass worst drop 10.61 mV (0.884% of 1.2 V, limit 1%) at (2679.8, 480.4) um, DECAP_1747
   clock slew, slow corner, func mode (clk 8.51 ns, apb_pclk 20 ns): 13847 pins read, worst 0.217 ns at clkbuf_2_4_0_u_jwg_gen_source_0__u_source__0339_/A, 0 over the limit of 0.250 ns
   insertion delay 2.280 ns (limit 3.000), skew 0.330 ns (limit 0.600)

.. list-table::
   :header-rows: 1

   * - Figure
     - jwg4-outline
     - jwg4-closure
   * - Setup slack, slow corner (func, shift)
     - +0.919 ns, +6.879 ns
     - +0.902 ns, +6.852 ns
   * - Hold slack, fast corner (func, shift)
     - +0.104 ns, +0.128 ns
     - +0.100 ns, +0.123 ns
   * - Cell area without fill
     - 1,308,670 um2
     - 1,305,963 um2
   * - Utilization on the free area (routed)
     - 53.0% (west 53.0%, middle 59.2%, south-east 47.2%)
     - 52.9% (west 52.9%, middle 59.2%, south-east 47.0%)
   * - Global route
     - 160 gcell edges over the adjusted capacity, all with free tracks
     - 205, all with free tracks
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Power at the virus window
     - 178.2 mW
     - 178.2 mW
   * - VDD worst drop
     - 12.09 mV (1.008%), east edge at x 2,673, y 445 um
     - 11.32 mV (0.943%), delay line macro of source 3; east edge 11.19 mV
   * - VSS worst drop
     - 10.65 mV (0.888%)
     - 10.61 mV (0.884%)
   * - Clock insertion and skew, every sink (project check)
     - 2.480 ns, 0.244 ns
     - 2.280 ns, 0.330 ns
   * - Clock-network slew, slow, typical and fast corner (project check)
     - 0.246, 0.190, 0.164 ns
     - 0.217, 0.163, 0.134 ns
   * - Farthest capture register
     - 62.1 um
     - 56.4 um
   * - Timing views against the block, worst setup and hold difference
     - -0.043 ns, -0.037 ns
     - -0.057 ns, -0.048 ns

The project checks all passed: clock tree, clock slew at three corners in both modes, scan shift through all 17
chains of the final netlist, the four-state reset check, the floorplan check on the placed and the routed layout,
keep-out and TopMetal2 on the GDS, the abstract and its two faulted copies, buffer classes, the six timing views
within tolerance, the Liberty fault, and macro access with every port of the 13 macros accessed in all 2,800 cycles
of the power window.

Supply bus
----------

The Metal5 bar lies under the TopMetal1 VDD bar from the west bus to the east end, 13.51 um wide, where no signal
wire runs: in this run's routed layout the router's Metal5 wires below the core lie above y 32.76 um, and the
bar below 15.15 um. At 0.103 ohms a
square against TopMetal1's 0.021, it adds a fifth to the bar's conductance. The VSS bar cannot be doubled this way,
since the VDD straps east of the west bus reach their bar through Metal5 jumpers under it, and VSS met 1.0% already.

Before the run the bar was tried on the routed database of ``jwg4-outline`` with the router's own drop analysis,
whose model reads higher than sign-off's (15.4 mV for VDD on the same layout): the east-edge node of sign-off's
worst point fell from 15.29 to 13.80 mV, vias at 8 or 32 um in place of 16 changed it by under 0.1 mV, and a bar
only east of x 1,600 um gave 13.93 mV. Scaled node by node to sign-off's drop, the whole bar foretold 11.07 mV
(0.923%); sign-off read 11.32 mV on the new layout.

The bar lies outside the rows, but the placer's routability estimate saw it: placement came out different from
``jwg4-outline`` (while the flow without the bar reproduced that placement exactly), and the tree built on it
missed the clock-network slew limit.

Clock nets
----------

On the new placement the tree reached 0.276 ns at the slow corner on the extracted wires, six pins over the 0.25 ns
limit, at the far loads of ``clknet_1_0_0_clk_trunk_119014``: a ``sg13g2_buf_16`` at x 840, y 1,128 um driving six
tree buffers up to 1,032 um away, 0.217 ns already at its own output on the routed extraction that the ECO stage
reads. The tree builder aims at the limit on the register pins; at its own stage its estimate of that pin was 0.225
ns, and of another net's far pin 0.182 ns against 0.276 ns extracted. Trials in a second clone on this placement (P1)
and on ``jwg4-outline``'s (P0), each taken to the routed layout and the project's clock checks:

.. list-table::
   :header-rows: 1

   * - Change
     - Clock-network slew, slow corner
     - Insertion delay, skew
   * - none (P1)
     - 0.276 ns, 6 pins over
     - 2.280 ns, 0.329 ns
   * - tree builder's longest way between cells 600 um; long clock wire repair at 600 or 1,000 um after the tree
     - the same database as without
     - the same
   * - nets of the tree that drive only tree cells on the trunk's rule, twice the width and spacing (P1)
     - 0.276 ns, 8 pins over; the level-1 net 0.267 ns, a buf_8 net rose from 0.254 to 0.276 ns
     - 2.262 ns, 0.345 ns
   * - the same (P0)
     - 0.249 ns
     - 2.477 ns, 0.282 ns
   * - tree builder's load share of 0.15 or 0.2 of each cell's limit (P1)
     - the same database as without
     - the same
   * - larger drivers in the ECO stage, then a copy of the driver beside it taking the farther of two load
       groups (P1)
     - 0.255 ns, 1 pin over
     - 2.293 ns, 0.464 ns
   * - larger drivers, then one repeater halfway to the centre of all late loads (P1; P0)
     - 0.325 ns, 6 over; 0.292 ns, 5 over (all loads were late, so the repeater sat beside the driver)
     - 2.310 ns, 0.359 ns; 2.585 ns, 0.456 ns
   * - larger drivers, then a repeater for each group of late loads (P1; P0)
     - 0.217 ns; 0.216 ns
     - 2.280 ns, 0.330 ns; 2.531 ns, 0.294 ns
   * - the same on a tree built with a load share of 0.1 (P1; P0)
     - 0.223 ns; 0.232 ns
     - 2.420 ns, 0.444 ns; 2.503 ns, 0.508 ns

The last form passed on all four trees and is the one committed, with the tree builder's settings unchanged. In
this run it made three drivers larger and put four repeaters on ``clknet_1_0_0_clk_trunk_119014``, one for each
group of its late loads. Hold repair in the ECO stage then added 287 cells, and functional setup after it read
+0.842 ns on the extracted wires.

The block
---------

``jwg`` was rebuilt on the same clone after the derivative, ``make signoff-level LEVEL=jwg THREADS=8``, in 35
minutes. Its flow leaves both settings off, and its final DEF equals the one of release 1.1 and of run
``jwg-rebuild`` (SHA-256 of ``jwg.final.def`` ``0527520c...``). The run held its figures to release 1.1's rows of
``runs/signoff.csv``, and every project check passed with closure-2's figures (VDD 9.39 mV, 0.783%; clock
insertion 2.265 ns and skew 0.332 ns; clock-network slew 0.233 ns):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1686 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jwg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Port nets
---------

Commit ``358fe9b`` holds the nets at the signal pins under dont_touch through the derivative's setup repair in
placement, which had taken the port buffer of ``rst_n`` out in ``jwg4-grid``. On this placement the repair touched
no port net: the derivative's placement from the flow with the hold equals the one without it, and its final DEF
too (SHA-256 without the date line ``47096882...`` in both, built in a second clone and in this run). ``jwg`` runs no
setup repair in placement. The later placement probes of ``jwg4-port-buffer`` show the hold at work at the 48 um
inset of ``jwg4-grid``.
