===============================
Dazhou-JWG integration notes
===============================

Dazhou-JWG is delivered as one flat hardened macro, ``jwg``, in IHP SG13G2. At ``NUM_SOURCES`` = 3
it holds ten SRAM macros in an outline of 2,391 x 1,594 um, and it uses Metal1 to TopMetal1.
TopMetal2 is reserved for the chip. The outline was fixed at RTL freeze and is derived in the
Dazhou-JWG specification, section Outline. Every coordinate below is in that outline. The ports,
registers and resets are specified in the Dazhou-JWG interface specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - Clock
     - Function
     - Shift
     - Source
   * - ``clk``
     - 117.5 MHz (8.51 ns)
     - 40 ns
     - the chip's sample clock, which also clocks the satellite generator and the DAC interface
   * - ``apb_pclk``
     - 50 MHz (20 ns)
     - 40 ns
     - the chip's APB clock, asynchronous to ``clk``

Both clock pins are assumed to be driven by ``sg13g2_buf_8``. The block has no generated clock, and
the two clocks cross only through synchronizers inside it. The clock tree inside the block is built
to an insertion delay of at most 3.0 ns, so that the chip can balance it against the satellite
generator, and to a skew of at most 0.6 ns at the slow corner. On the layout of run closure-2 it has
an insertion delay of 2.265 ns and a skew of 0.332 ns over 8,338 sinks, 26 macro clock pins included,
and the worst slew on the clock network is 0.233 ns at the slow corner.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Handling inside the block
     - Minimum low time
   * - ``rst_n``
     - synchronized to ``clk`` on both edges, and seen by the APB side through two more flip-flops
     - 16 ``clk`` cycles (136 ns)
   * - ``apb_presetn``
     - asserted asynchronously, released through a two-stage synchronizer in ``apb_pclk``
     - 16 ``apb_pclk`` cycles (320 ns)

