Three levels from one clean checkout of 61b6552
===============================================

Run ``clean-61b6552``: the clean clone of run ``jwg4-eco2-clean`` at commit ``61b6552`` (``patience`` 6), in which
``jwg4``, ``jwg4_eco1`` and ``jwg4_eco2`` had been built and ``jwg4_eco2`` signed off. Two more make commands ran
in it, one after the other, with nothing else on the machine:

1. ``make signoff LEVELS="jwg_eco2 jwg" THREADS=8 SIGNOFF_ARGS=--release``. Setting ``LEVELS`` on the command line
   also replaces the list against which the Makefile checks ``LEVEL``, so the recursive build of ``jwg_eco1`` for
   ``jwg_eco2`` stopped at once ("LEVEL is 'jwg_eco1', not one of jwg_eco2 jwg"). Make went on with ``jwg``:
   built it from the committed files, ran the sign-off command under the release bars and every project check,
   and ended with exit 2 for the ``jwg_eco2`` part after 44 minutes.
2. ``make signoff-level LEVEL=jwg_eco2 THREADS=8 SIGNOFF_ARGS=--release``: built ``jwg_eco1`` on ``jwg``'s final
   database and ``jwg_eco2`` on ``jwg_eco1``'s, ran the sign-off command and every project check; exit 0 after 71
   minutes.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under the release bars
     - Final DEF, SHA-256
   * - ``jwg``
     - **SIGNOFF PASS**, 30 checks, the record check included; every project check passed
     - ``0527520c9e1b8ea5...``, equal to release 1.5
   * - ``jwg_eco1``
     - built only, as the base of ``jwg_eco2``
     - ``9aaf3ba2e6c57808...``, equal to release 1.5
   * - ``jwg_eco2``
     - **SIGNOFF PASS**, 31 checks, the frozen check, the ECO's goals and the record check included; every
       project check passed
     - ``343c668322451b3c...``, equal to runs eco2-record and eco2-clean

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 464 s
   PASS  drc          3 of 3 items passed, 1665 s
   PASS  rtl          7 of 7 items passed, 1798 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jwg: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 334 s
   PASS  frozen       7 of 7 items passed, 435 s
   PASS  rtl          7 of 7 items passed, 3212 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jwg_eco2: 31 passed; not applicable: rebuilt, levels, faults

Figures
-------

Each record check compared 21 figures with ``runs/signoff.csv`` and found them within 2%. ``jwg``: setup +0.62076
ns, hold +0.099794 ns, 140.17 mW, 53,528 synthesized cells, as in releases 1.4 and 1.5; insertion delay 2.265 ns
and skew 0.332 ns, clock slew 0.233 ns at the slow corner, IR drop 0.783% and 0.741%, timing views within
tolerance (worst setup and hold -0.071 and -0.062 ns at the slow corner), 17 of 17 chains shifting,
``equiv-final`` equivalent and its fault rejected. ``jwg_eco2``: setup +0.617971 ns, hold +0.089006 ns, 140.23 mW,
53,486 cells, insertion delay 2.265 ns and skew 0.332 ns, clock slew 0.234 ns, IR drop 0.783% and 0.741%,
utilization 53.9%, 17 of 17 chains, ``equiv-final`` equivalent and its fault rejected; the same figures as runs
eco2-record and eco2-clean.

Mutants
-------

Both levels draw the same 30 mutants and both caught 26 of them with the main testbench alone (86.7%, bar 85%),
with 20 of 20 in control logic. The survivors are 6, 12, 22 and 23. Mutant 6 inverts bit 13 of source 2's gain sum
``(high_q <<< 8) + low_q``, which cannot reach the unit's output (``doc/design_review.rst``, section Mutants with no
effect at the ports). The command's proof of it left an empty log under its limit of 20 processor seconds, and
the command reported "0 others proved equivalent". Release 1.3's run of ``jwg`` reported 27 of 30 with "1 others
proved equivalent" and survivors 12, 22 and 23. Whether that was mutant 6 was not recorded. The ``rtl`` check left
411 (``jwg``) and 408 (``jwg_eco2``) compare points to its random runs.

Together with attempt 2 of run ``jwg4-eco2-clean`` this gives three of the six levels a clean-checkout SIGNOFF
PASS under the release bars at ``61b6552``. ``jwg4``, ``jwg_eco1`` and ``jwg4_eco1`` were built in this clone to
release 1.5's final DEFs but not signed off at this commit, so this is not a release.
