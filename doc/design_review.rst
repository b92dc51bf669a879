=============
Design review
=============

The plan went through two reviews before design work, and every finding below was taken into the plan.
A name such as ``+test=epoch`` is a run of the testbench. The last column names the test or run for
each finding and makes no claim that it has passed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1.1
     - The stage table had seven registers from pin to pin, so a satellite sample on the pins in
       cycle k reached the DAC in cycle k+7, against at most 6.
     - serious
     - Six registers. The satellite and every source are reduced in one carry-save stage with one
       carry-propagate add, and latency is counted from input cycle to output cycle.
     - ``+test=workload``, which measures the latency and reports it against the sign-off goal of 6.
   * - 1.2
     - A stopped source's last sample stayed in the sum. The gain register kept its value (32766
       at full gain) and the DAC saturated. A BIST start and a stopped noise unit did the same.
     - serious
     - A valid flag travels with the samples and the summer adds zero without it. The clock stays
       on while the source drains, and a stopped noise unit gives zero.
     - ``+test=stop``. Sources are stopped in mid-traffic and BIST started, and the output must
       equal the satellite alone after the drain.
   * - 1.3
     - An armed source never saw the epoch, because its clock gate was enabled only while it ran
       or had an access pending. It stayed armed or started one sample late.
     - serious
     - The gate is enabled while the unit is armed, running or draining, or has an access pending.
     - ``+test=epoch``, on the start cycle and on two identically configured sources, and
       ``+test=clock_gates`` of the internal testbench.
   * - 1.4
     - A core reset during an APB read returned zero with OKAY. The acknowledge reached the APB
       side one edge before the reset flag, and the reset had cleared the read data.
     - serious
     - Every transfer completes with PSLVERR and zero while the bridge sees the core reset. The
       core's response registers have no reset, so a transfer acknowledged first keeps its data.
       The view of the reset was made synchronous by 2.3.
     - ``+test=reset_sweep``, with a core reset in each of 40 cycles of a read and of a write.
   * - 1.5
     - At five sources the code reader was too slow. An APB access took a source's slot, so a
       source waited 2 x 5 + 2 = 12 cycles against an 11-cycle chip at 10.23 Mcps.
     - serious
     - Each source holds the word in use and the next, which gives 32 chips of slack. An APB access
       pauses the rotation for one cycle and takes no slot.
     - ``+test=codemem``, with memory codes at the top chip rate on every source and back-to-back
       code memory reads.
   * - 1.6
     - The first code word was not loaded at the epoch, and the rotation's phase differed between
       chips. With a start phase of 31 the word for chip 31 was never read.
     - serious
     - An armed source loads both words before the epoch and sets CODE_READY. Software arms at
       least 64 cycles ahead.
     - ``+test=epoch``, with memory codes started from chips 0, 31 and 4095.
   * - 1.7
     - Writes to a running source crossed the asynchronous bridge and landed in a different cycle
       in each chip (3.06 degrees of phase for a 1 MHz step). Table accesses that postponed a step
       did the same.
     - serious
     - Configuration writes to an armed or running unit are refused. Sine accesses are refused while
       the source runs, and a waypoint read takes a free cycle or is refused after 16 cycles. A code
       memory access pauses the reader for one cycle. Extended by 2.1.
     - ``+test=access`` for the refusals, and ``+test=codemem``, whose two passes differ only in
       APB timing and must give the same DAC stream.
   * - 1.8
     - The noise streams did not restart at the epoch, so each antenna element saw a different part
       of the sequence.
     - serious
     - The noise unit is armed like a source, and the epoch reloads its seeds and clears its filters.
     - ``+test=epoch``, with the noise repeated exactly by a second epoch on the same seeds.
   * - 1.9
     - BIST accessed the macros in the cycle before or after a ``*_BIST_EN`` change, which the
       macros forbid. A table access during BIST was lost with OKAY or broke the March sequence.
     - serious
     - BIST starts only while no unit is armed or running. The collars hold ``*_MEN`` and
       ``*_BIST_MEN`` low around each change, and table accesses during BIST are refused.
     - The wrappers' assertions, ``+test=bist`` on the RTL and on the final netlist (run in
       signoff-1), and ``+test=access``.
   * - 1.10
     - The west column could not hold its logic. Its macros and halos leave about 400,000 um2, which
       holds 212,000 um2 of cells at 53%, and its registers alone were 3,256 scan flip-flops or
       207,000 um2.
     - serious
     - Regions are balanced from the first synthesis, each at 50 to 60%. The noise unit moved to the
       south-east and the pulse gates to the middle column. The BIST collars carry two background
       bits instead of data buses.
     - The floorplan check in CI, on the placed design's utilization per region. place-trial
       records 49.1%, 52.0% and 44.6% before the tree, and the signoff-2 placement at the frozen
       outline 52.3%, 54.1% and 47.0%.
   * - 1.11
     - An outline sized from the synthesized area misses 53%. Scan adds 14.5 um2 a flip-flop (about
       94,000 um2), and the tree and repair add 8 to 24%, giving 65 to 75% on the layout.
     - serious
     - At RTL freeze the outline was recomputed from the routed cell area, to 2,391 x 1,594 um.
       Room that the macro rows need beyond it would become halo, and none was needed.
     - The freeze computation in the Dazhou-JWG specification, section Outline, from route-trial's
       routed area with the port buffers that signoff-1 called for (50.5% at 2,430 x 1,620 um).
       signoff-2 routes 53.2% at the frozen outline.
   * - 1.12
     - With the macros clocked 0.5 ns early, skew over all sinks reached 0.62 to 1.1 ns against
       0.6 ns.
     - moderate
     - Macros are at most 0.25 ns early, skew and insertion are measured over every sink, and delay
       cells close the rest of the input hold.
     - The project's skew and insertion script on the routed design, run on route-trial and on
       the signoff-2 layout.
   * - 1.13
     - The guard after an APB reset read an acknowledge synchronizer that the same reset had
       cleared. A code read of 13 cycles outlasted the 9.4-cycle reset, and the next transfer took
       the stale acknowledge.
     - moderate
     - Core accesses end within 24 clk cycles, and ``apb_presetn`` lasts at least 16 apb_pclk
       cycles, which covers the access and both synchronizers.
     - ``+test=reset_apb``, with an APB reset at its minimum length in each cycle of the slowest
       access.
   * - 1.14
     - An APB reset just after a request cleared the held address and data while the core sampled
       them.
     - moderate
     - The held address, write data, strobes and write flag have no reset.
     - ``+test=reset_apb``, with an APB reset in each cycle of a table write.
   * - 1.15
     - The middle column (690 um) was narrower than a delay line and its halos (725.5 um), and a
       smaller measured area would have shrunk the outline below what the macro rows need.
     - moderate
     - Region widths are derived from the macro widths, and extra room is halo. The columns fit
       beside the keep-out in any outline at least 2,245 um wide, and the frozen outline is 2,391
       um wide.
     - The floorplan check in CI, on halos and macro spacing, and the freeze computation in the
       Dazhou-JWG specification, sections Outline and Macro rows, from route-trial and signoff-1.
   * - 1.16
     - The first satellite samples after a reset were dropped without a status bit, and the rise
       of ``dac_tvalid`` was stated against the wrong edge.
     - minor
     - The specification gives the first accepted sample and the first valid output cycle. 2.2 moved
       both by one cycle.
     - ``+test=reset_core``, on the first valid output cycle.
   * - 1.17
     - The plan claimed negative setup for every macro input, but the enables have 0.3 to 1.0 ns
       of positive setup at the slow corner.
     - minor
     - Text corrected. Several nanoseconds of setup slack remain.
     - None needed.
   * - 2.1
     - Table, scale and stop writes accepted during a run made the chips diverge. A dwell write
       landed before a prefetch in one chip and after it in another, a code write met a word refill,
       and a scale or stop write took effect in a different sample in each chip.
     - serious
     - From arming until the stop, writes to the source's sine and waypoint tables and to a memory
       code in use are refused with PSLVERR. Scale and stop writes are held until the next epoch.
     - ``+test=access``.
   * - 2.2
     - Asynchronous assertion of the core reset could clear address, enable or clock-gate controls
       inside the macros' setup and hold windows and corrupt table contents that must survive.
     - serious
     - Both edges of the core reset are synchronized to clk by three flip-flops, and the macro and
       clock-gate enables drop one cycle before the registers clear. The first accepted satellite
       sample moves from the third to the fourth edge at which ``rst_n`` is sampled high.
     - ``+test=reset_core`` (tables intact after a core reset in mid-traffic), and static timing on
       the reset's recovery and removal. place-trial timed recovery at placement only.
   * - 2.3
     - The core reset reached the APB logic unsynchronized at assertion, so ``apb_pready`` and
       ``apb_pslverr`` could change inside their setup window.
     - serious
     - Both edges are synchronized into apb_pclk by two flip-flops before the bridge uses them. The
       core-side response registers have no reset.
     - ``+test=reset_sweep`` (a core reset in each cycle of a transfer), and the sign-off crossing
       check.
   * - 2.4
     - The chirp's stop test was undefined for signed frequencies and failed at the band edge.
     - moderate
     - Start, stop, rate and frequency are signed. The test is made in the direction of the rate's
       sign on the exact sum, so a signed overflow of the 32-bit add counts as passing the stop.
     - The chirp cases of ``+test=access``, and the model's own checks.