Both resets are active low and asynchronous at the pins. They can be asserted together or in any
order. ``rst_n`` clears the core, configuration included, and keeps the table contents.
``apb_presetn`` clears only the APB side, and the core keeps running. With ``apb_presetn`` first
sampled high at apb_pclk edge p, the APB side is out of reset from edge p+2, and a transfer held
across the release completes at edge p+3 with PSLVERR while the core is in reset, or, for a
register, at edge p+8 or p+9 with the core running (interface specification, section Resets). Each reset pin reaches only
synchronizer flip-flops, and the path from the pin to them is held to 8.5 ns with no hold
requirement. In shift mode both resets must be held high.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 72

   * - Edge
     - Layer
     - Pins
     - Placement (um)
   * - west
     - Metal3
     - 34
     - ``epoch``, ``sat_tvalid``, ``sat_tdata[31:0]``, y 264.18 to 319.62 at a pitch of 1.68
   * - east
     - Metal3
     - 33
     - ``dac_tvalid``, ``dac_tdata[31:0]``, y 423.36 to 477.12 at a pitch of 1.68, inside the band
       from y = 100 to 800
   * - south
     - Metal2
     - 132
     - clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` and the APB port, x
       1,629.60 to 2,321.28 at a pitch of 5.28, ``clk`` first
   * - north
     -
     - 0
     - no pins

Port budgets
============

Budgets count from the mean clock arrival at the block's registers. The minimum input and output
delay is 0 ns on every port.

.. list-table::
   :header-rows: 1
   :widths: 40 14 22 24

   * - Ports
     - Clock
     - Function
     - Load or drive
   * - ``sat_tvalid``, ``sat_tdata``
     - ``clk``
     - input 3.8 ns
     - ``sg13g2_buf_4``
   * - ``epoch``
     - ``clk``
     - input 3.4 ns
     - ``sg13g2_buf_4``
   * - ``dac_tvalid``, ``dac_tdata``
     - ``clk``
     - output 4.3 ns
     - 20 fF
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``, ``apb_pstrb``,
       ``apb_pprot``
     - ``apb_pclk``
     - input 8.0 ns
     - ``sg13g2_buf_4``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_pclk``
     - output 8.0 ns
     - 10 fF
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``
     - ``clk``
     - input 4.0 ns
     - ``sg13g2_buf_4``
   * - ``scan_in[16]``
     - ``apb_pclk``
     - input 4.0 ns
     - ``sg13g2_buf_4``
   * - ``scan_out[15:0]``
     - ``clk``
     - output 4.0 ns
     - 10 fF
   * - ``scan_out[16]``
     - ``apb_pclk``
     - output 4.0 ns
     - 10 fF
   * - ``rst_n``, ``apb_presetn``
     - none
     - 8.5 ns to the synchronizers
     - ``sg13g2_buf_4``

In shift mode every port has 8.0 ns each way.

The constraints hold every data pin to a transition of 1.2 ns and every clock-network pin to 0.25 ns at
every corner, and every net to a fanout of 8. The chip must keep its edges at the block's inputs within
1.2 ns, and at the clock pins within 0.25 ns at the slow corner. The block's outputs meet 1.2 ns into
the loads above.

Power
=====

The chip's TopMetal2 straps feed each rail at five taps, three on the south edge at x = W/8, 3W/8
and 5W/8 and two on the west edge at y = H/4 and 3H/4. Each tap is a block pin on TopMetal1, ten in
all:

.. list-table::
   :header-rows: 1
   :widths: 10 10 44 36

   * - Net
     - Edge
     - Centres (um)
     - Pin (um)
   * - VDD
     - south
     - (298.875, 8.395), (896.625, 8.395), (1,494.375, 8.395)
     - 20 x 13.51, y 1.64 to 15.15
   * - VSS
     - south
     - (298.875, 23.545), (896.625, 23.545), (1,494.375, 23.545)
     - 20 x 13.51, y 16.79 to 30.30
   * - VDD
     - west
     - (16.08, 398.5), (16.08, 1,195.5)
     - 12 x 20, x 10.08 to 22.08
   * - VSS
     - west
     - (31.08, 398.5), (31.08, 1,195.5)
     - 12 x 20, x 25.08 to 37.08

The block's own grid is held to 1.66% static drop per rail (19.9 mV at 1.2 V) at the power-virus
current, from the taps to the cells. The chip's drop to the taps comes on top of that. At the
power-virus vector and the typical corner the block draws 140.2 mW, 117 mA through each rail (run
closure-2).

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Location (um)
   * - VDD
     - 9.39 mV (0.78%)
     - x 1,656, y 1,331, at the keep-out's west edge
   * - VSS
     - 8.89 mV (0.74%)
     - x 1,708, y 1,070, at the keep-out's west edge

At 1.2 times the virus current the block's drop is 0.94%, so the chip's TopMetal2 drop to the taps may
take up to 1.06% of the 2% budget. The maps are in ``doc/ir/``.

The current through each tap at the virus window is taken by ``make ir-map`` from the sign-off solver's branch
currents, as the sum over the grid branches that leave the tap's pin:

.. list-table::
   :header-rows: 1

   * - Tap
     - VDD (mA)
     - VSS (mA)
   * - south, W/8
     - 17.29
     - 17.66
   * - south, 3W/8
     - 24.14
     - 25.45
   * - south, 5W/8
     - 37.34
     - 40.18
   * - west, H/4
     - 17.59
     - 12.89
   * - west, 3H/4
     - 20.45
     - 20.61
   * - all five
     - 116.81
     - 116.80

The south tap at 5W/8, nearest the south-east, carries a third of each rail.

Four-source derivative
----------------------

The derivative ``jwg4`` has the same ports, pin edges, clocks and port budgets in its own outline of 2,691 x
1,794 um, with the keep-out 761.13 um square from x 1,929.87 and y 1,032.87 um. Its taps are at x 336.375,
1,009.125 and 1,681.875 um on the south edge, VDD centred at y 8.395 um and VSS at y 23.545 um as in the block, and
at y 448.5 and 1,345.5 um on the west edge. Its VDD bar on the south edge is doubled by a Metal5 bar beneath it
(specification, section Four-source derivative). It draws 178.2 mW at the virus window, 148.3 mA through each rail
(run jwg4-closure).

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Location (um)
   * - VDD
     - 11.32 mV (0.943%)
     - x 1,382, y 1,572, at the delay line macro of source 3
   * - VSS
     - 10.61 mV (0.884%)
     - x 2,680, y 480, at the east edge beside the DAC pins

.. list-table::
   :header-rows: 1

   * - Tap
     - VDD (mA)
     - VSS (mA)
   * - south, W/8
     - 22.28
     - 21.20
   * - south, 3W/8
     - 31.07
     - 31.56
   * - south, 5W/8
     - 50.66
     - 52.06
   * - west, H/4
     - 19.33
     - 17.79
   * - west, 3H/4
     - 25.38
     - 25.89
   * - all five
     - 148.71
     - 148.50

The chip's share of the drop budget follows from each level's worst rail at 1.2 times its virus current:

.. list-table::
   :header-rows: 1

   * - Level
     - Virus current a rail
     - Block's drop at 1.2 times
     - Left to the chip's TopMetal2 of the 2%
   * - ``jwg``
     - 116.8 mA
     - 0.94%
     - 1.06%
   * - ``jwg4``
     - 148.3 mA
     - 1.13%
     - 0.87%

The derivative's grid was designed to leave the chip 0.8%, and it leaves 0.87%: VDD drops 0.943% at the virus
current, under the design figure of 1.0%. The chip's straps carry 27% more current into the derivative through the same
five taps, so where they were sized for the block's 1.06% they would drop about 1.35% here, and their design must
take the derivative's current. The maps are in ``doc/jwg4/ir/``.

Keep-out
========

The north-east corner, x 1,714.72 to 2,391 and y 917.72 to 1,594 (a square of 676.28 um, 12% of
the outline rounded up to the manufacturing grid), is left to the chip's clock synthesizer. The
block places no cell, signal wire or supply strap there, and the layout carries placement and
routing obstructions over the square on every layer from Metal1 to TopMetal1. The rows stop 1 um
short of it, so that no cell's n-well reaches into it. ``make check-keepout`` fails the GDS on any
shape inside the square and on any TopMetal2 or TopVia2 shape. The chip may place its clock
synthesizer and route on every layer there. The LEF abstract gives the block's outline without the
square on the OVERLAP layer and ends its obstructions at the square's edges (section Hand-off views).

The clock synthesizer is placed in the square after the block, with its outline inside x 1,714.72 to
2,391 um and y 917.72 to 1,594 um of the block's frame. A chip placer that reads the OVERLAP layer
treats only the L-shaped outline as occupied. Where a placer takes each macro's SIZE as occupied, the
synthesizer is placed as a fixed macro (in OpenROAD with place_macro, or as a FIXED component of the
chip's DEF), and an overlap between the two bounding boxes in the square is expected. A halo around
the block must not reach into the square. The synthesizer may use every layer up to TopMetal2 inside
the square.

Scan
====

Every flip-flop is a scan flip-flop on one of 17 chains. Chains 0 to 15 run in ``clk`` and chain 16
in ``apb_pclk``, each from ``scan_in[i]`` to ``scan_out[i]``. At three sources the ``clk`` chains
hold 519 or 520 flip-flops and chain 16 holds 94, as stitched in place-trial. ECO 1 adds one flip-flop
to each of two of the shortest ``clk`` chains, so the chains of ``jwg_eco1`` hold 519 or 520 and those of
``jwg4_eco1`` 648 or 649. In test mode the reset
synchronizers are bypassed to their reset pins and every macro enable is held low.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``apb_pclk``
   * - func
     - 0
     - 0
     - 8.51 ns
     - 20 ns
   * - shift
     - 1
     - 1
     - 40 ns
     - 40 ns

These are the only modes that the constraints define.

Hand-off views
==============

``make final`` builds the hand-off views from the routed database in ``build/jwg/final``. Those of
run closure-2 are described here. ``make final LEVEL=jwg4`` builds the same views of the derivative in
``build/jwg4/final``, named ``jwg4.final.gds``, ``jwg4.lef``, ``jwg4_func_slow.lib`` and so on, with the cell
``jwg4`` (runs jwg4-outline and jwg4-closure). ``make final LEVEL=jwg_eco1`` and ``LEVEL=jwg4_eco1`` build
the views of the ECO 1 levels in ``build/jwg_eco1/final`` and ``build/jwg4_eco1/final``, named after the level
(``jwg_eco1.final.gds``, ``jwg_eco1.lef``, ``jwg_eco1_func_slow.lib`` ...) with the cell ``jwg`` or ``jwg4``, since
an ECO part replaces its base part pin for pin in the same outline. ``LEVEL=jwg_eco2`` and ``LEVEL=jwg4_eco2``
build the ECO 2 levels' views in the same way.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - View
     - File
   * - GDS of the layout merged with the kit's cells
     - ``jwg.final.gds``
   * - DEF of the routed layout
     - ``jwg.final.def``
   * - LEF abstract with the pins, the supply taps and the obstructions
     - ``jwg.lef``
   * - Liberty timing model, slow corner (1.08 V, 125 C, maximum RC), modes func and shift
     - ``jwg_func_slow.lib``, ``jwg_shift_slow.lib``
   * - Liberty timing model, typical corner (1.2 V, 25 C, nominal RC), modes func and shift
     - ``jwg_func_typ.lib``, ``jwg_shift_typ.lib``
   * - Liberty timing model, fast corner (1.32 V, -40 C with the SRAM macros' -55 C view, minimum RC),
       modes func and shift
     - ``jwg_func_fast.lib``, ``jwg_shift_fast.lib``
   * - netlist of every placed cell
     - ``jwg.final.v``
   * - netlist without fill, decap, tap and antenna cells
     - ``jwg.final.logic.v``
   * - netlist with supply connections
     - ``jwg.final.pg.v``
   * - SPEF for each RC corner
     - ``jwg.slow.spef``, ``jwg.typ.spef``, ``jwg.fast.spef``
   * - SDC for each mode
     - ``jwg.func.sdc``, ``jwg.shift.sdc``, and ``jwg.sdc`` as a copy of the functional mode

The abstract gives the block's rectilinear outline on the OVERLAP layer as two rectangles, a band along
the south edge up to y = 917.72 um and the part west of x = 1,714.72 um, and blocks Metal1 to
TopMetal1 with the same two rectangles, so the keep-out at the north-east corner stays open. SIZE is
the full 2,391 x 1,594 um rectangle, since LEF gives a block's size only as a rectangle. TopMetal2 is
not blocked anywhere. ``make check-abstract`` fails the abstract where the outline or an obstruction
reaches into the keep-out or leaves part of the block uncovered.

The parasitics are extracted once with the kit's OpenRCX rules and the technology LEF's via
resistances, and scaled as sign-off scales them: ground and coupling capacitance are multiplied by
1.12 at maximum RC and 0.88 at minimum RC, and resistance is unchanged. On the layout of run
closure-1 every net equalled sign-off's own extraction at all three corners, and the same script
gives the ECO stage its parasitics.

Each Liberty view is written in a session of its own from its corner's SPEF and its mode's
constraints, with the driving cell taken off the clock ports, because the model would otherwise count
its delay into every arc. Data inputs keep their driver and outputs their loads. ``make liberty-check``
compares every arc of the six views with the block's own timing on the same layout (specification,
section Timing views). The worst differences of run closure-2, view minus block, are:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Clock to output, max and min
     - Clock tree path, min and max
   * - func and shift, slow
     - -0.071 ns
     - -0.062 ns
     - +0.009, +0.007 ns
     - +0.007, +0.007 ns
   * - func and shift, typical
     - -0.053 ns
     - -0.046 ns
     - +0.008, +0.005 ns
     - +0.005, +0.006 ns
   * - func and shift, fast
     - -0.037 ns
     - -0.032 ns
     - +0.005, +0.004 ns
     - +0.004, +0.004 ns

The largest input differences are on the satellite inputs, whose long nets the view holds as one pin
capacitance. There the view asks up to 0.071 ns more setup and up to 0.062 ns less hold than the
block, so hold at the satellite inputs must be met with 0.062 ns in hand at the slow corner (0.032 ns
at the fast one).

The model leaves out:

* paths inside the block, which are signed off with the block;
* the reset pins ``rst_n`` and ``apb_presetn``, which have no arc. They are asynchronous, and the
  block bounds their path to the synchronizers at 8.5 ns itself, so the chip need only deliver them
  free of glitches;
* on-chip variation on its clock-to-output delays and clock tree paths, which are nominal and take
  the chip's own derates. The setup and hold tables already hold the block's 5% derates;
* the pulse-width and period limits of the clock pins, which it gives but the check does not compare;
* exceptions with -through or -to inside the block, and the inputs that the block does not read
  (``apb_penable``, ``apb_pprot`` and ``apb_paddr[1:0]``), which have no arc.

Each mode's SDC holds the constraints as the timing tool read them after the clock tree, with
propagated clocks and port budgets against a register clock pin, and no ``source`` command or path of
the build machine. Its driving cells name the library ``sg13g2_stdcell_slow_1p08V_125C``, which must
be loaded when the file is read.

Software start
==============

After both resets software reads ID, which is 0x4A57_0301 at three sources and gives the number of
sources in bits [11:8]. Its low byte is the revision: 0x02 marks a part with ECO 1 (0x4A57_0302 and
0x4A57_0402), whose STATUS bit 6, SAT_CLIP, tells whether an output sample clipped since it was last
cleared; on a part of revision 0x01 that bit always reads 0. A part with ECO 2 reads the same ID as one
with ECO 1 alone, and software that follows the start sequence below behaves the same on both. BIST can be run first by writing BIST_START and polling STATUS until
BIST_DONE is set, and BIST_FAIL then names any failed macro. Tables are undefined after BIST, so
they are loaded after it.
Each unit is started by writing stop to its CTRL and polling STATUS until its ARMED, RUNNING and
DRAINING bits read 0, then writing its configuration and its tables, and arming it so that the arm
completes at least 64 ``clk`` cycles before the epoch. A source in memory mode must show CODE_READY
before the epoch, and a noise unit that feeds a source is started by the same or an earlier epoch,
or the source receives zero until the noise unit starts. Every chip of the test system is given the
same writes and the same epoch, and the epoch then starts their units in the same cycle. The full
sequence is given in the Dazhou-JWG interface specification, section Software sequence.
