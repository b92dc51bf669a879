Runs
====

One row per run that decided something. Slack is at the slow corner in the functional mode, in ns. Area is
standard-cell area in um2 without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Record
   * - synth-trial
     - bcd4274
     - synthesis (3, 4, 5 sources)
     - +0.25 (estimate, 3 sources)
     - n/a
     - n/a
     - n/a
     - n/a
     - 835,422 (3 sources)
     - synth-trial.rst
   * - place-trial
     - e485015
     - placement (2,430 x 1,620 um)
     - +0.913
     - 0
     - not timed
     - n/a
     - n/a
     - 997,931
     - place-trial.rst
   * - route-trial
     - c88d3fb
     - detailed route, GDS
     - +0.956
     - 0
     - +0.045 (nominal RC)
     - 0 hard
     - 0 router markers
     - 1,038,013
     - route-trial.rst
   * - signoff-1
     - c88d3fb
     - whole sign-off run (2,430 x 1,620 um)
     - +0.870
     - 0
     - +0.047
     - 0
     - 0 (DRC and LVS clean)
     - 1,037,942
     - signoff-1.rst
   * - signoff-2
     - 7000a41
     - whole sign-off run at freeze (2,391 x 1,594 um), SIGNOFF PASS
     - +0.810
     - 0
     - +0.076
     - 0
     - 0 (DRC and LVS clean)
     - 1,049,835
     - signoff-2.rst
   * - region-fence
     - fb0a1fe (trial, dropped)
     - placement with the pulse gates fenced south-east
     - -0.255
     - -0.488
     - not timed
     - n/a
     - n/a
     - 998,372
     - region-fence.rst
   * - closure-1
     - 8fe66c3
     - whole sign-off run with the power-virus window, buffer trees, decap cells and design rules,
       SIGNOFF PASS and every project check
     - +0.621
     - 0
     - +0.027
     - 0
     - 0 (DRC and LVS clean)
     - 1,059,787
     - closure-1.rst
   * - release-1.0
     - a7eb329
     - clean checkout, ``make signoff`` with ``--release``, SIGNOFF PASS and every project check
     - +0.621
     - 0
     - +0.027
     - 0
     - 0 (DRC and LVS clean)
     - 1,059,787
     - release-1.0.rst
   * - hold-margin-0.1
     - 7defc36
     - whole sign-off run with hold repaired on sign-off's extraction at a margin of 0.1 ns, SIGNOFF PASS,
       routed utilization check failed at 54.4%
     - +0.619
     - 0
     - +0.128
     - 0
     - 0 (DRC and LVS clean)
     - 1,071,804
     - hold-margin-0.1.rst
   * - closure-2
     - 55e295f
     - whole sign-off run with the hold margin at 0.05 ns, six checked timing views, the abstract's outline and
       the kit's macro models, SIGNOFF PASS and every project check
     - +0.621
     - 0
     - +0.100
     - 0
     - 0 (DRC and LVS clean)
     - 1,061,976
     - closure-2.rst
   * - release-1.1
     - d51ce6f
     - clean checkout, ``make signoff`` with ``--release``, SIGNOFF PASS and every project check
     - +0.621
     - 0
     - +0.100
     - 0
     - 0 (DRC and LVS clean)
     - 1,061,976
     - release-1.1.rst
   * - jwg4-synth
     - 7192b74
     - synthesis of ``jwg4`` (four sources)
     - +0.29 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,025,172
     - jwg4-synth.rst
   * - jwg4-floorplan
     - 7192b74
     - floorplan of ``jwg4`` at 2,687 x 1,791 um; floorplan check on a ten-macro layout, failed as it should
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - jwg4-floorplan.rst
   * - jwg4-place-1
     - 7192b74
     - placement of ``jwg4`` with the block's settings
     - -0.569
     - -35.70
     - not timed
     - n/a
     - n/a
     - 1,250,236
     - jwg4-place.rst
   * - jwg4-place-3
     - 7192b74
     - placement with setup repair and the capture registers at the macro pins
     - +1.000
     - 0
     - not timed
     - n/a
     - n/a
     - 1,252,604
     - jwg4-place.rst
   * - jwg4-pass-1
     - e75482d
     - whole sign-off run of ``jwg4`` at 2,687 x 1,791 um, SIGNOFF FAIL on the missing run record only
     - +0.896
     - 0
     - +0.100
     - 0 hard
     - 0 (DRC and LVS clean)
     - 1,308,872
     - jwg4-pass-1.rst
   * - jwg4-outline
     - c41adc2
     - whole sign-off run of ``jwg4`` at 2,691 x 1,794 um, SIGNOFF PASS and every project check, VDD drop 1.008%
     - +0.919
     - 0
     - +0.104
     - 0 hard
     - 0 (DRC and LVS clean)
     - 1,308,670
     - jwg4-outline.rst
   * - jwg-rebuild
     - b5cfe31
     - the block rebuilt by the flow shared with ``jwg4``, whole sign-off run with the record check, SIGNOFF PASS and
       every project check, layout equal to release 1.1
     - +0.621
     - 0
     - +0.100
     - 0
     - 0 (DRC and LVS clean)
     - 1,061,976
     - jwg-rebuild.rst
   * - jwg4-grid
     - b6deee3
     - whole sign-off run of ``jwg4`` with a 48 um south inset: SIGNOFF FAIL (port buffer of ``rst_n``), clock slew
       0.307 ns over its limit; dropped, VDD drop 0.904%
     - +0.856
     - 0
     - +0.094
     - 0 hard
     - 0 (DRC and LVS clean)
     - 1,303,851
     - jwg4-grid.rst
   * - signoff-both
     - 7703a4b
     - clean checkout, ``make signoff`` of both levels: SIGNOFF PASS for ``jwg`` and ``jwg4``, every project check
       but ``jwg4``'s IR map against 1.0%
     - +0.621 (jwg), +0.919 (jwg4)
     - 0
     - +0.100 (jwg), +0.104 (jwg4)
     - 0
     - 0 (DRC and LVS clean)
     - 1,061,976 (jwg), 1,308,670 (jwg4)
     - signoff-both.rst
   * - jwg4-closure
     - e267a91
     - clean clone, ``jwg4`` with the VDD bar doubled on Metal5 and the ECO stage's clock-net repair: SIGNOFF PASS
       with the record written and every project check, VDD 0.943% against 1.0%; ``jwg`` rebuilt on the same clone
     - +0.902
     - 0
     - +0.100
     - 0 hard
     - 0 (DRC and LVS clean)
     - 1,305,963
     - jwg4-closure.rst
   * - signoff-both-2
     - 3e1a4e6
     - clean checkout, ``make signoff`` of both levels with the record check: SIGNOFF PASS for ``jwg`` and ``jwg4``,
       every project check, layouts equal to release 1.1 and ``jwg4-closure``
     - +0.621 (jwg), +0.902 (jwg4)
     - 0
     - +0.100 (jwg), +0.100 (jwg4)
     - 0
     - 0 (DRC and LVS clean)
     - 1,061,976 (jwg), 1,305,963 (jwg4)
     - signoff-both-2.rst
   * - mutants-patience-12
     - 682e41d
     - mutants of ``jwg4`` with the sign-off configuration's patience at 12 instead of 3: the same three survivors,
       since the proofs keep the same processor limit; dropped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants-patience-12.rst
   * - jwg4-port-buffer
     - 0959a48
     - placements of ``jwg4`` at a 48 um south inset: the hold on the port nets keeps the buffers on ``rst_n``, which
       global placement had put there in place of a port buffer; the flow now adds one port buffer there, and
       changes neither committed layout
     - +0.977
     - 0
     - not timed
     - n/a
     - n/a
     - n/a
     - jwg4-port-buffer.rst
   * - jwg4-release-probe
     - 0959a48
     - clean clone, release run of ``jwg4``: SIGNOFF FAIL on the mutant bar alone (25 of 30 by the main testbench),
       every other check and every project check passed
     - +0.902
     - 0
     - +0.100
     - 0 hard
     - 0 (DRC without the extra rules; LVS clean)
     - 1,305,963
     - jwg4-release-probe.rst
   * - signoff-both-3
     - 40f0b7b
     - clean checkout, ``make signoff`` of both levels after the port buffer step: SIGNOFF PASS for ``jwg`` and
       ``jwg4`` with the record check, every project check, layouts equal to release 1.1 and ``jwg4-closure``
     - +0.621 (jwg), +0.902 (jwg4)
     - 0
     - +0.100 (jwg), +0.100 (jwg4)
     - 0
     - 0 (DRC and LVS clean)
     - 1,061,976 (jwg), 1,305,963 (jwg4)
     - signoff-both-3.rst
   * - jwg4-mutant-proofs
     - b3a9404
     - mutant check of ``jwg4`` with its proof netlists kept, and bounded model checks on them: traces of the five
       release misses; 6 and 23 differ only on clock-gate pins in frame 0, 9 and 24 only with ``test_mode`` high or
       as a transfer length, 12 in no output within 15 frames
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - jwg4-mutant-traces.rst
   * - jwg4-clock-rc
     - b3a9404
     - clock wire values of the derivative's tree stage from the routed extraction: three trials from the same
       placement; the tree as built reaches 0.221 ns at the slow corner without clock-net repair (trial C, kept)
     - +0.893
     - 0
     - +0.102
     - not read; 0 router violations
     - not run (slack, electrical, clocks, IR, power and constraints checks passed)
     - 1,306,308
     - jwg4-clock-rc.rst
   * - release-1.2
     - f48bb39
     - clean checkout, ``make signoff SIGNOFF_ARGS=--release`` of both levels: SIGNOFF PASS for ``jwg`` (layout
       equal to release 1.1), SIGNOFF FAIL for ``jwg4`` on the mutant bar alone; every project check passed
     - +0.621 (jwg), +0.893 (jwg4)
     - 0
     - +0.100 (jwg), +0.102 (jwg4)
     - not read; 0 router violations
     - 0 (DRC and LVS clean)
     - 1,061,976 (jwg), 1,306,308 (jwg4)
     - release-1.2.rst
   * - release-1.3
     - 2752acf
     - clean checkout, ``make signoff SIGNOFF_ARGS=--release`` of both levels after the APB reset's edges were
       specified and checked: SIGNOFF PASS for ``jwg`` and ``jwg4``, both layouts equal to release 1.2; every
       project check passed
     - +0.621 (jwg), +0.893 (jwg4)
     - 0
     - +0.100 (jwg), +0.102 (jwg4)
     - not read; 0 router violations
     - 0 (DRC and LVS clean)
     - 1,061,976 (jwg), 1,306,308 (jwg4)
     - release-1.3.rst
   * - eco1-trial
     - 9879d1e
     - ECO 1 on ``jwg``'s final database, routed and spliced, then the sign-off command's layout checks: pins
       shut in by held wires, then a cell and a net of one name failed the netlist checks; DRC, LVS, routing,
       slack, clocks and electrical passed
     - +0.618 (jwg_eco1)
     - 0
     - +0.077 (jwg_eco1)
     - not read; 0 router violations on the 67 changed nets
     - 0 (DRC and LVS clean)
     - 1,062,389 (jwg_eco1)
     - eco1-trial.rst
   * - eco1-record
     - c081eef (jwg_eco1), 975de1a (jwg4_eco1)
     - whole sign-off run with ``--record`` of each ECO level, and every project check: SIGNOFF PASS for
       ``jwg_eco1`` and ``jwg4_eco1`` (30 checks each), 28 cells added, 67 nets rerouted, none moved or removed
     - +0.618 (jwg_eco1), +0.893 (jwg4_eco1)
     - 0
     - +0.089 (jwg_eco1), +0.098 (jwg4_eco1)
     - not read; 0 router violations on the changed nets
     - 0 (DRC and LVS clean)
     - 1,062,389 (jwg_eco1), 1,306,722 (jwg4_eco1)
     - eco1-record.rst
   * - eco1-bench
     - b2ee86c
     - patched testbench of ECO 1 on the patched RTL of both ECO levels, and on eight deliberately wrong RTL
       patches: six fail the main testbench, a set one edge late fails only the internal one, and a set that
       ignores the summer's valid flag cannot differ
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco1-bench.rst
   * - release-1.4
     - 142d93a
     - clean checkout, ``make signoff SIGNOFF_ARGS=--release`` of the four levels: SIGNOFF PASS for ``jwg`` and
       ``jwg4`` (layouts equal to release 1.3) and for ``jwg_eco1`` and ``jwg4_eco1`` (layouts equal to
       eco1-record); every project check passed
     - +0.621 (jwg), +0.893 (jwg4), +0.618 (jwg_eco1), +0.893 (jwg4_eco1)
     - 0
     - +0.100 (jwg), +0.102 (jwg4), +0.089 (jwg_eco1), +0.098 (jwg4_eco1)
     - not read; 0 router violations
     - 0 (DRC and LVS clean)
     - 1,061,976 (jwg), 1,306,308 (jwg4), 1,062,389 (jwg_eco1), 1,306,722 (jwg4_eco1)
     - release-1.4.rst
   * - equiv-final
     - 60d4f92
     - final netlist of each level proved equal to its RTL (the patched copy at the ECO levels), and a final
       netlist with one gain-unit multiplier gate complemented rejected at each level; layouts equal to
       release 1.4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - equiv-final.rst
   * - release-1.5
     - 60d4f92
     - clean checkout, ``make signoff SIGNOFF_ARGS=--release`` of the four levels with the final-netlist
       equivalence and its fault test among the project checks: SIGNOFF PASS at every level, the four layouts
       equal to release 1.4; every project check passed
     - +0.621 (jwg), +0.893 (jwg4), +0.618 (jwg_eco1), +0.893 (jwg4_eco1)
     - 0
     - +0.100 (jwg), +0.102 (jwg4), +0.089 (jwg_eco1), +0.098 (jwg4_eco1)
     - not read; 0 router violations
     - 0 (DRC and LVS clean)
     - 1,061,976 (jwg), 1,306,308 (jwg4), 1,062,389 (jwg_eco1), 1,306,722 (jwg4_eco1)
     - release-1.5.rst
   * - eco2-bench
     - 6f48c8c
     - main-testbench run ``arm_at_epoch`` of ECO 2 on the ECO 1 RTL and on the ECO 2 RTL: it fails at both
       levels without the RTL change (``queue_underflow``; sample 1 00657fff where 00060800 is due) and passes
       with it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco2-bench.rst
   * - eco2-record
     - b55567e (jwg_eco2), addf609 (jwg4_eco2)
     - whole sign-off run with ``--record`` of each ECO 2 level, and every project check: SIGNOFF PASS for
       ``jwg_eco2`` and ``jwg4_eco2`` (30 checks each); 6 and 8 cells added, 3 and 4 removed, none moved, 15 and
       20 nets rerouted
     - +0.618 (jwg_eco2), +0.887 (jwg4_eco2)
     - 0
     - +0.089 (jwg_eco2), +0.098 (jwg4_eco2)
     - not read; 0 router violations
     - 0 (DRC and LVS clean)
     - 1,062,406 (jwg_eco2), 1,306,744 (jwg4_eco2)
     - eco2-record.rst
   * - eco2-clean
     - a8751d1
     - clean checkout, ``make signoff-level LEVEL=jwg_eco2 SIGNOFF_ARGS=--release``: SIGNOFF PASS with the record
       check (31 checks) and every project check; the ``jwg4_eco2`` run stopped before its sign-off for time
     - +0.618 (jwg_eco2)
     - 0
     - +0.089 (jwg_eco2)
     - not read; 0 router violations
     - 0 (DRC and LVS clean)
     - 1,062,406 (jwg_eco2)
     - eco2-clean.rst
   * - eco2-setup-trace
     - f77e752
     - sign-off timing of ``jwg4_eco1`` alone, compared with ``jwg4_eco2``: the 7 ps of setup lost at ``jwg4_eco2``
       is the rerouted arm-event net ``net9003`` coupling to source 2's clock trunk
     - +0.893 (jwg4_eco1)
     - 0
     - not compared
     - n/a
     - n/a
     - n/a
     - eco2-setup-trace.rst
   * - jwg4-eco2-clean, attempt 1
     - 17248a7
     - clean checkout, ``make signoff-level LEVEL=jwg4_eco2 SIGNOFF_ARGS=--release``: SIGNOFF FAIL on the ``rtl``
       check alone, after a second reading of the RTL under load; every project check passed
     - +0.887
     - 0
     - +0.098
     - not read; 0 router violations
     - 0 (DRC and LVS clean)
     - 1,306,744
     - jwg4-eco2-clean.rst
   * - jwg4-eco2-clean, attempt 2
     - 61b6552
     - the same clone with ``patience`` at 6: SIGNOFF PASS with the record check (31 checks) and every project
       check
     - +0.887
     - 0
     - +0.098
     - not read; 0 router violations
     - 0 (DRC and LVS clean)
     - 1,306,744
     - jwg4-eco2-clean.rst
   * - clean-61b6552
     - 61b6552
     - the clone of jwg4-eco2-clean, ``jwg`` and ``jwg_eco2`` under the release bars: SIGNOFF PASS with the record
       check (30 and 31 checks) and every project check; ``jwg_eco1`` built as their base
     - +0.621 (jwg), +0.618 (jwg_eco2)
     - 0
     - +0.100 (jwg), +0.089 (jwg_eco2)
     - not read; 0 router violations
     - 0 (DRC and LVS clean)
     - 1,062,406 (jwg_eco2)
     - clean-61b6552.rst