Later findings
==============

Work after the review found the following faults. The last column names the run or record that
found each one.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 3.1
     - At three sources the placed cells (998,000 um2) filled 62.6% of the free rows in the first
       outline of 2,250 x 1,500 um, before any clock tree.
     - serious
     - The outline was widened at 1.5:1 to 2,430 x 1,620 um, where the same cells take 48.6%. At
       RTL freeze it was recomputed from the routed cell area, to 2,391 x 1,594 um.
     - place-trial, then the freeze computation in the Dazhou-JWG specification, section Outline,
       from route-trial and signoff-1
   * - 3.2
     - A waypoint entry with both last and loop set was held as a last entry, so the sequencer never
       returned to WAYPOINT_START, against the rule that loop takes precedence over last.
     - serious
     - Fixed in the waypoint sequencer, which now returns to WAYPOINT_START after such an entry.
     - ``+test=epoch`` (loop over last) and ``+test=reset_random +seed=7``
   * - 3.3
     - The assertions in the wrappers and the waypoint sequencer fired on the random state before
       the first core reset.
     - minor
     - The assertions are judged only after the core reset has acted.
     - Testbench runs, which start from a random state
   * - 3.4
     - The testbench indexed its captures of the source output one cycle off, so correct samples
       were reported one sample early. The design and the model agreed on y(t) at pin cycle
       e + t + 20.
     - moderate
     - Fixed in the testbench, which now records the first cycle of each capture. The design was
       not changed.
     - ``+test=epoch``, against the single-source reference
   * - 3.5
     - The checkerboard passes of BIST were not seen to run on the single-port macros: a BIST that ran
       the solid background through port A and the checkerboard through port B alone passed every run.
     - moderate
     - The internal testbench ``jwg_internal_tb`` bridges two bits of one word in the PDK's model
       of the code memory, which only a checkerboard finds, and expects BIST_FAIL for the code
       memory alone. It also checks at the macro's pins that no read of the solid background sees
       the bridge.
     - ``+test=bist_bridge`` of the internal testbench

