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

Not run here: the internal testbench's exact-edge monitor of SAT_CLIP, which the command runs only for coverage and
mutants outside a release, and the continuous integration, which ran separately (README, section Status).
