Closure at the frozen outline
=============================

Run ``closure-1``: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit ``8fe66c3``, which rebuilt every
stage from the synthesized netlist, ran ``signoff run signoff/jwg.toml --record -j 12`` on that layout and then every
check of the project. The RTL is the frozen one (``3c4f0ff``); no RTL file changed. Verdict: SIGNOFF PASS, 29
checks passed and none open, and every project check passed (``make signoff`` exit 0). The whole run took 38
minutes, of which DRC took 27.

Power-virus window
------------------

The power of signoff-2 was averaged over the whole ``+test=virus`` run, which is mostly table loading over APB.
The run now prints ``virus_start_ns`` and ``virus_end_ns`` around 2,800 cycles of full load, and the locked
limits take power and drop from that window. The waypoint tables of the run ended on an entry with last set after
16 cycles, so they were no longer read; their 16 entries of dwell 1 now loop. ``make macro-access`` counted every
port of the ten macros accessed in each of the 2,800 cycles, so no access power is added by hand:

.. code-block:: text

   ACCESS window 186953 ns to 210781 ns, 2800 clk cycles
   ACCESS macro                                            port  enabled accessed   window  percent
   ACCESS u_code_mem.u_code_ram.u_macro                    A        2800     2800     2800   100.00
   ACCESS gen_source[0].u_source.u_sine_ram.u_macro        A        2800     2800     2800   100.00
   ACCESS gen_source[0].u_source.u_waypoint_ram.u_macro    A        2800     2800     2800   100.00
   ACCESS gen_source[0].u_source.u_delay_ram.u_macro       A        2800     2800     2800   100.00
   ACCESS gen_source[0].u_source.u_delay_ram.u_macro       B        2800     2800     2800   100.00
   (sources 1 and 2 alike)
   ACCESS PASS

Before the tables looped, the same monitor counted the waypoint tables enabled but read in none of the window's
cycles. Power rose from
36.5 to 140.1 mW, and the drop from 0.30% to 0.78% of the supply. The limit is 1.66%, so the grid was left as it
was and no timing run after a grid change was needed.

Buffers
-------

Timing-driven placement buffered the core reset and the scan enable with its own repairs and kept them: chains
of the smallest buffer, up to 43 in series on the reset at placement and 31 on the scan enable, each stage the
smallest that met the Liberty slew of 2.5 ns. The same repairs laid chains of ``sg13g2_buf_1`` and
``sg13g2_inv_1`` along long data wires. The control nets (every load a reset, a scan enable or a macro pin) are
now held out of placement's repairs and get buffer trees of fanout 8 built after placement, with the cell sized
to its estimated load. The smallest buffer and inverter are kept for synthesis, and tie cells get one cell a
load. A first tree build kept the tree roots under ``dont_touch`` as well, and sign-off's electrical check then
found 33 pins over the new 1.2 ns slew limit on four BIST pattern roots (2.747 ns worst), whose weak drivers the
repairs could not size. The roots were freed, and the check passed.

.. list-table:: Buffers, inverters and delay cells added after synthesis (``make buffer-classes``)
   :header-rows: 1

   * - Class
     - signoff-2 count
     - area (um2)
     - longest chain
     - closure-1 count
     - area (um2)
     - longest chain
   * - core reset
     - 1,490
     - 12,685
     - 28
     - 1,197
     - 11,569
     - 9 (4 tree levels)
   * - APB reset
     - 7
     - 53
     - 2
     - 8
     - 78
     - 2
   * - scan enable
     - 1,611
     - 10,678
     - 31
     - 1,205
     - 12,984
     - 5 (4 tree levels)
   * - tie cells
     - 41
     - 318
     - 21
     - 34
     - 323
     - 15
   * - clock-gate enables
     - 3
     - 24
     - 2
     - 2
     - 22
     - 1
   * - clock tree
     - 1,504
     - 26,289
     - 11
     - 1,428
     - 17,645
     - 11
   * - hold repair
     - 1,906
     - 22,990
     - 7
     - 1,681
     - 23,498
     - 7
   * - port buffers
     - 218
     - 1,807
     - 3
     - 232
     - 2,410
     - 5
   * - long data wires
     - 5,530
     - 39,723
     - 15
     - 5,875
     - 53,278
     - 16
   * - total
     - 12,310
     - 114,565
     -
     - 11,662
     - 121,806
     -

