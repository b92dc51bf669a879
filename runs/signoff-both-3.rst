Both levels from a clean checkout, after the port buffer step
=============================================================

Run ``signoff-both-3``, commit ``40f0b7b``: a clean clone with an empty ``build/``, ``make signoff THREADS=8``,
which builds and signs off ``jwg`` and then ``jwg4``, each with the record check on the rows of
``runs/signoff.csv``. The placement script, which both levels share, gained the port buffer step of
``jwg4-port-buffer`` after ``signoff-both-2``, so both levels were rebuilt and signed off on it. It took 4,547 s
(1 hour 16 minutes) on 15 cores and ended with exit 0.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jwg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jwg4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The step added no buffer at either level ("port buffers added after buffer_ports: 0" in both placement logs), and
both layouts came out equal to the recorded ones (SHA-256 of the final DEF without its date line): ``jwg`` to
release 1.1 (``0527520c...``) and ``jwg4`` to ``jwg4-closure`` (``47096882...``). Every project check of both
levels passed, with the figures of closure-2 and ``jwg4-closure``:

.. code-block:: text

   insertion delay 2.265 ns (limit 3.000), skew 0.332 ns (limit 0.600)
   VDD: pass worst drop 9.39 mV (0.783% of 1.2 V, limit 1.66%) at (1656.5, 1330.6) um, FILLER_340_3428
   insertion delay 2.280 ns (limit 3.000), skew 0.330 ns (limit 0.600)
   VDD: pass worst drop 11.32 mV (0.943% of 1.2 V, limit 1%) at (1382.4, 1571.7) um, u_jwg.gen_source\[3\].u_source.u_delay_ram.u_macro

The regenerated IR maps and pictures equalled the committed ones.
