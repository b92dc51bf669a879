Release 1.4
===========

Run ``release-1.4``, commit ``142d93a``: a clean clone with an empty ``build/``, ``make signoff THREADS=8
SIGNOFF_ARGS=--release``, which builds the four levels from the committed files in turn (``jwg``, ``jwg4``, then
``jwg_eco1`` and ``jwg4_eco1`` on their base levels' final databases of the same build), runs the sign-off command
under the release bars on each, and then every project check on the same layout. It took 110 minutes and ended with
exit 0: all four verdicts are SIGNOFF PASS and no project check failed.

Against release 1.3 the commit adds functional ECO 1 (the patches, scripts and make rules in ``eco/``, the level
settings and sign-off configurations of the ECO levels), the ECO levels' record rows, the specification of
SAT_CLIP and the ID revision, and changes the make includes so that a level may read a patched copy of the sources.
The RTL, model, testbench, constraints and flow scripts of the base levels are those of release 1.3.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under the release bars
     - Final DEF
   * - ``jwg``
     - **SIGNOFF PASS**, 30 checks, the record check included
     - equal to release 1.3 (SHA-256 of ``jwg.final.def`` ``0527520c9e1b...``)
   * - ``jwg4``
     - **SIGNOFF PASS**, 30 checks, the record check included
     - equal to release 1.3 (``06f8ee6270a2...``)
   * - ``jwg_eco1``
     - **SIGNOFF PASS**, 31 checks, the frozen check, the ECO's goals and the record check included
     - ``9aaf3ba2e6c5...``, equal to the layout of run eco1-record
   * - ``jwg4_eco1``
     - **SIGNOFF PASS**, 31 checks, the frozen check, the ECO's goals and the record check included
     - ``78cd7d93c8ca...``, equal to the layout of run eco1-record

.. code-block:: text

   SIGNOFF PASS jwg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jwg4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jwg_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS jwg4_eco1: 31 passed; not applicable: rebuilt, levels, faults

ECO levels
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jwg_eco1``
     - ``jwg4_eco1``
   * - Frozen check: ports, pins, pin order, outline, placement, clock tree
     - 0 changes each, 3 allowed by ``except`` (two registers, ``clkbuf_leaf_eco1``)
     - 0 changes each, 3 allowed by ``except`` (two registers, ``clkbuf_leaf_eco1``)
   * - cells_added, cells_removed, cells_moved, cells_resized
     - 28, 0, 0, 0
     - 28, 0, 0, 0
   * - nets_rerouted
     - 67 (bound 67)
     - 67 (bound 67)
   * - Setup, func, slow; hold, fast (sign-off)
     - +0.618 and +0.089 ns (base +0.621 and +0.100 ns)
     - +0.893 and +0.098 ns (base +0.893 and +0.102 ns)
   * - Worst new path, setup and hold (ECO stage)
     - +2.821 and +0.067 ns
     - +2.964 and +0.075 ns
   * - Static IR drop, VDD and VSS
     - 0.783% and 0.741% (base 0.783% and 0.741%)
     - 0.943% and 0.887% (base 0.942% and 0.886%)
   * - Mutants by the main testbench alone, and control
     - 27 of 30 (90%, bar 85%), 20 of 20
     - 26 of 30 (86.7%, bar 85%), 17 of 20 (85%, bar 70%)
   * - Coverage by the main testbench alone, lines and branches
     - 99.8% and 98.9%
     - 99.8% and 98.9%
   * - Equivalence with the patched copy's synthesis; final netlist against the patched RTL
     - pass (6 of 6); pass (7 of 7)
     - pass (6 of 6, 10,475 registers); pass (7 of 7)

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 238 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 1480 s

The mutant survivors of ``jwg_eco1`` are those of ``jwg`` (12, 22 and 23, all in the base RTL), and those of ``jwg4_eco1`` are the base RTL's four of ``jwg4`` under the numbers of this draw (6 and 23 on clock-gate pins, 8 ``u_regbus.local_error`` never reset, 11 the modulator's ``noise_sample_valid`` stuck at 1).
No mutant of either draw fell on the ECO's logic.

Project checks
--------------

Every project check passed on each level. For the ECO levels:

.. code-block:: text

   jwg_eco1
   insertion delay 2.265 ns (limit 3.000), skew 0.332 ns (limit 0.600)
   clock slew, slow corner, func mode (clk 8.51 ns, apb_pclk 20 ns): 11304 pins read, worst 0.233 ns ...
   scan-check: 17 of 17 chains shift
   pass 17 chains checked, clk lengths 520 520 520 520 520 520 520 520 519 519 519 519 519 520 520 519, apb_pclk length 94
   VDD: pass worst drop 9.39 mV (0.783% of 1.2 V, limit 1.66%) ...
   liberty func slow: setup -0.071 hold -0.062 ... 0 over, 0 missing, 0 other: pass
   jwg4_eco1
   insertion delay 2.382 ns (limit 3.000), skew 0.296 ns (limit 0.600)
   pass 17 chains checked, clk lengths 649 649 649 649 649 649 649 648 648 648 648 648 649 648 649 648, apb_pclk length 94
   VDD: pass worst drop 11.31 mV (0.943% of 1.2 V, limit 1%) ...
   ACCESS PASS

