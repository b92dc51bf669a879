The derivative's five release misses, read from the proofs
==========================================================

A release counts the main testbench alone, and for ``jwg4`` it catches 25 of the 30 mutants of the draw, one
under the bar (run ``jwg4-release-probe``). The five misses are 6, 9, 12, 23 and 24. This record reads what the
sign-off command wrote for each, finds where it leaves off which output differed, and decides for each whether
an input sequence that the interface specification allows, from a reset, shows it at a port.

What was read
-------------

* Run ``jwg4-release-probe`` (commit ``0959a48``, release bars): its ``mutants.csv`` rows, its report notes
  and its proof logs ``proofN.log`` with their command lines. The command deletes each proof's netlist after the
  proof, so these could not be read from that run.
* Run ``jwg4-mutant-proofs`` (commit ``b3a9404``, ``signoff run signoff/jwg4.toml --only mutants -v`` in a clean
  clone, 165 s): the same draw, since only the bench set differs and the proofs do not use the benches. While it
  ran, each proof netlist ``proofN.blif`` was kept by a hard link as it appeared, with the reference
  ``proof.aig`` that the command's miter reads. The two runs give the same verdicts except where the internal
  testbench, which this run counts, catches: 6 and 23 in the draw over all modules, 108 and 110 in control logic.
* On those netlists, ABC's bounded model check on a miter with one output per proof output (``read_blif
  proofN.blif; strash; miter -m proof.aig; scleanup; bmc3 -F 60 -T 1200``) and its counterexample
  (``write_cex -n -m``), which was then run through both netlists to name the outputs that differ. This is a
  reading of the command's own proof, not a check of the project's.

The proof netlist is the whole RTL of ``jwg4`` with every mutant behind a constant ``onN``; it starts from all
zeros; its inputs are ``free[K]`` and its outputs ``seen[K]``. Clock gates and macros are cut out: a gate's
output clock becomes a free input with a tick of its own, and the pins it is driven by become outputs. By the
order of the ports (the unread ``apb_penable``, ``apb_pprot`` and ``scan_in`` dropped), ``free[1]`` is
``rst_n``, ``free[37]`` ``apb_presetn``, ``free[54]`` ``apb_psel``, ``free[92]`` ``test_mode`` and
``free[93]`` ``scan_en``, and ``seen[65]`` and ``seen[66]`` are ``apb_pready`` and ``apb_pslverr``. Where a
name below rests on that order rather than on the netlist's structure, it says so.

The five traces
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 22 36 36

   * - Mutant
     - Command's output
     - Trace
     - Seen at a port?
   * - 6, ``u_jwg.u_bist.u_clock_gate.enable`` stuck at 1
     - release: survivor; ``proof6.log``: "Output 0 of miter ... was asserted in frame 0. Networks are not
       equivalent." No note says whether the set-aside analysis ran.
     - ``on6`` drives one node, ``seen[1506] = on6 | enable``: the GATE pin of the BIST's clock-gate cell,
       which the proof counts as an output. It differs in frame 0 from the all-zero start with every input
       at 0, and no other output differs in that frame.
     - No. With the gate kept, the BIST clock runs while ``clock_enable & mem_allow`` is low: in IDLE the
       registers hold, and ``mem_allow`` is low beside a running BIST only in the cycle before a core reset
       clears it (macro enables are low in that cycle too) or with ``test_mode`` high, which the interface
       specification excludes in function (section Ports). Argued from ``rtl/jwg_bist.sv``, not proved.
   * - 9, ``u_jwg.u_regbus.local_error`` never reset
     - survivor; ``proof9.log`` empty: the proof reached its 20 s processor limit with no answer
     - bmc finds outputs ``seen[156]``, ``seen[246]``, ``seen[247]``, ``seen[981]``, ``seen[1018]``,
       ``seen[1020]`` (pins of cut-out instances, no port) differing in frame 13. The trace toggles
       ``free[92]`` (``test_mode``) in frames 2 to 12, so the core reset follows ``rst_n`` without its
       synchronizer.
     - No. In function the core reset changes at clk edges: the unreset flop then only samples
       ``bus_req_valid``, which the reset clears, and its one extra cycle of an old value reaches
       ``bus_rsp_valid``, whose register is held in reset (``rtl/jwg_regbus.sv``). Argued, not proved.
   * - 12, ``noise_sample_valid`` of source 0 stuck at 1 in the modulator
     - survivor; ``proof12.log``: "No output failed in 7 frames ... limit on the number of timeframes (8)"
     - bmc finds no output differing in the first 15 frames (frame 14 passed at 740 s of its 1,200 s).
     - No. The noise filter's output register is cleared whenever its ``sum_valid`` is low and
       ``noise_sample_valid`` is the next stage of that same valid, on the same clock and reset, so the
       sample is zero whenever the valid is (``rtl/jwg_noise_fir.sv``, ``rtl/jwg_noise.sv``). This one-step
       induction makes the mutant equal in every state reached from a reset; a proof from zeros without
       induction does not find it.
   * - 23, ``u_jwg.gen_source[0].u_source.u_clock_gate.test_enable`` stuck at 1
     - release: survivor; ``proof23.log`` as for 6; the row names "pin SCE of
       u_jwg.gen_source[1].u_source.u_clock_gate.u_cell"
     - ``on23`` drives one node, ``seen[1507] = on23 | free[93]``: the SCE pin of the clock-gate cell, whose
       other input, ``free[93]``, feeds nothing else, as ``scan_en`` does in the RTL. It differs in frame 0
       from the all-zero start, and no other output does.
     - No. The change shows only as a clock gate's test pin high while ``[[inserted]]`` holds ``scan_en`` at 0:
       a scan-mode change, which the command's own rule sets aside ("Each changes only a RAM's idle pins,
       unused reads or order of words, or scan mode", its note on mutant 98).
   * - 24, ``u_jwg.u_apb_bridge.u_apb_reset_sync.stage1`` stuck at 1
     - survivor; ``proof24.log`` empty: 20 s limit, no answer
     - bmc: ``seen[65]`` and ``seen[66]`` (``apb_pready`` and ``apb_pslverr`` by port order) high in the mutant in
       frame 1. Frame 0 has ``apb_presetn``, ``apb_psel`` and ``test_mode`` high with an apb_pclk tick.
     - Only as a length: after an APB reset the bridge leaves its reset one apb_pclk edge early, so the first
       transfer completes one cycle sooner. The interface specification (section APB) specifies the order and
       outcome of transfers, never their length, which depends on the clock phases; both lengths meet it, and
       no user can rely on the longer one. The trace's own frame 0 has ``test_mode`` high.

