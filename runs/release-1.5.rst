Release 1.5
===========

Run ``release-1.5``, commit ``60d4f92``: a clean clone with an empty ``build/``, ``make signoff THREADS=8
SIGNOFF_ARGS=--release``, which builds the four levels from the committed files in turn (``jwg``, ``jwg4``, then
``jwg_eco1`` and ``jwg4_eco1`` on their base levels' final databases of the same build), runs the sign-off command
under the release bars on each, and then every project check on the same layout. It took 187 minutes and ended
with exit 0: all four verdicts are SIGNOFF PASS and no project check failed. For 20 of those minutes the continuous
integration of the same commit ran beside it on the same machine (README, section Status). The sign-off command's
``rtl`` check took 1,278, 1,557, 2,171 and 3,219 s at the four levels, against 1,480 s at an ECO level in release
1.4; the cause was not looked into.

Against release 1.4 the commit adds ``make equiv-final``, the proof of each level's final netlist against its RTL,
and its fault test ``make equiv-final-fault`` to the project checks of ``make signoff`` (``runs/equiv-final.rst``).
It changes no RTL, model, testbench, constraint, flow script, level setting, ECO patch or sign-off configuration.

Verdicts and layouts
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under the release bars
     - Final DEF, SHA-256
   * - ``jwg``
     - **SIGNOFF PASS**, 30 checks, the record check included
     - ``0527520c9e1b8ea5...``, equal to release 1.4
   * - ``jwg4``
     - **SIGNOFF PASS**, 30 checks, the record check included
     - ``06f8ee6270a27a01...``, equal to release 1.4
   * - ``jwg_eco1``
     - **SIGNOFF PASS**, 31 checks, the frozen check, the ECO's goals and the record check included
     - ``9aaf3ba2e6c57808...``, equal to release 1.4
   * - ``jwg4_eco1``
     - **SIGNOFF PASS**, 31 checks, the frozen check, the ECO's goals and the record check included
     - ``78cd7d93c8ca3580...``, equal to release 1.4

.. code-block:: text

   SIGNOFF PASS jwg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jwg4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jwg_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS jwg4_eco1: 31 passed; not applicable: rebuilt, levels, faults

Since the layouts are equal, so are the figures. The sign-off report's setup and hold slack, power and synthesized
cells are those of release 1.4 at every level (``jwg`` +0.620757 and +0.099794 ns, 140.17 mW, 53,528 cells;
``jwg4`` +0.893138 and +0.102435 ns, 178.23 mW, 65,052; ``jwg_eco1`` +0.618262 and +0.088991 ns, 140.22 mW,
53,487; ``jwg4_eco1`` +0.893138 and +0.098319 ns, 178.29 mW, 64,861), and each level's record check compared 21
figures with ``runs/signoff.csv`` and passed. The project checks printed the lines that ``runs/release-1.4.rst``
lists under Report lines behind the README, with the same values (all 40 lines, besides the figures lines, were
found again in this run's log at their levels): insertion delay and skew, clock slew, IR drop
on both rails, utilization, chain lengths, keep-out, timing views and macro access. The README's targets table
therefore keeps release 1.4's figures. ``make doc/layout.png`` drew the README picture again from this run's
``jwg`` DEF, byte-identical to the committed one.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make equiv-final``
     - ``make equiv-final-fault``
   * - ``jwg``
     - equivalent (exit 0), 2,482 of 2,482 points (67 outputs, 2,400 macro pins, 15 register inputs), 12 s
     - rejected (exit 1) at ``dac_tdata[2]``, frame 62
   * - ``jwg4``
     - equivalent, 3,233 of 3,233 points (67, 3,148, 18), 15 s
     - rejected at ``dac_tdata[3]``, frame 53
   * - ``jwg_eco1``
     - equivalent, 2,482 of 2,482 points, 13 s
     - rejected at ``dac_tdata[2]``, frame 62
   * - ``jwg4_eco1``
     - equivalent, 3,233 of 3,233 points, 37 s
     - rejected at ``dac_tdata[2]``, frame 136

The times are the checker's wall time. Each proof's report agrees with that of run ``equiv-final`` in every compare
point, count, claim and assumption; the assumptions are ``scan_en`` at 0, the RTL's power-up state free, an x of
the RTL as any value, no glitch check and the macros compared at their pins (``runs/equiv-final.rst``, section
Assumptions). The checker's lines are in ``tools/logs/equiv-final.txt``.

The sign-off command's own comparisons gave what they gave in release 1.4: its ``equiv`` check passed 6 of 6 items
at each level, and its ``rtl`` check passed 7 of 7 with the note that 411 of 27,451 compare points at ``jwg``
(472 of 34,307 at ``jwg4``, 409 of 27,457 at ``jwg_eco1``, 470 of 34,313 at ``jwg4_eco1``) rest on 20,000 random
cycles. Those points, the multipliers' product registers, are proved from the RTL to the final netlist by
``make equiv-final`` through the outputs and macro pins that they reach.

Project checks
--------------

Every project check of ``make signoff`` passed at each level: ``clock-check``, ``clock-slew``, ``scan-check``,
``xcheck``, ``ir-map``, ``check-floorplan``, ``check-routed``, ``check-keepout``, ``check-abstract``,
``check-abstract-fault``, ``buffer-classes``, ``liberty-check``, ``liberty-check-fault``, ``macro-access``,
``equiv-final`` and ``equiv-final-fault``.

Later commits
-------------

The commits after ``60d4f92`` add records, documents and a log excerpt. None changes a file that make reads to
build or check a level:

.. code-block:: text

   $ git diff --stat 60d4f92 HEAD -- rtl/ tb/ model/ constraints/ flow/ eco/ tools/ signoff/ designs/ \
         design.json Makefile scripts/ tests/ .ci/ runs/signoff.csv
    tools/logs/equiv-final.txt | 59 ++++++++++++++++++++++++++++++++++++++++++++++
    1 file changed, 59 insertions(+)

``tools/logs/`` holds log excerpts, which no rule reads. Release 1.5's run therefore stands for the current
commit.

Not run here: the internal testbench's exact-edge monitor of SAT_CLIP, which the command runs only for coverage and
mutants outside a release, ``make equiv`` on the placed netlists, and the continuous integration, which ran
separately (README, section Status).
