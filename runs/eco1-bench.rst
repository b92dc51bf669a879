ECO 1 testbench
===============

Run ``eco1-bench`` checked the patched testbench of ECO 1 (``eco/eco1/tb.patch``, ``model.patch`` and
``internal_tb.patch``) on the patched RTL of both ECO levels, and showed it failing on deliberately wrong RTL
patches. Each wrong patch took the place of ``eco/eco1/rtl.patch`` in a copy of ``jwg_eco1``'s sources, with the
three testbench patches applied as usual, and the copy was run with ``signoff run signoff/jwg_eco1.toml --only
lock,design,bench``. Three were also run with ``--only lock,design,coverage``, which adds the internal testbench.
The wrong patches were kept outside the repository.

Correct patch
-------------

``--only lock,design,bench``: PASS, 16 of 16, at both levels; the ``sat_clip,reset_core`` run took 45,442 cycles
at ``jwg_eco1`` and 46,969 at ``jwg4_eco1``. With coverage and mutants (``-j 6``, the default draw): lines 100%
and branches 99.1% with both testbenches (99.8% and 98.9% with the main testbench alone) at both levels, the four
branches not reached lying in the base RTL. The default draw put no mutant on the ECO's logic. Extra draws with
seeds 2 to 5 at ``jwg_eco1`` caught 27, 27, 26 and 29 of 30; only seed 5 drew the new logic (``clip_i`` stuck at
0), and the virus run caught it.

Wrong patches
-------------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Wrong patch
     - Main testbench
     - First error
   * - the clear wins over a set in the same cycle
     - FAIL
     - ``clear 17 cycles into a run of clips ending in pin cycle 20799: STATUS 00000001, SAT_GAP and SAT_CLIP
       apart``; the internal monitor also fails (``SAT_CLIP register 0 at 160516000, expected 1 (clip 1, clear
       1, before 1)``)
   * - Q half ignored
     - FAIL
     - ``Q positive clipped in pin cycle 2708, second read: STATUS 00000000 from a read after the set, expected
       000000...``
   * - clear without ``apb_pstrb[0]``
     - FAIL
     - ``read 0008: expected 00000041, seen 00000001``
   * - clear by bit 0 instead of bit 6
     - FAIL
     - ``I positive clipped in pin cycle 1271, first read: STATUS 00000040 from a read before the set, expected
       000000...``
   * - flag without core reset
     - FAIL
     - ``read 0008: expected 00000000, seen 00000040`` in four runs
   * - set on an output of 0x7FFF or 0x8000
     - FAIL
     - ``read 0008: expected 00000004, seen 00000044`` (``+test=bist``) and in two other runs
   * - set one edge late
     - pass
     - caught only by the internal testbench: ``ERROR SAT_CLIP register 0 at 5651000, expected 1 (clip 1, clear
       0, before 0)``
   * - set ignoring ``valid5``
     - pass
     - passes both testbenches; see below

A set one edge late passes the main testbench because a read's sampling edge is known at the pins only to
within one transfer. The internal testbench's monitor pins the edge, but the sign-off command runs it only for
coverage and mutants, not in a release's bench check.

The summer's valid flag is low only in the four cycles after a core reset releases. The scale is then at its reset
value of unity and no source contributes, and the satellite alone cannot saturate at unity, since -32768 and 32767
map to themselves. A set that ignores the flag therefore cannot differ at the pins or at the register. The plan's
AND with ``valid5`` is kept as specified.