Slew, load and fanout were within their limits at every corner in both runs (sign-off's electrical check), in
closure-1 against the new limit of 1.2 ns; setup and hold are in the table of figures below.

In signoff-2, 4,787 of the long-wire cells and 1,304 of the reset cells were ``sg13g2_buf_1`` or
``sg13g2_inv_1``; in closure-1 none are. Test mode has no added buffer in either run. The long-wire class is still
the largest: it holds the repeaters and the rebuffering of timing repair, now of ``sg13g2_buf_2`` and
``sg13g2_inv_2`` and up, and its longest chain of 16 is a fanout tree of a source's data net, not a single wire.
Three buffers of timing repair drive no load (``rebuffer1852``, ``rebuffer1902``, ``rebuffer3096``).

Decoupling
----------

3,738 decap cells (``sg13g2_decap_8`` and ``_4``) went in after the repairs at global route and before detailed
routing, guided by the drop analysis of VDD fed at its five taps, for 150 pF between VDD and VSS. The same
capacitance serves both rails. 2,913 of them are in the south-east (1,871 within 400 um of the east edge, south of
the keep-out, where the gain multipliers and the summer sit), 574 in the middle column and 256 in the west column. DRC with the kit's extra rules and LVS passed with them in place, M1.b included.

Design rules
------------

The constraints now set a data transition of 1.2 ns, 0.25 ns on the clock network and a fanout of 8. Sign-off's
electrical check passed on all 19 items. ``make clock-slew`` read 11,300 clock-network pins at each corner and
mode: worst 0.233 ns at the slow corner, 0.171 ns at the typical and 0.144 ns at the fast corner, none over 0.25
ns. It was seen to fail on the signoff-2 layout with a limit of 0.1 ns (368 pins over).

Floorplan
---------

The floorplan check now holds each rail's supply pins to the five tap positions on TopMetal1, and fails a pin
moved by 5 um or by 0.6 um, a pin on Metal5, a sixth pin and a missing pin. The south-east region is held to 44 to
52%, from the drop and the DAC edge (Dazhou-JWG specification, section Regions). The routed whole block is at
53.7%, so the outline stays at 2,391 x 1,594 um.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - closure-1
   * - setup slack, func, slow corner
     - +0.810 ns
     - +0.621 ns
   * - hold slack, func, fast corner
     - +0.076 ns
     - +0.027 ns
   * - setup and hold slack, shift
     - +7.074 ns, +0.114 ns
     - +6.991 ns, +0.094 ns
   * - clock insertion delay and skew over every sink (``make clock-check``)
     - 2.132 ns, 0.235 ns
     - 2.265 ns, 0.332 ns
   * - worst clock-network slew, slow corner
     - 0.206 ns
     - 0.233 ns
   * - power at the power-virus vector
     - 36.5 mW (whole run)
     - 140.1 mW (window)
   * - IR drop, VDD
     - 3.58 mV (0.30%) at x 2,380, y 446 um
     - 9.38 mV (0.78%) at x 1,656.5, y 1,330.6 um
   * - IR drop, VSS
     - 3.33 mV (0.28%) at x 2,380, y 465 um
     - 8.88 mV (0.74%) at x 1,707.8, y 1,069.7 um
   * - buffers added after synthesis
     - 12,310 (114,565 um2)
     - 11,662 (121,806 um2)
   * - cell area (sign-off)
     - 1,049,835 um2
     - 1,059,787 um2
   * - utilization, whole block, routed
     - 53.2%
     - 53.7%
   * - west, middle, south-east, routed
     - 55.6%, 57.2%, 48.2%
     - 56.7%, 58.8%, 47.3%
   * - decap cells
     - none
     - 3,738, 150 pF
   * - die area
     - 3,811,254 um2
     - 3,811,254 um2

Setup lost 0.19 ns. The worst path is, as in signoff-2, a delay line's read into its capture register: 6.95 ns
of macro access at the slow corner, then an inverter pair that drives 74 fF of wire to a register placed away from
the macro. The flow's own timing on its extraction read +0.627 ns after routing. Hold at the fast corner is 0.027 ns on an address pin of the code
memory. The flow repairs hold with a margin of 0.1 ns on its own extraction, whose coupling capacitance differs
from sign-off's (tools/README.rst), so that margin does not carry over in full. Both pass, and no ECO of timing
was needed.

The SPEF views of ``make final`` equal sign-off's extraction of this layout on every one of the 63,303 nets, at
all three corners, for resistance, ground and coupling capacitance (compared net by net).

BIST on the final netlist, from sign-off's gate-level run ``+test=bist`` (one of four starts):

.. code-block:: text

   FIGURE bist_cycles 20865
   FIGURE cycles 42300
   BENCH PASS

Excerpt of the summary:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 101 s
   PASS  slack        36 of 36 items passed, 104 s
   PASS  clocks       16 of 16 items passed, 207 s
   PASS  gatesim      24 of 24 items passed, 210 s
   PASS  mutants      2 of 2 items passed, 236 s
   PASS  power        4 of 4 items passed, 260 s
           note: activity is counted from 186953 to 210781 ns of the run's 212534
   PASS  ir           2 of 2 items passed, 454 s
   PASS  lvs          13 of 13 items passed, 668 s
   PASS  drc          3 of 3 items passed, 1593 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS jwg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not checked here: the Liberty views against sign-off timing, density (the rule deck's note), and glitch power. Three
mutants survive and are argued in the design review, not proved.
