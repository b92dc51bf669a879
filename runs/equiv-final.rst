Final netlist against the RTL
=============================

Run ``equiv-final`` proved the final netlist of each level, ``build/LEVEL/final/LEVEL.final.v``, the netlist
handed to chip integration, equal to the level's RTL, and showed the check rejecting a netlist with one gate of a
multiplier changed. It ran ``make equiv-final`` and ``make equiv-final-fault`` at the four levels in a working
build with the files of commit ``60d4f92`` (before the commit, the fault target printed only the verdict and
difference lines at ``jwg``; it now prints the diagnosis too), whose four final DEFs have the SHA-256 of release 1.4's (``0527520c...``,
``06f8ee62...``, ``9aaf3ba2...``, ``78cd7d93...``). Run ``release-1.5`` repeated both targets inside ``make signoff``
from a clean checkout (``runs/release-1.5.rst``): the four proofs' reports agree with these in every compare point,
count, claim and assumption, and the four fault runs were rejected again, ``jwg4``'s at another output bit. The
equivalence checker's own lines from the release run, and from the one-off job of section ECO levels, are kept in
``tools/logs/equiv-final.txt``.

What the check proves
---------------------

``make equiv-final`` runs the job of ``make equiv`` (``tools/README.rst``, section Equivalence) on the final
netlist:

* The reference is written from the level's RTL with its top and parameters; at an ECO level from the patched copy
  of the sources that make builds in ``build/LEVEL/src``.
* ``scan_out`` is taken off the reference and off a copy of the netlist. ``scan_en`` is held at 0, so the scan
  multiplexers pass functional data; ``test_mode`` is free and compared in both states.
* Both clocks, ``clk`` and ``apb_pclk``, are listed, and the glitch rule is off, as two clocks need.
* The claim is that of replacement: every power-up state of the final netlist behaves as some power-up state of
  the RTL, at every output and every macro input pin, for every input sequence with ``scan_en`` at 0. Registers are
  not paired one to one, and the synthesis stages guide the search.
* Fill, decap and antenna-diode cells have no output pin in the libraries and no logic function. They are left out
  of the copy that the checker reads, and the job forbids the checker to drop or guess anything by itself.
* Only exit 0 passes; a difference, no answer within the hour's budget, a refused input or a missing file fails the
  target.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - ``jwg``
     - ``jwg4``
     - ``jwg_eco1``
     - ``jwg4_eco1``
   * - Verdict
     - equivalent, exit 0
     - equivalent, exit 0
     - equivalent, exit 0
     - equivalent, exit 0
   * - Compare points: outputs, macro input pins, register inputs of the reference
     - 67, 2,400, 15
     - 67, 3,148, 18
     - 67, 2,400, 15
     - 67, 3,148, 18
   * - Compared and proved; open; undecided
     - 2,482 of 2,482; 0; 0
     - 3,233 of 3,233; 0; 0
     - 2,482 of 2,482; 0; 0
     - 3,233 of 3,233; 0; 0
   * - Register bits, reference and final netlist
     - 8,663 and 8,411
     - 10,809 and 10,475
     - 8,665 and 8,413
     - 10,811 and 10,477
   * - Macros compared at their pins
     - 10
     - 13
     - 10
     - 13
   * - Cells left out: fill, decap, antenna diodes
     - 87,128, 3,743, 7
     - 109,050, 4,730, 3
     - 87,123, 3,743, 7
     - 109,041, 4,730, 3
   * - Checker wall time (8 threads); whole target
     - 11 s; 14 s
     - 15 s; 19 s
     - 13 s; 16 s
     - 39 s; 42 s

The reference holds 252 register bits more than the netlist at ``jwg`` and 334 more at ``jwg4``. Where the
fault runs below tried to pair registers for their diagnosis, the checker counted 334 without a partner at
``jwg4``, and at ``jwg`` 192 constant bits, 48 with no partner found and 12 on which no output rests. With
registers free, the proof needs no partner for them.

Multiplier product registers
----------------------------