Verdict and where the miss stands
---------------------------------

No sequence that the interface specification allows in function shows any of the five at a port as a
behaviour it specifies: 6, 9 and 12 change no port (argued above, not proved), 23 is a scan-mode change, and 24
changes only a transfer's length, which the specification leaves open on purpose. The main testbench is
unchanged and still catches 25 of 30, so the release verdict of ``jwg4`` stands as the release run gives it,
with the mutant bar failed.

Two of the traces show the command at fault. Mutant 23 falls in a class that the command sets aside by its own
rule (a clock gate's test pin rising while ``[[inserted]]`` holds ``scan_en`` at 0), and it was not set aside;
the report says nothing of whether the set-aside analysis ran for the draw over all modules, while for the
control draw it names mutant 98 as set aside. Mutant 6 fails on the cut-out clock-gate cell's own enable pin, so
a power-saving enable at a gate cell cannot be proved equal, though the command's help says such an enable is
covered. Both are caught by the internal testbench's ``clock_gates`` run, which stands in for them.

The row for this stands in ``signoff/pending`` as ``jwg4:mutants:all``, starting with ``tool:``. In the
ordinary run the internal testbench counts and nothing fails under the row; signoff 1.6d keeps a ``tool:`` row
of that kind and passes the check with the note "nothing fails under the pending row jwg4:mutants:all in signoff
1.6d: remove the row if its fault is mended" (a run of ``--only mutants`` with the row in place, commit
``b3a9404`` and this row). At a release nothing may be open, so the row does not lift the verdict; it records
the cause.

Later: mutant 24 at the ports
-----------------------------

Mutant 24's trace is a fault class, a reset synchronizer that has lost a stage, which the main testbench missed
because the interface specification gave no edge for the end of the APB reset. The specification now gives it
(section Resets, subsection APB reset), and ``+test=reset_apb`` checks each transfer after 80 APB resets on its
completing edge. In run ``release-1.3`` (commit ``2752acf``) that run catches mutant 24; the mutant's repeat
file reports the first transfer after the release completing at edge p+7 where p+8 or p+9 is specified (core
running) and at p+2 where p+3 is (``rst_n`` low). The main testbench then catches
26 of 30 (86.7%), and nothing fails under the row ``jwg4:mutants:all`` in any run, so the row is out of
``signoff/pending``. Mutants 6 and 23 remain survivors of the command's proofs that only the internal testbench
catches, and 9 and 12 survivors of both; the traces above stand for them (run record release-1.3).