Releases
--------

Each release is a clean checkout of its commit built by ``make signoff SIGNOFF_ARGS=--release``, with the sign-off
command under the release bars and every project check on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 16 52

   * - Release
     - Commit
     - Run
     - Record
     - What it changed
   * - 1.0
     - a7eb329
     - release-1.0
     - release-1.0.rst
     - first release of ``jwg``, on the flow and files of closure-1; SIGNOFF PASS with the record check
   * - 1.1
     - d51ce6f
     - release-1.1
     - release-1.1.rst
     - ``jwg`` on the layout of closure-2: hold repaired on sign-off's extraction (+0.100 ns at the fast corner),
       Liberty views for three corners and two modes held to the block's timing, the kit's models of all ten
       macros in the sign-off simulations, the abstract's outline, and the internal testbench's clock-gate check
   * - 1.2
     - f48bb39
     - release-1.2
     - release-1.2.rst
     - ``jwg`` released again with its layout unchanged. ``jwg4`` joined, with its clock tree priced from the
       routed extraction, and failed on the mutant bar alone (25 of 30 by the main testbench)
   * - 1.3
     - 2752acf
     - release-1.3
     - release-1.3.rst
     - the end of the APB reset specified to the edge and checked by ``+test=reset_apb``, which catches the
       derivative's mutant 24; ``jwg4`` released at 26 of 30, both layouts equal to release 1.2
   * - 1.4
     - 142d93a
     - release-1.4
     - release-1.4.rst
     - functional ECO 1 (SAT_CLIP, ID revision 0x02) as the levels ``jwg_eco1`` and ``jwg4_eco1`` on the base
       levels' final databases; both base layouts equal to release 1.3
   * - 1.5
     - 60d4f92
     - release-1.5
     - release-1.5.rst
     - the final netlist of every level proved equal to its RTL (``make equiv-final``) and the check's fault test,
       both in ``make signoff``; the four layouts equal to release 1.4