Sign-off's ``rtl`` check leaves the product registers of the gain units' and noise filters' multipliers undecided
(411 points at ``jwg``, 472 at ``jwg4``, 409 and 470 at the ECO levels) and compares them over 64 random runs of
20,000 cycles. In this check they are not compare points of their own: registers are free, so each product
register is proved through the outputs and macro pins that it reaches. Since the claim covers every input
sequence and every power-up state of the netlist, a product bit that is wrong in any reachable state and reaches an
output or a macro pin in any later cycle is a difference; the fault test below is such a case. A bit that reaches
no output or macro pin has no function to prove.

Pairing registers one to one would make each product register a compare point. The checker refuses its paired
mode together with the setting that lets an x of the RTL take any value, which this reference needs because its
findings name x (a one-off job on ``jwg``'s final netlist, not a make target).

ECO levels
----------

At ``jwg_eco1`` and ``jwg4_eco1`` the reference comes from the patched copy. A one-off job, not a make target,
compared ``jwg_eco1``'s final netlist with the base ``jwg`` RTL instead: it was not equivalent, with a first
difference at ``apb_prdata[0]`` and the ECO's cells ``u_global_regs.eco1_word_id``, ``eco1_word_low``,
``eco1_word_middle`` and ``eco1_word_high`` among the suspects. The ECO levels' proof therefore rests on the
patched RTL, as intended.

Fault test
----------

``make equiv-final-fault`` copies the level's final netlist with one gate changed by ``scripts/netlist_fault.py``:
the gate that drives the D input of source 0's gain-unit product register ``high_i[10]``
(``gen_source[0].u_source.u_gain.high_i[10]``, below ``u_jwg.`` in ``jwg4``) is swapped for the cell of the
complementary function, so that the register takes the inverted product bit. The same job is run on that copy, and
only the checker's exit 1, not equivalent, passes the target.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Level
     - Gate changed
     - Verdict, checker wall time
     - Where the check shows it
   * - ``jwg``
     - ``gen_source[0].u_source.u_gain._4493_``, XOR2 to XNOR2
     - not equivalent, exit 1, 72 s
     - first difference at ``dac_tdata[2]`` in frame 62; suspects: the data input of ``high_i[10]``, the changed
       gate ``_4493_`` (now an XNOR2) and a NOR2B beside it in the same gain unit
   * - ``jwg4``
     - ``u_jwg.gen_source[0].u_source.u_gain._4547_``, XOR2 to XNOR2
     - not equivalent, exit 1, 83 s
     - ``dac_tdata[2]`` in frame 136 (``dac_tdata[3]`` in frame 53 in run ``release-1.5``); the same three suspects
       in ``u_jwg.gen_source[0].u_source.u_gain``
   * - ``jwg_eco1``
     - ``_4493_``, as ``jwg``
     - not equivalent, exit 1, 71 s
     - as ``jwg``: ``dac_tdata[2]`` in frame 62, the same three suspects
   * - ``jwg4_eco1``
     - ``_4547_``, as ``jwg4``
     - not equivalent, exit 1, 79 s
     - as ``jwg4``: ``dac_tdata[2]`` in frame 136, the same three suspects

``high_i[10]`` enters the sum at bit 18, which is bit 2 of the gain unit's output, so a first difference at
``dac_tdata[2]``, or at bit 3 through the carry, is the expected one. Which input sequence the checker finds varies
between runs. Its reports mark the input trace as incomplete; the verdict does not rest on it. In run
``release-1.5`` the fault runs took 72, 75, 69 and 75 s of checker time at the four levels.

Assumptions
-----------

The reports of all four levels state the same assumptions, and every pass in this record holds under them:

* ``scan_en`` is held at 0; the scan shift path is checked by ``make scan-check``, not here.
* The RTL powers up in whatever state serves the comparison; the resets' behaviour is checked by the testbench and
  ``make xcheck``, not here.
* An x in the RTL may take any value.
* Glitches on clocks and resets are not looked for; clock-domain crossings are sign-off's ``crossings`` check.
* The SRAM macros (10, or 13 in the derivative) are compared at their pins alone.
* Nothing was dropped or guessed by default but what the checker's manual excuses; that manual is not installed
  on this machine and was not read.

Where it runs
-------------

``equiv-final`` and ``equiv-final-fault`` are project checks of ``make signoff`` at every level, after ``final``.
Neither runs in continuous integration, which has no final netlist; ``make equiv`` on the placed netlists of
``jwg`` and ``jwg4`` stays there.
