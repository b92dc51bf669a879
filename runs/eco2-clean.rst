ECO 2 clean checkout
====================

Run ``eco2-clean``, commit ``a8751d1``: a clean clone with an empty ``build/``, ``make signoff-level LEVEL=jwg_eco2
THREADS=8 SIGNOFF_ARGS=--release`` and then the same for ``jwg4_eco2``. For ``jwg_eco2`` make built ``jwg`` and
``jwg_eco1`` from the committed files, made the ECO 2 level on ``jwg_eco1``'s final database, ran the sign-off
command under the release bars and every project check. It took 70 minutes and ended with exit 0. The run of
``jwg4_eco2`` was stopped after its base levels had been built, before its sign-off command started, because it
could not end within the session. For 20 of the first minutes the continuous integration of the same commit ran
beside it (README, section Status).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 307 s
   PASS  frozen       7 of 7 items passed, 527 s
   PASS  drc          3 of 3 items passed, 1476 s
   PASS  rtl          7 of 7 items passed, 3023 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jwg_eco2: 31 passed; not applicable: rebuilt, levels, faults

The record check compared the figures with the rows that run ``eco2-record`` wrote and found all 21 within 2%.
The final DEFs of the clean build are equal to those of the working build of run ``eco2-record``:
``0527520c9e1b8ea5...`` (``jwg``), ``9aaf3ba2e6c57808...`` (``jwg_eco1``), ``343c668322451b3c...`` (``jwg_eco2``), and
for the stopped chain ``06f8ee6270a27a01...`` (``jwg4``) and ``78cd7d93c8ca3580...`` (``jwg4_eco1``). The figures
repeat those of run ``eco2-record``: setup +0.61797 ns, hold +0.089006 ns, 140.23 mW, 53,486 synthesized cells,
insertion delay 2.265 ns and skew 0.332 ns, clock slew 0.234 ns, IR drop 0.783% and 0.741%, utilization 53.9%.
Every project check passed, ``equiv-final`` and ``equiv-final-fault`` among them, and ``scan-check`` shifted 17 of 17
chains.

Not run here: the sign-off command and the project checks at ``jwg4_eco2``, and at the four levels below the ECO 2
levels, so this is not a release.
