ECO 1 record
============

Run ``eco1-record`` built each ECO level with make from its base level's final database (``jwg`` with the final
DEF of release 1.3, ``0527520c9e1b...``, and ``jwg4`` rebuilt to its release DEF, ``06f8ee6270a2...``), ran the
whole sign-off command with ``--record`` on it (``signoff run signoff/LEVEL.toml -j 12 --record``) and then every
project check. ``jwg_eco1`` was built at commit ``c081eef`` and ``jwg4_eco1`` at ``975de1a``; the commits between
them change the derivative's ``except`` list and documents only. Both runs gave SIGNOFF PASS with 30 checks, and
the record check wrote the 19 main figures of each level to ``runs/signoff.csv`` for the release to compare with.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 234 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 1669 s
   PASS  drc          3 of 3 items passed, 1790 s
   figures: ... power_mw=140.22 period_ns=8.51 setup_slack_ns=0.61826 hold_slack_ns=0.088991 ...
   SIGNOFF PASS jwg_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

   figures: ... power_mw=178.29 period_ns=8.51 setup_slack_ns=0.89314 hold_slack_ns=0.098319 ...
   SIGNOFF PASS jwg4_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

ECO stage
---------

Both levels took 28 cells: the 25 of the patch and a leaf buffer on each of the clk, core reset and scan enable
trees. No clk leaf with fewer than eight loads lay within 60 um of the new registers (the nearest 118 and 152 um
in ``jwg_eco1``, 68 and 91 um in ``jwg4_eco1``), so the clock leaf buffer hangs on a parent with room. The reset
and scan enable trees have one leaf with room each, 1,000 to 1,600 um away, and full parents, so their buffers hang
on the nearest leaf, which hands over one load. The ECO stage timed the spliced layout on sign-off's extraction
and found no new path under the repair stage's margins, so it repaired nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jwg_eco1``
     - ``jwg4_eco1``
   * - cells_added, cells_removed, cells_moved, cells_resized
     - 28, 0, 0, 0
     - 28, 0, 0, 0
   * - nets_rerouted (changed nets listed by the script)
     - 67 (28 new, 39 of the base)
     - 67 (28 new, 39 of the base)
   * - Worst new setup path, func, slow (ECO stage)
     - +2.821 ns, ``u_regbus.req_addr[3]`` to ``u_global_regs.rsp_rdata[1]``
     - +2.964 ns, the same path
   * - Worst new hold path, fast (ECO stage)
     - +0.067 ns, ``u_summer.sat_clip_set`` to the next flip-flop of chain 13
     - +0.075 ns, ``u_global_regs.sat_clip`` to the next flip-flop of chain 12
   * - Chains (check-routed)
     - 520 or 519, 17 of 17 shift
     - 649 or 648, 17 of 17 shift

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jwg`` (release 1.3)
     - ``jwg_eco1``
     - ``jwg4`` (release 1.3)
     - ``jwg4_eco1``
   * - Setup, func, slow (sign-off)
     - +0.621 ns
     - +0.618 ns
     - +0.893 ns
     - +0.893 ns
   * - Hold, fast (sign-off)
     - +0.100 ns
     - +0.089 ns
     - +0.102 ns
     - +0.098 ns
   * - Clock insertion and skew (``make clock-check``)
     - 2.265 and 0.332 ns
     - 2.265 and 0.332 ns
     - 2.382 and 0.296 ns
     - 2.382 and 0.296 ns
   * - Clock-network slew, slow (``make clock-slew``)
     - 0.233 ns
     - 0.233 ns
     - 0.221 ns
     - 0.221 ns
   * - Static IR drop, VDD and VSS (``make ir-map``)
     - 0.783% and 0.741%
     - 0.783% and 0.741%
     - 0.942% and 0.886%
     - 0.943% and 0.887%
   * - Power at the virus vector
     - 140.2 mW
     - 140.2 mW
     - 178.2 mW
     - 178.3 mW
   * - Cell area
     - 1,061,976 um2
     - 1,062,389 um2
     - 1,306,308 um2
     - 1,306,722 um2

Every project check passed on both levels: clock-check, clock-slew, scan-check, xcheck, check-floorplan (on the
final layout, since an ECO level has no placement stage), check-routed, check-keepout, check-abstract,
check-abstract-fault, buffer-classes, liberty-check, liberty-check-fault and macro-access; ir-map passed against
1.66% and 1.0%. The liberty check first failed on ``jwg_eco1`` because it looked for a cell named after the level;
it now looks for the level's top, ``jwg`` or ``jwg4``.

Mutants of the ordinary run, with the internal testbench counted: ``jwg_eco1`` 28 of 30 and 20 of 20 (control),
``jwg4_eco1`` 28 of 30 and 19 of 20. The survivors are mutants of the base RTL (``u_regbus.noise_req_valid`` and
``u_request_sync.stage1`` never reset at three sources, ``u_regbus.local_error`` never reset and the modulator's
``noise_sample_valid`` stuck at 1 at four, and the control draw's ``req_write`` stuck at 0); no draw put a mutant on
the ECO's logic. The release run counts the main testbench alone.

Not checked in this run: the ECO stage's own timing uses the flow's reading of the extraction, whose fast-corner
hold came out 0.02 ns below sign-off's on ``jwg_eco1`` (0.067 against 0.089 ns).