Four-source derivative
======================

The derivative ``jwg4`` (the block at four sources, section Four-source derivative of the specification) was
reviewed once more against the requirements, the plan and the block's specification. The outline, channels,
region utilizations, south pin pitch, scan chain lengths, code memory loading at four sources, the summer's
headroom and the clock insertion estimate were recomputed and held. Two faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 4.1
     - The chip's share of the drop budget. The block's notes leave the chip's TopMetal2 1.06% of the 2% at 1.2
       times the virus current (140 mA a rail). The derivative draws about 175 mA through the same five taps, and a
       grid drawn as the block's would drop 1.1 to 1.3% at the virus current, 1.32 to 1.56% at 1.2 times. With the
       chip's straps then dropping 1.33%, the total reaches 2.65 to 2.89% against 2%.
     - serious
     - The specification's 1.66% stays the sign-off limit of each level. The derivative's grid is designed for at
       most 1.0% at the virus current, which leaves the chip 0.8% at 1.2 times. The half-pitch TopMetal1 set is
       extended over the strip beside the keep-out, and the VDD bar of the south bus is doubled on Metal5. The
       integration notes give each level's drop, tap currents and the chip's share.
     - Sign-off IR figure of ``jwg4`` at the virus window against 1.0% in run records jwg4-pass-1,
       jwg4-outline and jwg4-closure (VDD 0.943%, VSS 0.884%, with the VDD bar doubled on Metal5),
       ``make ir-map LEVEL=jwg4``
   * - 4.2
     - Nothing held ``jwg4`` at four sources. A wrapper that left ``NUM_SOURCES`` at 3 passed every check: the
       testbench took any count from 3 to 5 from the ID register, the size bound passed 50,684 cells, and the
       floorplan and macro access checks counted whatever macros there were. A correct ``jwg4`` failed, since the
       internal testbench stopped with "the internal checks need 3 sources".
     - serious
     - Bench defines per level (``JWG_TOP``, ``JWG_SOURCES``). A run fails when the ID register reports another
       count, and the model and the internal testbench take their count from the define. The floorplan script
       and check require 3N+1 macros, and the macro access monitor 3N+1 macros with 4N+1 ports. The interface
       specification lists the ID value, fail bit, first unmapped window and STATUS bits at four sources.
     - Both testbenches pass every run of both levels. A ``jwg4`` built at three sources failed all twelve runs
       (ID reads 4a570301, expected 4a570401), and the floorplan check failed a ten-macro layout under ``jwg4``
       (run record jwg4-floorplan).
   * - 4.3
     - The end of the APB reset was not specified to the edge. The interface specification gave the core reset
       to the cycle but the APB reset only as "while the APB side is in reset", and left a transfer's length
       open. A reset synchronizer that has lost a stage (mutant 24 of ``jwg4``, its first stage stuck at 1)
       releases the APB side one apb_pclk edge early, so the first transfer after the release completes one
       edge sooner, and no test could tell.
     - moderate
     - The interface specification, section Resets, subsection APB reset, gives the edge: with ``apb_presetn``
       first sampled high at edge p, the APB side is out of reset from edge p+2, and a transfer sampled at
       edge s is taken at t = max(s, p+2). It completes at t+1 with PSLVERR while the bridge sees a core
       reset, and at t+6 or t+7 with the core running. The specification, section Resets, derives the edges
       from the RTL. The design is unchanged.
     - ``+test=reset_apb``: 80 APB resets from eight phases against clk, with the core running and with
       ``rst_n`` low, and a transfer sampled at each edge from p-1 to p+3, checked on the completing edge.
       It fails on mutant 24 of ``jwg4`` (completion at p+7 and p+2) and passes on both levels (run record
       release-1.3).

