ECO 2 testbench
===============

Run ``eco2-bench`` checked the new main-testbench run ``arm_at_epoch`` (``eco/eco2/tb.patch``) on the ECO 1
RTL, where it must fail, and on the ECO 2 RTL, where it must pass. The failing copy held ``rtl/``, ``model/``,
``tb/`` and ``tests/cases/`` with ECO 1's patches and ECO 2's testbench patch, without ``eco/eco2/rtl.patch``,
and was run with ``signoff run --only lock,design,bench`` under a configuration equal to the ECO 2 level's but
for its paths. The copy and its configuration were kept under ``build/``. The passing runs are those of the
ECO 2 levels' own configurations, at commit ``6f48c8c``.

Fault and first error
---------------------

An arm that reaches a source in the cycle before the source sees the epoch starts it at that epoch. Without
the RTL change its first waypoint entry was a stale one from the previous run. In the simulator, with the
testbench's own reports, the first errors at source 0 were::

  source 0, arm set up at -29.15 ns and done at 90.85 ns from the epoch edge, started at that epoch:
  sample 1 (epoch + 21 cycles): expected 00060800, seen valid 1 data 00657fff
  source 0, arm set up at -29.15 ns and done at 90.85 ns from the epoch edge, started at that epoch:
  23 samples differ from the reference
  BENCH FAIL test=arm_at_epoch: 18 errors, 0 output mismatches      (3 sources)
  BENCH FAIL test=arm_at_epoch: 24 errors, 0 output mismatches      (4 sources)

The stale entry is the last entry of the previous run (gain 0xFFFF) at the first failing step and a
middle entry (gain 0x5000) at the second, since each step is the previous run of the next. The design's
assertion ``queue_underflow`` fired at the same steps, two a source. Under the sign-off command, which runs
the testbench in Verilator, that assertion stops the run first:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Copy
     - Level
     - ``bench``
   * - ECO 1 RTL
     - ``jwg``
     - FAIL, 15 of 16: ``run/test=epoch,arm_at_epoch: %Error: jwg_waypoint.sv:275: Assertion failed in
       jwg_tb.dut.gen_source[0].u_source.u_waypoint.queue_underflow``
   * - ECO 1 RTL
     - ``jwg4``
     - FAIL, 15 of 16, the same assertion in ``jwg_tb.dut.u_jwg.gen_source[0]``
   * - ECO 2 RTL
     - ``jwg_eco2``
     - PASS, 16 of 16 (alone, and in run eco2-record)
   * - ECO 2 RTL
     - ``jwg4_eco2``
     - PASS, 16 of 16 (run eco2-record)

Sweep
-----

Each step aims the arm's setup phase a given time before the clk edge that samples the epoch, in steps of a
third of a clk period, and reads the outcome from STATUS after the epoch. In the passing ``jwg_eco2`` run::

  arm at epoch, source 0: 61 steps, before the epoch 16 started, overlapping 33 started and 9 left ARMED,
  after it 3 left ARMED
  arm at epoch, source 1: 54 steps, before the epoch 9 started, overlapping 33 started and 9 left ARMED,
  after it 3 left ARMED

At ``jwg4_eco2`` each of the four sources took 54 steps (9 started before the epoch, 34 overlapping ones started
and 8 left ARMED, 3 after it left ARMED). The largest gap between steps is under one clk period, so one step always
falls on the cycle that shows the fault. The run ``epoch,arm_at_epoch`` took 93,649 cycles at ``jwg_eco2`` and
114,553 at ``jwg4_eco2``.

Coverage and mutants
--------------------

``make ci-bench LEVEL=jwg_eco2`` (``-j 8``, the default draw) passed: mutants 26 of 30 (86.7%) and control
20 of 20 by the main testbench alone, survivors 6 (bit 13 of source 2's gain sum ``sum_q`` inverted), 12 and
23. Survivor 6 is new to this draw and no test was added for it.

Not run
-------

Only the two base cases were run against the ECO 1 RTL. No wrong version of the RTL change itself was run.
