Release run of the derivative, as a probe
=========================================

Run ``jwg4-release-probe``, commit ``0959a48``: in a clean clone, ``make signoff-level LEVEL=jwg4 THREADS=8
SIGNOFF_ARGS=--release``, to learn what a release of ``jwg4`` would meet before it is attempted. It took 1,288 s
and ended with SIGNOFF FAIL on the mutant bar alone; every project check passed on the same layout, whose final
DEF equals ``jwg4-closure``'s. A release leaves out the DRC deck's extra rules at this size; they passed in
``jwg4-closure``.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 462 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
           note: survivor 6 (all): rtl/jwg_bist.sv:71: u_jwg.u_bist.u_clock_gate.enable stuck at 1
           note: survivor 9 (all): rtl/jwg_regbus.sv:70: u_jwg.u_regbus.local_error is never reset
           note: survivor 12 (all): rtl/jwg_modulator.sv:77: u_jwg.gen_source[0].u_source.u_modulator.noise_sample_valid stuck at 1 ...
           note: survivor 23 (all): rtl/jwg_clock_gate.sv:8: u_jwg.gen_source[0].u_source.u_clock_gate.test_enable stuck at 1 ...
           note: survivor 24 (all): rtl/jwg_apb_reset_sync.sv:11: u_jwg.u_apb_bridge.u_apb_reset_sync.stage1 stuck at 1
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL jwg4 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Without the internal testbench, which a release does not count, the two clock-gate mutants 6 and 23 become
survivors. Their proofs found an output that differs in the first frame ("Networks are not equivalent"). The
proofs cut the macros out, so a macro's input pins count as outputs, and a unit clocked while idle may move them;
which output differed was not read from the proof. The sign-off command sets aside a survivor whose only change
is a RAM's pins while idle, but it did not set these two aside, and its report does not say whether that
analysis ran to an end. The control draw passed (19 of 20, 85% by the main testbench alone). Every other check passed
under the release bars, the record check on the rows of ``jwg4-closure`` among them. A release of ``jwg4`` needs
one more of these five caught by the main testbench, which only sees the ports.
