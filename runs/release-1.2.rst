Release 1.2
===========

Run ``release-1.2``, commit ``f48bb39``: a clean clone with an empty ``build/``, ``make signoff THREADS=8
SIGNOFF_ARGS=--release``, which builds both levels from the committed files, runs the sign-off command under the
release bars on each, and then every project check on the same layout. It took 46 minutes. The make ends with
exit 1, since ``jwg4``'s verdict is SIGNOFF FAIL; no project check failed on either level.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under the release bars
     - Final DEF against the last signed-off layout
   * - ``jwg``
     - **SIGNOFF PASS**, 30 checks, the record check included
     - equal to release 1.1 (SHA-256 of ``jwg.final.def`` ``0527520c9e1b...``)
   * - ``jwg4``
     - **SIGNOFF FAIL** on the mutant bar alone: 29 checks passed, the record check included
     - differs from ``jwg4-closure`` (``47096882...``) by the clock tree of run ``jwg4-clock-rc``; equal to that
       run's trial C (``06f8ee6270a2...``)

.. code-block:: text

   SIGNOFF PASS jwg: 30 passed; not applicable: frozen, rebuilt, levels, faults

   FAIL  mutants      1 of 2 items passed, 434 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent); see .../mutants.csv
           [open: tool: the proofs count a clock-gate cell's own pins as outputs. ...]
           note: survivor 6 (all): rtl/jwg_bist.sv:71: u_jwg.u_bist.u_clock_gate.enable stuck at 1
           note: survivor 9 (all): rtl/jwg_regbus.sv:70: u_jwg.u_regbus.local_error is never reset
           note: survivor 12 (all): rtl/jwg_modulator.sv:77: ...u_modulator.noise_sample_valid stuck at 1 ...
           note: survivor 23 (all): rtl/jwg_clock_gate.sv:8: ...u_clock_gate.test_enable stuck at 1 at pin SCE ...
           note: survivor 24 (all): rtl/jwg_apb_reset_sync.sv:11: u_jwg.u_apb_bridge.u_apb_reset_sync.stage1 stuck at 1
           note: control: set aside by rule, without proof, and redrawn: 98. ...
   SIGNOFF FAIL jwg4 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The five misses are those of ``jwg4-release-probe``; their traces and why none shows at a port in function are in
run record ``jwg4-mutant-traces``. The control draw passed, 17 of 20 (85%, bar 70%) by the main testbench alone.
``jwg`` catches 27 of 30 (90%) and 20 of 20 by its main testbench alone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jwg``
     - ``jwg4``
   * - Setup slack, slow corner (func; shift)
     - +0.621 ns; +6.991 ns
     - +0.893 ns; +6.866 ns
   * - Hold slack, fast corner (func; shift)
     - +0.100 ns; +0.131 ns
     - +0.102 ns; +0.114 ns
   * - Clock insertion delay and skew (``make clock-check``)
     - 2.265 ns, 0.332 ns
     - 2.382 ns, 0.296 ns
   * - Clock-network slew, slow / typical / fast (``make clock-slew``)
     - 0.233 / 0.171 / 0.144 ns
     - 0.221 / 0.181 / 0.153 ns, with no clock-net repair
   * - Static IR drop at the power-virus vector, VDD; VSS (``make ir-map``)
     - 9.39 mV (0.783%); 8.89 mV (0.741%), limit 1.66%
     - 11.31 mV (0.942%); 10.63 mV (0.886%), limit 1.0%
   * - Power at the power-virus vector
     - 140.2 mW
     - 178.2 mW
   * - Cell area; utilization on the free area (west, middle, south-east)
     - 1,061,976 um2; 53.9% (56.9, 58.9, 47.4%)
     - 1,306,308 um2; 52.9% (52.9, 59.2, 47.1%)
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Timing views against the block, worst setup and hold (``make liberty-check``)
     - -0.071 ns, -0.062 ns, all within tolerance
     - -0.039 ns, -0.033 ns, all within tolerance
   * - Scan chains on the final netlist
     - 16 of 519 or 520 and 94
     - 16 of 648 or 649 and 94

The project checks that ran on each level, all passing: clock-check, clock-slew (three corners, two modes),
scan-check, xcheck, ir-map, check-floorplan, check-routed, check-keepout, check-abstract, check-abstract-fault
(both faulty abstracts refused), buffer-classes, liberty-check, liberty-check-fault (the shifted view refused)
and macro-access.

Ordinary run of the derivative on the same build
------------------------------------------------

After the release run, ``signoff run signoff/jwg4.toml -j 12 -D build=build/jwg4`` on the same build folder of
the same clone, without the release bars, so that the internal testbench counts for mutants and the DRC deck runs
its extra rules (31 minutes): **SIGNOFF PASS** for ``jwg4``, 30 checks, the record check included. Its mutant
check passed with the note "nothing fails under the pending row jwg4:mutants:all in signoff 1.6d: remove the row
if its fault is mended", and DRC with the extra rules passed in 1,842 s.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 431 s
           note: nothing fails under the pending row jwg4:mutants:all in signoff 1.6d: remove the row if its fault is mended
   PASS  drc          3 of 3 items passed, 1842 s
   SIGNOFF PASS jwg4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Continuous integration, ``.ci/run`` in a clean clone of commit ``968d6e0`` with an empty HOME: 12 passed, 0
failed, 496 s.
