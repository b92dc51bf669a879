Both levels from a clean checkout
=================================

Run ``signoff-both``, commit ``7703a4b``: a clean clone with an empty ``build/``, ``make signoff THREADS=8``, which
builds and signs off ``jwg`` and then ``jwg4``. It took 1 hour 34 minutes on 15 cores, most of it in the two DRC
runs with their extra rules (35 and 40 minutes).

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jwg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jwg4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both layouts came out equal to the ones recorded, apart from the DEF's date line: ``jwg`` to release 1.1 and
``jwg4`` to ``jwg4-outline``. The record check held each level's figures within 2% of ``runs/signoff.csv``, and
``jwg4``'s outline goal of 4,827,654 um2 passed.

Every project check of ``jwg`` passed with closure-2's figures. Every project check of ``jwg4`` passed but the IR map,
which holds the derivative to 1.0% and read VDD at 12.09 mV (1.008%), the row that ``signoff/pending`` lists:

.. code-block:: text

   VDD: FAIL worst drop 12.09 mV (1.008% of 1.2 V, limit 1%) at (2673.4, 445.4) um, DECAP_2940
   VSS: pass worst drop 10.65 mV (0.888% of 1.2 V, limit 1%) at (2675.7, 495.4) um, output10031
   signoff: jwg4 ir-map failed

``make signoff`` therefore ended with exit 1.