Equivalence
-----------

Three steps compare netlists, and only the first two belong to the release run.

The sign-off command's ``equiv`` check proves each level's final netlist equal to the netlist that synthesis made
for it, for an ECO level that of the patched copy: ports, outputs, each register's next state, clock, edge, reset
and set, and the macro inputs, with ``scan_en`` at 0. Its ``rtl`` check compares the final netlist with the RTL by
proof, and by random runs where the proof is incomplete:

.. code-block:: text

   jwg        equiv  67 of 67 outputs, 8409 of 8409 registers' next states, 2400 of 2400 macro inputs proved
   jwg        rtl    8251 of 8662 registers' next states proved equal to the RTL
                     0 differences from the RTL in 64 random runs of 20000 cycles
                     not a full proof: 411 of 27451 compare points rest on 20000 random cycles
                     (gen_source[0].u_source.u_gain.high_i[10], ... and 408 more)
   jwg4       equiv  10473 of 10473 registers' next states proved
   jwg4       rtl    472 of 34307 compare points rest on 20000 random cycles (u_jwg.gen_source[0].u_source.u_gain...)
   jwg_eco1   equiv  8411 of 8411 registers' next states proved
   jwg_eco1   rtl    409 of 27457 compare points rest on 20000 random cycles
   jwg4_eco1  equiv  10475 of 10475 registers' next states proved
   jwg4_eco1  rtl    470 of 34313 compare points rest on 20000 random cycles

The check's list of these points (``rtl/points.txt`` in its output) holds only registers whose proof was
undecided, all of them product registers of multipliers: at ``jwg`` 193 in the three sources' gain units and 218
in the noise unit's two FIR filters, at ``jwg4`` 252 and 220, at ``jwg_eco1`` 190 and 219, at ``jwg4_eco1`` 253
and 217. From the synthesized netlist to the final one the proof is complete. From the RTL to the final netlist
those registers rest on the random runs.

``make equiv`` runs in continuous integration on the base levels, not in ``make signoff``. It proves the netlist
after global placement, with the chains stitched, equal to the RTL. In the run on a clean clone of ``7316fd2``:

.. code-block:: text

   jwg    EQUIVALENT (exit 0), 2482 of 2482 compare points compared (67 outputs, 2400 macro pins, 15 register
          inputs of the reference), UNSAT, no difference; registers free (not paired one to one), scan_en = 0
   jwg4   EQUIVALENT (exit 0), 3233 of 3233 compare points compared (67 outputs, 3148 macro pins, 18 register
          inputs), UNSAT, no difference

Both reports list the same assumptions: ``scan_en`` held at 0, the RTL (the golden side) powering up in whatever
state serves, an X in the RTL taken as any value, and no check for glitches on clocks and resets; the macros are
compared at their pins alone. The run on a clean clone of ``44632f6`` gave the same verdicts and counts.

Because registers are not paired, the multipliers' product registers are not compare points of their own there.
No point is left open and none rests on random cycles, so the multipliers are proved as far as they reach the
outputs and macro pins. The placed netlist is not the final one: the tree, the repairs and the routing ECO come
after it, and those are covered by the sign-off ``equiv`` check above. The ECO levels have no ``make equiv`` run.

Later commits
-------------

The commits after ``142d93a`` change records and documents and add a log excerpt. None changes a file that make
reads to build or check a level:

.. code-block:: text

   $ git diff --stat 142d93a HEAD -- rtl/ tb/ model/ constraints/ flow/ eco/ tools/ signoff/ designs/ \
         design.json Makefile scripts/ tests/ .ci/ runs/signoff.csv
    tools/logs/eco1-trial.txt | 4 ++++
    1 file changed, 4 insertions(+)

``tools/logs/`` holds log excerpts, which no rule reads. Release 1.4's run therefore stands for the current
commit. The README's picture was drawn again by ``make doc/layout.png`` from this run's ``jwg`` layout, and the
derivative's by ``make picture LEVEL=jwg4`` from its ``jwg4`` layout; both came out byte-identical to the committed
pictures.

Report lines behind the README
------------------------------

The README's table takes these lines of the release run's log, with long lines cut (``...``). The utilization
lines are those of ``make check-routed``. Setup and hold in each mode and corner, coverage, mutants and registers
are the figures of each level's ``report.json``.

