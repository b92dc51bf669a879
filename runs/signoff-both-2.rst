Both levels from a clean checkout, after jwg4-closure
=====================================================

Run ``signoff-both-2``, commit ``3e1a4e6``: a clean clone with an empty ``build/``, ``make signoff THREADS=8``,
which builds and signs off ``jwg`` and then ``jwg4``, each with the record check on the rows of
``runs/signoff.csv``. It took 1 hour 21 minutes on 15 cores and ended with exit 0.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jwg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jwg4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both layouts came out equal to the recorded ones (SHA-256 of the final DEF without its date line): ``jwg`` to
release 1.1 (``0527520c...``) and ``jwg4`` to ``jwg4-closure`` (``47096882...``), the latter now built with the
hold on the port nets in placement. Every project check of both levels passed, and the IR maps and the clock checks
gave the figures of ``jwg4-closure`` and closure-2:

.. code-block:: text

   VDD: pass worst drop 11.32 mV (0.943% of 1.2 V, limit 1%) at (1382.4, 1571.7) um, u_jwg.gen_source\[3\].u_source.u_delay_ram.u_macro
   VSS: pass worst drop 10.61 mV (0.884% of 1.2 V, limit 1%) at (2679.8, 480.4) um, DECAP_1747
   clock slew, slow corner, func mode (clk 8.51 ns, apb_pclk 20 ns): 13847 pins read, worst 0.217 ns at clkbuf_2_4_0_u_jwg_gen_source_0__u_source__0339_/A, 0 over the limit of 0.250 ns

The regenerated IR maps and pictures equalled the committed ones.
