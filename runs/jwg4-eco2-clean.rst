Four-source ECO 2 level from a clean checkout
=============================================

Run ``jwg4-eco2-clean``: a clean clone with an empty ``build/``, ``make signoff-level LEVEL=jwg4_eco2 THREADS=8
SIGNOFF_ARGS=--release``, twice in the same clone. Make built ``jwg4`` and ``jwg4_eco1`` from the committed files,
made the ECO 2 level on ``jwg4_eco1``'s final database, ran the sign-off command under the release bars and then
every project check.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Verdict
     - Time
   * - 1
     - ``17248a7``
     - **SIGNOFF FAIL**: 30 passed, ``rtl`` failed; every project check passed
     - 80 minutes (exit 2)
   * - 2
     - ``61b6552``: patience 6 instead of 3 in the sign-off configurations, no build input changed; make rebuilt
       nothing
     - **SIGNOFF PASS**, 31 checks, the frozen check, the ECO's goals and the record check included; every
       project check passed
     - 76 minutes (exit 0)

Attempt 1
---------

For its first 20 minutes the continuous integration of the same commit ran beside it, and for five of them a
timing run of ``jwg4_eco1`` (run ``eco2-setup-trace``). The sign-off command's ``rtl`` check read the RTL as
written at 19:22 and, 46 minutes later, read it a second time through a generic optimisation
(``read_slang-optimised`` in its folder), ran its proof with a conflict limit of 100 instead of 3,000 and ended:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 3401 s
           fail registers: 2240 of 6395 registers' next states differ from the RTL: ...
           fail macros: 32 of 3148 macro inputs differ from the RTL: u_jwg.gen_source[3].u_source.u_waypoint_ram.u_macro/A_ADDR[0], ...
           note: 4076 registers of the RTL have no partner: u_jwg.gen_source[1].u_source.u_waypoint.queue[15], ...
           note: 4076 registers of the final netlist have no partner: u_jwg.gen_source[0].u_source.config_word[10][0], ...
   SIGNOFF FAIL jwg4_eco2 (not signed off): 30 passed; failed: rtl; not applicable: rebuilt, levels, faults

The final DEF (``69f57cd530fb023f...``), the final netlist and the synthesized netlist are byte-identical to those
of run ``eco2-record``, and so is the patched copy of the sources that the check reads as the RTL. In run
``eco2-record`` the same check on the same files read the RTL once, reached its proof 20 minutes later with the
limit at 3,000, and passed in 2,087 s. The same attempt's ``make equiv-final`` proved this final netlist equal to
the RTL at 3,233 of 3,233 points. The command printed no reason for the second reading. That its matching ran into
a time-out, which the configuration's ``patience`` multiplies, is inferred from the times of its files: the first
phase took 20 minutes in ``eco2-record``, 39 minutes at ``jwg_eco2`` in run ``eco2-clean`` and 46 minutes here,
under the load of the other runs. Commit ``61b6552`` raises ``patience`` from 3 to 6 at every level.

Attempt 2
---------

Nothing else ran on the machine. The ``rtl`` check read the RTL once, reached its proof after 23 minutes with the
limit at 3,000 and passed in 4,119 s.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 465 s
   PASS  frozen       7 of 7 items passed, 586 s
   PASS  lvs          13 of 13 items passed, 2045 s
   PASS  drc          3 of 3 items passed, 2273 s
   PASS  rtl          7 of 7 items passed, 4119 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jwg4_eco2: 31 passed; not applicable: rebuilt, levels, faults

The record check compared 21 figures with the rows of run ``eco2-record`` and found each within 2%. The final DEFs
equal those of run ``eco2-record``: ``06f8ee6270a27a01...`` (``jwg4``), ``78cd7d93c8ca3580...`` (``jwg4_eco1``,
both as in release 1.5) and ``69f57cd530fb023f...`` (``jwg4_eco2``). The figures repeat that run's: setup
+0.88657 ns, hold +0.098319 ns, 178.3 mW, 65,117 synthesized cells, 39,833 timed endpoints. The ECO's goals
measured 8 cells added, 4 removed, 0 moved and 20 nets rerouted, at the bounds.

Under the release bars the mutant check counts the main testbench alone: 26 of 30 (86.7%, bar 85%; 4 others proved
equivalent) and 17 of 20 in control logic (85%, bar 70%). The survivors are 6, 8, 11 and 23, and 98 set aside and
103 in control logic. The ``rtl`` check left 469 of 34,313 compare points to its 64 random runs (596 in run
``eco2-record``).

The project checks printed: insertion delay 2.382 ns and skew 0.296 ns; clock slew at most 0.221 ns (slow corner)
against 0.250 ns; IR drop 0.943% (VDD) and 0.887% (VSS) against 1%; utilization 52.9%; keep-out free; the
abstract and both of its faulted copies as expected; 17 of 17 scan chains shifting; the timing views and their
fault run; macro access; ``equiv-final`` equivalent, and its faulty netlist rejected (exit 1).

Not run here: the levels ``jwg``, ``jwg_eco1`` and ``jwg_eco2``, and the four-source levels below ``jwg4_eco2`` under
the sign-off command, so this is not a release.
