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
generator, and to a skew of at most 0.6 ns at the slow corner. On the signoff-2 layout it has an
insertion delay of 2.132 ns and a skew of 0.234 ns over 8,338 sinks, 26 macro clock pins included.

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
``apb_presetn`` clears only the APB side, and the core keeps running. Each reset pin reaches only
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
current, from the taps to the cells. The chip's drop to the taps comes on top of that. signoff-2,
on the frozen outline, measured 3.58 mV (0.30%) on VDD and 3.33 mV (0.28%) on VSS at the
power-virus workload and the typical corner, both worst at the east edge south of the keep-out
(about x 2,380, y 450 um). The maps are in ``doc/ir/``.

Keep-out
========

The north-east corner, x 1,714.72 to 2,391 and y 917.72 to 1,594 (a square of 676.28 um, 12% of
the outline rounded up to the manufacturing grid), is left to the chip's clock synthesizer. The
block places no cell, signal wire or supply strap there, and the layout carries placement and
routing obstructions over the square on every layer from Metal1 to TopMetal1. The rows stop 1 um
short of it, so that no cell's n-well reaches into it. ``make check-keepout`` fails the GDS on any
shape inside the square and on any TopMetal2 or TopVia2 shape.

Scan
====

Every flip-flop is a scan flip-flop on one of 17 chains. Chains 0 to 15 run in ``clk`` and chain 16
in ``apb_pclk``, each from ``scan_in[i]`` to ``scan_out[i]``. At three sources the ``clk`` chains
hold 519 or 520 flip-flops and chain 16 holds 94, as stitched in place-trial. In test mode the reset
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

``make final`` builds the hand-off views in ``build/jwg/final``:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - View
     - File
   * - GDS of the merged layout
     - ``jwg.final.gds``
   * - LEF abstract with the pins, the supply taps and the obstructions
     - ``jwg.lef``
   * - Liberty timing model, slow corner (1.08 V, 125 C)
     - ``jwg_slow.lib``
   * - Liberty timing model, fast corner (1.32 V, −40 C, with the SRAM macros' −55 C view)
     - ``jwg_fast.lib``
   * - gate-level netlist
     - ``jwg.final.v``
   * - SPEF of the routed design, one file for each corner
     - ``jwg.slow.spef``, ``jwg.fast.spef``
   * - SDC
     - ``jwg.sdc``

The flow has a single nominal RC model, so both SPEF files hold the same extraction and both Liberty
views rest on it. Sign-off times the layout on its own extraction at maximum and minimum RC, so the
views can differ from it on paths dominated by wire. Each Liberty view is written in a session of
its own, because with both corners loaded the fast view took the slow clock-to-output times.
``jwg.sdc`` holds the functional mode as the flow applied it, with propagated clocks. The shift mode
is not written out as a view. The views have not been compared with sign-off timing.

Software start
==============

After both resets software reads ID, which is 0x4A57_0301 at three sources and gives the number of
sources in bits [11:8]. BIST can be run first by writing BIST_START and polling STATUS until
BIST_DONE is set, and BIST_FAIL then names any failed macro. Tables are undefined after BIST, so
they are loaded after it.
Each unit is started by writing stop to its CTRL and polling STATUS until its ARMED, RUNNING and
DRAINING bits read 0, then writing its configuration and its tables, and arming it so that the arm
completes at least 64 ``clk`` cycles before the epoch. A source in memory mode must show CODE_READY
before the epoch, and a noise unit that feeds a source is started by the same or an earlier epoch.
Every chip of the test system is given the same writes and the same epoch, and the epoch then starts
their units in the same cycle. The full sequence is given in the Dazhou-JWG interface specification,
section Software sequence.