The sign-off draw of mutants differs at four sources, because the instance names differ. Up to release 1.2 both
testbenches caught 27 of 30 and 19 of 20 in control logic, and the main testbench alone 25 of 30 (83.3%), under
the 85% that a release counts. The five that the main testbench missed were read from the sign-off command's own
proofs: its logs, and its proof netlists kept from a run of the mutant check, on which a bounded model check gave
each trace from the proof's all-zero start (run record jwg4-mutant-traces). Mutant 24 showed the gap of finding
4.3. With the APB reset's edges specified and checked, the main testbench catches it, and 26 of 30 (86.7%); both
testbenches catch 28 of 30. The other four stay as below.

.. list-table::
   :header-rows: 1
   :widths: 20 34 30 16

   * - Mutant
     - Trace in the proof
     - Why no port sees it in function
     - Covered by
   * - 6: enable of the BIST's clock gate stuck at 1
     - Frame 0, all inputs 0: only the GATE pin of the cut-out clock-gate cell differs, which the proof counts
       as an output.
     - The BIST clock runs while idle, where its registers hold, or while ``mem_allow`` is low, which beside a
       running BIST happens only in the cycle before a core reset or with ``test_mode`` high (argued).
     - ``+test=clock_gates`` of the internal testbench
   * - 9: ``local_error`` of the register bus never reset
     - The proof hit its processor limit. A bounded check finds pins of cut-out instances differing in frame 13,
       with ``test_mode`` toggled in frames 2 to 12.
     - In function the core reset changes at clk edges; the flag then samples the cleared request, and its one
       extra cycle reaches a response register held in reset (argued).
     - none at the ports; survivor
   * - 12: ``noise_sample_valid`` of source 0 stuck at 1 in the modulator
     - Undecided after 8 frames; a bounded check finds no output differing in 15 frames.
     - The noise sample is zero whenever its valid is low, since both registers load from the same valid on the
       same clock and reset: a one-step induction.
     - none at the ports; survivor
   * - 23: test pin of source 0's clock gate stuck at 1
     - Frame 0, all inputs 0: only the SCE pin of the clock-gate cell differs, against ``scan_en`` held at 0.
     - A scan-mode change, which the command's own rule sets aside; it did not.
     - ``+test=clock_gates`` of the internal testbench
   * - 24: first stage of the APB reset synchronizer stuck at 1
     - Proof at its processor limit. A bounded check gives ``apb_pready`` and ``apb_pslverr`` high one frame
       early, with ``test_mode`` high in frame 0.
     - Seen at the ports since finding 4.3: the first transfer after an APB reset completes one apb_pclk edge
       before the edge that the interface specification now gives.
     - ``+test=reset_apb``; caught

