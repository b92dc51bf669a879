Derivative clock tree priced from the routed extraction
========================================================

Before this run the derivative met the specification's clock-network slew limit of 0.25 ns at the slow corner
only through the ECO stage's clock-net repair (0.217 ns; 0.276 ns as the tree was built, run ``jwg4-closure``).
The tree builder's own estimate read low: 0.225 ns at the worst pin where the extraction gave 0.276 ns. This run
traces that to the wire values the builder prices clock nets with, sets them from the extraction, and judges
the tree as built on the routed layout.

What the tree builder prices clock nets with
--------------------------------------------

The clock tree stage loads the placement, sets the layer values of the flow (``set_layer_rc``, from the OpenROAD
platform's correlation, and ``set_wire_rc -clock -layers {Metal4 Metal5}``) and estimates from the placement.
Two probes on the tree of ``jwg4-closure`` (its ``cts.odb`` from the clean build of ``signoff-both-3``, commit
``40f0b7b``), each redoing the placement estimate and reading every clock net's wire capacitance and a sample of
2,994 signal nets:

* Metal4 and Metal5 capacitance doubled by ``set_layer_rc``: the wire capacitance of all 290 nets between tree
  cells doubled exactly, 17 other clock nets changed (the other clock nets' total rose 1.6%), and no signal net
  changed.
* ``set_wire_rc -clock`` with doubled capacitance: no net changed.

So the nets between tree cells, which carry the long wires, are priced by the Metal4 and Metal5 layer values,
and the leaf nets by the signal values. The layer values are Metal4 0.631 ohm/um and 0.166 pF/mm, Metal5 0.684
ohm/um and 0.086 pF/mm.

The routed clock nets
---------------------

``scripts/clock_rc.py`` reads the routed DEF of the same layout (``route.def``) and the sign-off extraction of
it that the ECO stage reads (``eco/route.slow.spef``, nominal capacitance times 1.12), and fits each layer's
resistance and capacitance per routed um to the nets' totals, with a term per via. ``scripts/clock_estimate.tcl``
gives each net's length as the tree stage's estimate saw it (every layer priced at 1e-6 pF/um). Nets between
tree cells on the default rule, 294 of them:

.. code-block:: text

   default rule, between tree cells: 294 nets, 105531 um routed (Metal2 364, Metal3 676, Metal4 44366,
     Metal5 60125), 8441 vias
     estimated length 92761 um, routed / estimated 1.138
     fit per layer (rms residual / mean: R 0.3%, C 11.4%); via 20.1 ohm; vias per routed um 0.0800
     layer       R kohm/um    C pF/um R/est wire  R/est+via   C/est um    given R    given C
     Metal4      4.350e-04  1.402e-04  4.949e-04  2.320e-03  1.596e-04  6.310e-04  1.660e-04
     Metal5      4.423e-04  1.435e-04  5.032e-04  2.328e-03  1.632e-04  6.840e-04  8.570e-05

Per routed um, Metal5 carries 1.7 times the capacitance that the builder gives it, and both layers about 0.7
times the resistance; the routes are 14% longer than the estimate's. On ``clknet_1_0_0_clk_trunk_119014``, the
net that missed, the estimate priced 2,450 um at 0.109 pF/mm on average, between the two layers' values: 0.268 pF of
wire where the extraction gives 0.435 pF over 2,830 routed um, and 0.225 ns where it gives 0.277 ns. Over all 16 clock nets that the
extraction puts above 0.20 ns, it reads 1.52 times the estimate's wire capacitance and 1.25 times its slew;
over the 1,221 nets between 0.10 and 0.15 ns, 0.91 times and 0.96 times.

The setting
-----------

The derivative's level settings give the clock tree stage alone, per corner, the Metal4 and Metal5 values per
estimated um: the fitted wire resistance times 1.138, and the fitted capacitance times 1.138 (``C/est um``),
with the fast corner's capacitance scaled from 1.12 to 0.88 as sign-off scales it. The vias' resistance is left
out: the fit sums every via of every branch, most of them in the stacks down to each load, while a path to one
load crosses only its own, so a share per um (``R/est+via``) would price a path at several times its
resistance. Signal wires and every other stage keep their values.

.. code-block:: text

   slow Metal4 4.95e-04 kohm/um 1.596e-04 pF/um    fast Metal4 4.95e-04 1.254e-04
   slow Metal5 5.03e-04 kohm/um 1.632e-04 pF/um    fast Metal5 5.03e-04 1.282e-04

Trials
------

Each trial redid every stage from the floorplan in a clone of commit ``b3a9404`` with the trial's settings;
all three placements equal ``jwg4-closure``'s (``place.def`` SHA-256 ``b7843908...``), so the tree stage is the
first that differs. Clock-network slew is the project's script at three corners and two modes on the extracted
final layout, and insertion delay and skew its clock tree script.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree stage estimate
     - Routed, before the ECO stage (slow)
     - Final: slew slow / typ / fast; insertion, skew
   * - none (``jwg4-closure``)
     - latency 1.788 to 1.959 ns, skew 0.171 ns
     - 0.276 ns, 6 pins over 0.25; repair made 3 drivers larger and added 4 repeaters
     - 0.217 ns; 2.280 ns, 0.330 ns
   * - A: the setting, repair kept at 0.22 ns
     - 1.955 to 2.175 ns, 0.221 ns
     - worst net 0.222 ns; repair added 1 repeater
     - 0.186 / 0.141 / 0.115 ns; 2.436 ns, 0.350 ns
   * - B: the capacitance alone, resistance as before
     - 1.953 to 2.163 ns, 0.210 ns
     - ``clk_trunk_119014`` 0.245 ns; repair added 1 repeater
     - 0.210 / 0.155 / 0.122 ns; 2.416 ns, 0.329 ns
   * - C: the setting, repair taken out
     - as A
     - as A, no repair
     - 0.221 / 0.181 / 0.153 ns; 2.382 ns, 0.296 ns

Trial C is the one committed: the tree as built meets 0.25 ns with 0.029 ns to spare at the slow corner, so
the ECO stage's clock-net repair is taken out of the derivative's settings. On C's layout the tree stage's
estimate now tracks the extraction: over the 1,274 clock nets between 0.10 and 0.15 ns the extraction reads
0.96 times the estimate's slew, over the 144 between 0.15 and 0.20 ns 0.995 times. One net still reads high,
``clknet_4_3_0_clk_trunk_119014``, 0.142 ns estimated and 0.222 ns routed, with 1.21 times the estimated
wire; it is under the limit, so no repeater positions were added to the clock plan beyond the trunk's own.

``signoff run signoff/jwg4.toml --only slack,electrical,clocks,ir,power,sdc`` on C's final layout (529 s): all
six groups passed. Functional setup +0.893 ns (slow), hold +0.102 ns (fast); shift setup +6.866 ns, hold
+0.114 ns; power 178.23 mW. The project's IR map against the derivative's 1.0%: VDD 11.31 mV (0.942%), VSS
10.63 mV (0.886%). The ECO stage's hold repair added 438 cells (287 in ``jwg4-closure``).

The block's flow reads no such setting: its tree stage, rerun with the new tree script, gave the same database,
and its final DEF equals release 1.1's (SHA-256 ``0527520c...``).
