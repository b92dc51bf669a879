ECO 1 trial
===========

Run ``eco1-trial`` took the first versions of the ECO 1 scripts (``eco/eco1/``) on the final database of ``jwg``
(final DEF equal to release 1.3's) to a routed ECO layout and through the layout checks of the sign-off command,
with ``--only`` on the checks that need no testbench (the model and testbench patches were not written yet). Four
faults came out, each fixed before the record runs.

Pins shut in by held wires
--------------------------

The first placement put the new cells into the nearest free sites with ``detailed_placement`` and every base cell
locked. The scratch routing session, with every other net held as special wiring, then stopped with an error:
11 pins of the new cells had no access point (an input of ``u_global_regs.eco1_word_middle``, of the two a21o, the
and2, the and3, an and4 output, the nand4, a nor2b, two nor4 and the scan enable of one new register). The router's
own lines are kept in ``tools/logs/eco1-trial.txt``.

The free sites are those of the fill, and the base routing runs over them on Metal2 (and in places Metal1), which
an incremental router would move but the held wiring cannot. The script now places each new cell itself, at the
nearest row position where no cell stands, no base wire or via lies on Metal1 over the cell and none on Metal2
over its pins. The logic cells then moved at most 21 um from their targets and the registers 28 um, and the
changed nets routed with 0 violations and 0 antenna violations.

Narrow patches in the held wiring
---------------------------------

Writing the scratch session's DEF failed on a router patch of a held net, now special wiring: a patch of
5 database units on ``sat_tdata[11]`` is odd in both directions, which special wiring cannot express.

Only the changed nets' wiring is taken from that DEF, so the held shapes are dropped before it is written.

A cell and a net of one name
----------------------------

The first layout named each new net after the cell that drives it. The sign-off run then failed every check that
reads the netlist, and the extraction lost the new nets:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 12 s
           error run: yosys exited with 1: .../layout/final.v:66991: ERROR: Cannot add cell `\clkbuf_leaf_eco1'
           because a signal with the same name was already created at .../layout/final.v:933.7-933.23!
   FAIL  parasitics   0 of 3 items passed, 80 s
           fail slow_1p08V_125C: 21 of 63559 loaded nets have no or partial parasitics (unrouted or open?):
           clkbuf_leaf_eco1, eco1_reset_leaf, eco1_scan_enable_leaf, u_global_regs.eco1_clear_n, ...

New nets now carry the signal's name (``u_summer.clip_i``, ``u_global_regs.word_status``, ``clknet_leaf_eco1``)
and new cells the ``eco1_`` prefix, and the script refuses a new net whose name the base layout already has. The
other checks of that run passed on the first layout:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1465 s
   PASS  lvs          13 of 13 items passed, 595 s
   PASS  routing      6 of 6 items passed, 393 s
   PASS  slack        36 of 36 items passed, 82 s
   PASS  clocks       16 of 16 items passed, 178 s
   PASS  electrical   19 of 19 items passed, 82 s

Frozen check
------------

On the renamed layout equivalence, the RTL check and the parasitics passed, and the frozen check printed the
changes of the clock tree:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 68 s
           pass registers: 8411 of 8411 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed, 1098 s
   FAIL  frozen       5 of 6 items passed, 93 s
           fail clock_tree: 3 changes: clkbuf_leaf_eco1 (added), u_global_regs.sat_clip$_DFFE_PP0P_ (added),
           u_summer.sat_clip_set$_DFF_PP0_ (added)
   figures: cells_added=28 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=67

Those three names went into ``except``, and the frozen check and the ECO's goals then passed. nets_rerouted is the
number of nets that the ECO script changed, so the routing splice moved no other net.

Base layout of the derivative
-----------------------------

The first build of ``jwg4_eco1`` read a ``jwg4`` database left from before release 1.2 (final DEF ``1b131b4a...``),
on which each new register found a clk leaf with room within 60 um. On the released database (``06f8ee6270a2...``)
none lies within 60 um, so ``jwg4_eco1`` also gets a clock leaf buffer, named in its ``except`` list. A stage of the
base level reruns when the thread count in its checksum differs (4 against the release's 8); that rebuild gave the
released DEF again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells added
     - Nets rerouted
     - Setup (sign-off)
     - Hold (sign-off)
     - DRC, LVS
   * - ``jwg`` release 1.3
     - n/a
     - n/a
     - +0.621 ns
     - +0.100 ns
     - clean
   * - first ECO layout (names clashing)
     - 28
     - not counted (frozen check failed to read the netlist)
     - +0.618 ns
     - +0.077 ns
     - clean