The control draw's survivor, the lost load condition of ``req_write`` in the register bus, holds the request's
value in the one cycle after the request in which every unit reads it, so no port sees it (argued, not proved).

The clock tree of the derivative met the 0.25 ns clock-network slew limit only through the ECO stage's repair
of clock nets, since the tree builder's estimate of its nets between tree cells read low (0.225 ns where the
extraction gave 0.276 ns). The cause is the wire values it prices those nets with: the Metal4 and Metal5 layer
values, Metal5 at 0.086 pF/mm against 0.144 pF/mm extracted at the slow corner, and ``set_wire_rc -clock`` not
at all. The derivative's tree stage now takes those layers' values from the routed extraction per micron of the
estimate's length, the tree as built reaches 0.221 ns, and the repair is out of the derivative's flow (run
records jwg4-clock-rc and release-1.2, ``make clock-slew LEVEL=jwg4``; ``doc/plan.rst``, section Four-source
derivative).

Mutants with no effect at the ports
===================================

Four mutants of the sign-off draw change nothing at the ports that the main testbench compared
against the model. The bist run now also checks that BIST lasts at least its 20,480 commands, which
catches the first of them. The internal testbench, which looks inside the design, catches the first
two. At a release run the sign-off command counts the main testbench alone, which catches 27 of the 30
mutants of the draw (90%) against a bar of 85%; with the internal testbench 28 of 30 are caught.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Mutant
     - Change inside the block
     - Caught by
   * - Checkerboard toggle of the BIST sequencer inverted
     - The checkerboard flag is set at the end of the solid pass through port A, so the next pass
       runs the checkerboard through port B and BIST ends there, after about 10,400 cycles. The
       single-port macros never see a checkerboard, and a fault-free BIST still passes.
     - ``+test=bist``, whose BIST ends 10,000 cycles short of its commands, and
       ``+test=bist_bridge``, in which the bridged code memory word then passes BIST
   * - Test enable of the clock gate of source 2 held at 1
     - The gated clock runs while the source is idle. Registers load the same values as before at
       the first step after arming, and pipeline contents reach the summer only behind the valid
       flag, so no port differs.
     - ``+test=clock_gates``, in which the gated clock of source 2 runs after the reset with no
       unit configured

The other two survive every run of both testbenches. Each was traced through the RTL by hand, not
proved, and neither can change a port under the specified inputs.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Mutant
     - Change inside the block
     - Why no port differs
   * - u_regbus.noise_req_valid without reset
     - The flag keeps, for one cycle, the value that it loaded at the edge at which the core reset
       took hold.
     - It loads bus_req_valid & noise_select at every edge, and bus_req_valid is cleared by the same
       reset, so it is 0 from the second cycle of the reset on. In the one cycle in which it may
       differ, every register that reads it is held in reset by the same core_rst_n. With
       test_mode at 0 the core reset changes only at clk edges and lasts at least 16 cycles.
   * - u_apb_bridge.u_request_sync.stage1 without reset
     - The first stage follows the APB request during a core reset, so a request still high at the
       release would reach the core one cycle earlier.
     - The APB side drops the request within three apb_pclk periods (60 ns) of rst_n falling and
       raises a new one no sooner than two periods after rst_n rises, while the core reset lasts at
       least 136 ns and ends within 25.5 ns of rst_n rising. The request is therefore low at every
       release. Only an apb_pclk below about 20 MHz, or stopped across the reset, could show it.

