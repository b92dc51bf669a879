Mutants of the derivative with a longer patience
================================================

Run ``mutants-patience-12``, commit ``682e41d`` in a second clone with one change: ``patience`` in
``signoff/jwg4.toml`` raised from 3 to 12. Command: ``signoff run signoff/jwg4.toml --only mutants -j 8`` with its
own output folder. It asked whether the three survivors of the derivative's draw stay undecided only for lack of
time. They do not: the run took 196 s and ended as the committed configuration does.

.. list-table::
   :header-rows: 1

   * - Figure
     - patience 3 (signoff-both-2)
     - patience 12
   * - All mutants caught (both testbenches)
     - 27 of 30, 4 others proved equivalent
     - 27 of 30, 4 others proved equivalent
   * - By the main testbench alone
     - 83.3%
     - 83.3%
   * - Control mutants caught
     - 19 of 20, 1 set aside
     - 19 of 20, 1 set aside
   * - Survivors
     - 9, 12, 24 (all); 103 (control)
     - 9, 12, 24 (all); 103 (control)

Each proof of the survivors ran under the same limit of 20 processor seconds in both runs, as the command lines
beside the proof logs show. In both runs the proofs of mutants 9 and 24 were stopped by that limit with no
verdict, and that of mutant 12 reached its bound of eight time frames undecided; that of mutant 103 reached the
bound at patience 3 and was stopped by the limit at patience 12. The patience setting therefore does not give
these proofs more time, and the survivors stay argued by hand (``doc/design_review.rst``, four-source
derivative). The committed configuration keeps ``patience = 3``.
