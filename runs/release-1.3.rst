Release 1.3
===========

Run ``release-1.3``, commit ``2752acf``: a clean clone with an empty ``build/``, ``make signoff THREADS=8
SIGNOFF_ARGS=--release``, which builds both levels from the committed files, runs the sign-off command under the
release bars on each, and then every project check on the same layout. It took 45 minutes and ended with exit 0:
both verdicts are SIGNOFF PASS and no project check failed on either level.

Against release 1.2 the commit changes the testbench, the interface specification, the specification's section
Resets, the design review and the empty ``signoff/pending``. The RTL, the constraints and the flow are those of
release 1.2.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under the release bars
     - Final DEF against release 1.2
   * - ``jwg``
     - **SIGNOFF PASS**, 30 checks, the record check included
     - equal (SHA-256 of ``jwg.final.def`` ``0527520c9e1b...``, as in releases 1.1 and 1.2)
   * - ``jwg4``
     - **SIGNOFF PASS**, 30 checks, the record check included
     - equal (SHA-256 of ``jwg4.final.def`` ``06f8ee6270a2...``)

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 258 s
           all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
           control: 100 % (at least 70), 20 of 20 caught (3 others proved equivalent, 1 set aside)
           note: survivor 12 (all): rtl/jwg_regbus.sv:70: u_regbus.noise_req_valid is never reset
           note: survivor 22 (all): rtl/jwg_clock_gate.sv:8: gen_source[0].u_source.u_clock_gate.test_enable stuck at 1 at pin SCE ...
           note: survivor 23 (all): rtl/jwg_sync.sv:16: u_apb_bridge.u_request_sync.stage1 is never reset
   SIGNOFF PASS jwg: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 460 s
           all: 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
           control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)
           note: survivor 6 (all): rtl/jwg_bist.sv:71: u_jwg.u_bist.u_clock_gate.enable stuck at 1
           note: survivor 9 (all): rtl/jwg_regbus.sv:70: u_jwg.u_regbus.local_error is never reset
           note: survivor 12 (all): rtl/jwg_modulator.sv:77: ...u_modulator.noise_sample_valid stuck at 1 ...
           note: survivor 23 (all): rtl/jwg_clock_gate.sv:8: ...u_clock_gate.test_enable stuck at 1 at pin SCE ...
           note: survivor 103 (control): rtl/jwg_regbus.sv:87: u_jwg.u_regbus.req_write stuck at 0 ...
           note: survivor 108 (control): rtl/jwg_bist_collar.sv:93: '~bist_cmd_write' stuck at 0 ...
           note: survivor 110 (control): rtl/jwg_bist_collar.sv:82: u_jwg.u_code_mem.u_code_ram.u_collar.write_q stuck at 1
   SIGNOFF PASS jwg4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Mutants
-------

A release counts the main testbench alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw over all modules (bar 85%)
     - Control draw (bar 70%)
     - Survivors of the main testbench
   * - ``jwg``
     - 27 of 30 (90%), as in release 1.2
     - 20 of 20
     - 12, 22 (caught by the internal testbench's ``clock_gates`` run), 23
   * - ``jwg4``
     - 26 of 30 (86.7%); 25 in release 1.2
     - 17 of 20 (85%)
     - 6 and 23 (both caught by ``clock_gates``), 9, 12

Mutant 24 of ``jwg4``, the first stage of the APB reset synchronizer stuck at 1, is now caught by
``+test=reset_apb``. Its repeat file from this run, ``mutants/runs/24.log.cmd`` of the derivative, run again after
the release run, ends with BENCH FAIL (48 errors, no output mismatch). Its first lines with the core running and
with ``rst_n`` low:

.. code-block:: text

   ERROR test=reset_apb cycle=11684: APB reset release, core running, read 200c with setup phase at edge p-1, edge p at 3.27 ns after clk: completed at edge p+7, expected p+8 or p+9
   ERROR test=reset_apb cycle=14561: APB reset release, rst_n low, read 200c with setup phase at edge p-1, edge p at 6.40 ns after clk: completed at edge p+2, expected p+3
   APB reset release, core running: 24 transfers completed at edge t+5
   APB reset release, core running: 16 transfers completed at edge t+6
   APB reset release, rst_n low: 24 transfers completed at edge t+0
   APB reset release, rst_n low: 16 transfers completed at edge t+1
   BENCH FAIL test=reset_apb: 48 errors, 0 output mismatches

The 16 transfers per case at the specified edge are those whose setup phase is sampled at p+2 or p+3, which the
lost stage does not move. On the design, in this run's bench check, both levels print:

.. code-block:: text

   APB reset release, core running: 40 transfers completed at edge t+6
   APB reset release, rst_n low: 40 transfers completed at edge t+1
   BENCH PASS

Zero-delay simulation at the specified clock periods gives t+6 for all 40 transfers with the core running, at
every phase. The other half of the specified bound, t+7 when a synchronizer resolves late, and the bound of t+4
at any clk frequency are derived from the RTL in the specification, section Resets, and are not shown by a run.

The same check catches none of the block's survivors: 12, 22 and 23 of ``jwg`` survive as in release 1.2. The
run's check that edge p fell in at least six of the eight eighths of the clk period was seen to fail once, on a
run of ``+test=reset_apb`` of ``jwg`` with ``+period_ns=10.0``, where apb_pclk is exactly twice the clk period and
every edge p falls at the same phase ("edge p fell in 1 of 8 eighths of the clk period", for both sweeps). At that
clk period, outside the specified frequencies, 30 of the 40 transfers with the core running completed at t+7.

The pending row ``jwg4:mutants:all`` is out of ``signoff/pending``, which is empty. In ordinary runs of the
mutant check in the same clone after the release run (``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants -j 7``), where the internal testbench counts as well, ``jwg4`` catches 28 of 30
(survivors 9 and 12) and 19 of 20 (survivor 103), and ``jwg`` 28 of 30 (survivors 12 and 23) and 20 of 20; both
pass with no pending row.

Figures
-------

Both final DEFs equal release 1.2's, and the record check passed on both levels against the recorded rows. The
figures, read from this run's report and project checks, are those of run record release-1.2:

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
     - 0.221 / 0.181 / 0.153 ns
   * - Static IR drop at the power-virus vector, VDD; VSS (``make ir-map``)
     - 9.39 mV (0.783%); 8.89 mV (0.741%), limit 1.66%
     - 11.31 mV (0.942%); 10.63 mV (0.886%), limit 1.0%
   * - Power at the power-virus vector
     - 140.2 mW
     - 178.2 mW
   * - Cell area; utilization on the free area (west, middle, south-east)
     - 1,061,976 um2; 53.9% (56.9, 58.9, 47.4%)
     - 1,306,308 um2; 52.9% (52.9, 59.2, 47.1%)
   * - Timing views against the block, worst setup and hold (``make liberty-check``)
     - -0.071 ns, -0.062 ns
     - -0.039 ns, -0.033 ns

The project checks that ran on each level, all passing: clock-check, clock-slew (three corners, two modes),
scan-check, xcheck, ir-map, check-floorplan, check-routed, check-keepout, check-abstract, check-abstract-fault
(both faulty abstracts refused), buffer-classes, liberty-check, liberty-check-fault (the shifted view refused)
and macro-access.

Continuous integration, ``.ci/run`` in a clean clone of commit ``c201c83`` with an empty HOME: 12 passed, 0
failed, 477 s.