The draw of the levels ``jwg`` and ``jwg_eco2`` can leave one more survivor, mutant 6: bit 13 of the sum
``(high_q <<< 8) + low_q`` in the gain unit of source 2 inverted. No input can show it. The unit's output
``out_q`` is bits 31 to 16 of that sum plus 32,768, and since bits 0 to 14 of the constant are zero, the carry
into bit 16 depends on bits 15 and up of the sum alone; inverting bit 13 changes no other bit. The mutant is
therefore equivalent to the design, and no test can catch it. This was argued from the RTL, not proved. The
sign-off command counts it as a survivor, not as proved equivalent, when its own proof gives no answer within its
limit of 20 processor seconds. Its proof log was then empty, in run records eco2-record (``jwg_eco2``) and
clean-61b6552 (``jwg``); in the latter the main testbench caught 26 of 30 at ``jwg`` (86.7%, bar 85%), where
release 1.3's run of the same level caught 27 of 30 with one mutant proved equivalent.

Functional ECO 1
================

The plan of functional ECO 1 (section Functional ECO 1 of the specification) was reviewed with the
requirements, the whole plan, the released RTL, flow and specification, and the sign-off command's rules
for frozen designs, equivalence and the lock. Five faults were shown, and each was taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E1
     - A new register's reset and scan enable pins, joined to the leaf that drives its neighbours,
       give that leaf nine loads against the fanout limit of 8, and the repair cannot mend tree nets
       that are dont_touch. The clock tree's clusters of eight do the same.
     - serious
     - Each pin goes to the nearest leaf of its tree with fewer than eight loads within 60 um, or
       else to one leaf buffer a tree beside the new registers. The trees' parents were found full as
       well, so the buffer is driven from a parent with room where one is near, and otherwise from
       the nearest leaf, which hands over one load and keeps eight. The clock buffer so added is
       named in ``except``.
     - Electrical and clocks checks of the ECO levels' sign-off, ``make clock-check`` and
       ``make clock-slew`` on the ECO layouts (run release-1.4).
   * - E2
     - Filler and decap cells named in ``except`` match no change, because the frozen check compares
       only cells with signal pins, so the check fails on an unmatched name.
     - moderate
     - ``except`` names only what the check printed as changed: the two new registers, and at
       ``jwg_eco1`` the clock leaf buffer. cells_removed is bounded at 0.
     - Frozen check of the ECO levels, whose item ``listed`` fails on an unmatched name (run
       release-1.4).
   * - E3
     - An incremental route on the routed database also moves neighbouring nets and clock trunks,
       which nets_rerouted counts, so a bound from the patch's changed nets fails.
     - moderate
     - The changed nets are routed in a scratch session from the patched DEF with every other net
       held as special wiring, and their wiring is spliced into the patched DEF.
     - nets_rerouted of the ECO levels' sign-off: 67 at both levels, the nets that the ECO script
       lists, against a bound of 67 (run release-1.4).
   * - E4
     - Stitching each new register into the nearest chain can make one chain two flip-flops longer
       than another (521 against 519), which the floorplan and scan check fails.
     - moderate
     - Each new register goes into a different one of the shortest chains, at the place of least
       detour.
     - ``make check-routed`` and ``make scan-check`` on the ECO netlists (run release-1.4).
   * - E5
     - A released part reads SAT_CLIP as 0 exactly as an ECO part that never clipped, and both
       report the same ID, so software cannot tell whether the sum clipped.
     - moderate
     - The ID's revision byte goes from 0x01 to 0x02 at the ECO levels (0x4A57_0302, 0x4A57_0402).
     - Every run of the patched main testbench checks the ID of its level.