.. code-block:: text

   jwg
   figures: ... synth_cells=53528 ... power_mw=140.17 ... setup_slack_ns=0.62076 hold_slack_ns=0.099794 ...
   insertion delay 2.265 ns (limit 3.000), skew 0.332 ns (limit 0.600)
   clock slew, slow corner, func mode (clk 8.51 ns, apb_pclk 20 ns): 11300 pins read, worst 0.233 ns at clkbuf_5_1_0_clk_trunk_113475/A
   VDD: pass worst drop 9.39 mV (0.783% of 1.2 V, limit 1.66%) at (1656.5, 1330.6) um, FILLER_340_3428
   VSS: pass worst drop 8.89 mV (0.741% of 1.2 V, limit 1.66%) at (1707.8, 1069.7) um, FILLER_271_3533
   pass whole block utilization 53.9%
   pass west column utilization 56.9%
   pass middle column utilization 58.9%
   pass south-east utilization 47.4%
   check_keepout: pass keep-out (1714.72,917.72;2391,1594) um (676.3 um square) holds no shape
   liberty func slow: setup -0.071 hold -0.062 ... 0 over, 0 missing, 0 other: pass
   jwg4
   figures: ... synth_cells=65052 ... power_mw=178.23 ... setup_slack_ns=0.89314 hold_slack_ns=0.10243 ...
   insertion delay 2.382 ns (limit 3.000), skew 0.296 ns (limit 0.600)
   clock slew, slow corner, func mode (clk 8.51 ns, apb_pclk 20 ns): 13867 pins read, worst 0.221 ns at clkbuf_6_16__f_clk_trunk_119014/A
   VDD: pass worst drop 11.31 mV (0.942% of 1.2 V, limit 1%) at (1382.4, 1571.7) um, u_jwg.gen_source\[3\].u_source.u_delay_ram.u_macro
   VSS: pass worst drop 10.63 mV (0.886% of 1.2 V, limit 1%) at (2678.2, 495.2) um, FILLER_120_5558
   pass whole block utilization 52.9%
   pass west column utilization 52.9%
   pass middle column utilization 59.2%
   pass south-east utilization 47.1%
   check_keepout: pass keep-out (1929.87,1032.87;2691,1794) um (761.1 um square) holds no shape
   liberty func slow: setup -0.039 hold -0.033 ... 0 over, 0 missing, 0 other: pass
   jwg_eco1
   figures: ... synth_cells=53487 ... power_mw=140.22 ... setup_slack_ns=0.61826 hold_slack_ns=0.088991 ...
   insertion delay 2.265 ns (limit 3.000), skew 0.332 ns (limit 0.600)
   clock slew, slow corner, func mode (clk 8.51 ns, apb_pclk 20 ns): 11304 pins read, worst 0.233 ns at clkbuf_5_1_0_clk_trunk_113475/A
   VDD: pass worst drop 9.39 mV (0.783% of 1.2 V, limit 1.66%) at (1656.5, 1330.6) um, FILLER_340_3428
   VSS: pass worst drop 8.89 mV (0.741% of 1.2 V, limit 1.66%) at (1707.8, 1069.7) um, FILLER_271_3533
   pass whole block utilization 53.9%
   pass west column utilization 56.9%
   pass middle column utilization 59.0%
   pass south-east utilization 47.4%
   check_keepout: pass keep-out (1714.72,917.72;2391,1594) um (676.3 um square) holds no shape
   liberty func slow: setup -0.071 hold -0.062 ... 0 over, 0 missing, 0 other: pass
   jwg4_eco1
   figures: ... synth_cells=64861 ... power_mw=178.29 ... setup_slack_ns=0.89314 hold_slack_ns=0.098319 ...
   insertion delay 2.382 ns (limit 3.000), skew 0.296 ns (limit 0.600)
   clock slew, slow corner, func mode (clk 8.51 ns, apb_pclk 20 ns): 13871 pins read, worst 0.221 ns at clkbuf_6_16__f_clk_trunk_119014/A
   VDD: pass worst drop 11.31 mV (0.943% of 1.2 V, limit 1%) at (1382.4, 1571.7) um, u_jwg.gen_source\[3\].u_source.u_delay_ram.u_macro
   VSS: pass worst drop 10.64 mV (0.887% of 1.2 V, limit 1%) at (2678.2, 495.2) um, FILLER_120_5558
   pass whole block utilization 52.9%
   pass west column utilization 52.9%
   pass middle column utilization 59.2%
   pass south-east utilization 47.1%
   check_keepout: pass keep-out (1929.87,1032.87;2691,1794) um (761.1 um square) holds no shape
   liberty func slow: setup -0.039 hold -0.033 ... 0 over, 0 missing, 0 other: pass

Not run here: the internal testbench's exact-edge monitor of SAT_CLIP, which the command runs only for coverage and
mutants outside a release, and the continuous integration, which ran separately (README, section Status).
