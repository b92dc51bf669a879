ECO 2 record
============

Run ``eco2-record`` built each ECO 2 level with make from its ECO 1 level's final database, ran the whole sign-off
command with ``--record`` on it (``make signoff-level LEVEL=... SIGNOFF_ARGS=--record``, which runs ``signoff run
signoff/LEVEL.toml -j 12 --record``) and then every project check. It ran in the working build at commit ``b55567e``
(``jwg_eco2``) and ``addf609`` (``jwg4_eco2``). The commit between them changes only how the ECO script writes the
level's chain list, and ``jwg_eco2`` was rebuilt at ``addf609`` to the same final DEF (``343c668322451b3c...``;
``jwg4_eco2``'s is ``69f57cd530fb023f...``). The
four levels below were rebuilt in the same build to the final DEFs of release 1.5 (``0527520c...``, ``06f8ee62...``,
``9aaf3ba2...`` and ``78cd7d93...``). Both runs gave SIGNOFF PASS with 30 checks, the record check wrote the 19 main
figures of each level to ``runs/signoff.csv``, and every project check passed.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 503 s
   PASS  rtl          7 of 7 items passed, 3182 s
   PASS  drc          3 of 3 items passed, 3294 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jwg_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

   PASS  frozen       7 of 7 items passed, 641 s
   PASS  rtl          7 of 7 items passed, 2087 s
   PASS  drc          3 of 3 items passed, 4215 s
   SIGNOFF PASS jwg4_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

A first attempt ran the sign-off command with ``--release --record`` together, which it refuses (``CI and
releases compare figures with the record; write it in a run of your own``), so no release run was made here.

ECO stage
---------

The patch replaced, in each source, the a21o that formed ``restart_pending``'s next state by an and2 and added an
or2. In ``jwg4_eco2`` source 2's ``restart_pending`` also drove a buffer into logic, which moved with the other
logic loads, and the arm event reached the a21o through two inverters. In source 1 a delay cell on the register's
output feeds only the next flip-flop's scan input and stayed. The ECO stage timed the spliced layout on sign-off's
extraction and found no new path under the repair stage's margins, so it repaired nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jwg_eco2``
     - ``jwg4_eco2``
   * - cells_added, cells_removed, cells_moved, cells_resized
     - 6, 3, 0, 0
     - 8, 4, 0, 0
   * - nets_rerouted (changed nets listed by the script)
     - 15
     - 20
   * - Largest move of a new cell from its target
     - 3.8 um
     - 18.1 um
   * - Worst setup through the patch, func, slow (ECO stage)
     - +0.617 ns, ``gen_source[0].u_source.arm_event`` to ``rsp_rdata[7]``
     - +1.276 ns, source 0's ``arm_event`` to ``rsp_rdata[26]``
   * - Worst hold through the patch, fast (ECO stage)
     - +0.294 ns, ``restart_pending`` to itself
     - +0.299 ns, the same path
   * - Chains (check-routed)
     - 520 or 519, 17 of 17 shift
     - 649 or 648, 17 of 17 shift

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jwg_eco1``
     - ``jwg_eco2``
     - ``jwg4_eco1``
     - ``jwg4_eco2``
   * - Setup, func, slow (sign-off)
     - +0.618 ns
     - +0.618 ns
     - +0.893 ns
     - +0.887 ns
   * - Hold, fast (sign-off)
     - +0.089 ns
     - +0.089 ns
     - +0.098 ns
     - +0.098 ns
   * - Clock insertion and skew (``make clock-check``)
     - 2.265 and 0.332 ns
     - 2.265 and 0.332 ns
     - 2.382 and 0.296 ns
     - 2.382 and 0.296 ns
   * - Clock-network slew, slow, func (``make clock-slew``)
     - 0.233 ns
     - 0.234 ns
     - 0.221 ns
     - 0.221 ns
   * - Power at the virus vector, typical
     - 140.22 mW
     - 140.23 mW
     - 178.29 mW
     - 178.30 mW
   * - IR drop VDD, VSS (``make ir-map``)
     - 0.783%, 0.741%
     - 0.783%, 0.741%
     - 0.943%, 0.887%
     - 0.943%, 0.887%
   * - Utilization, whole block (``make check-routed``)
     - 53.9%
     - 53.9%
     - 52.9%
     - 52.9%
   * - Synthesized cells without buffers and ties (patched copy)
     - 50,856
     - 50,803
     - 61,442
     - 61,691
   * - Mutants all, control; by the main testbench alone
     - 27/30, 20/20
     - 27/30, 20/20; 26/30, 20/20
     - 26/30, 17/20
     - 28/30, 19/20; 26/30, 17/20
   * - ``rtl`` points left to random runs
     - 409 of 27,457
     - 408 of 27,457
     - 470 of 34,313
     - 596 of 34,316

The ECO 1 figures are those of release 1.4, which release 1.5 repeated. The 7 ps of setup lost at ``jwg4_eco2`` was
not traced to a path in this run; run ``eco2-setup-trace`` traced it later. The sign-off command's ``rtl`` check left 596 points to its random runs at ``jwg4_eco2``
against 470 at ``jwg4_eco1``; those points are proved by ``make equiv-final`` through the pins that they reach.

Mutants
-------

The default draw of ``jwg_eco2`` left 6 (bit 13 of source 2's gain sum ``sum_q`` inverted), 12 and 23, and that of
``jwg4_eco2`` left 8 and 11, and control 103, as the ``jwg4_eco1`` draw did. Survivor 6 of ``jwg_eco2`` is new; no test
was added for it.

Equivalence
-----------

``make equiv-final`` proved ``jwg_eco2``'s final netlist equal to its patched RTL at 2,482 of 2,482 points (67
outputs, 2,400 macro pins, 15 register inputs) in 55 s of the checker's wall time, and ``make equiv-final-fault``
rejected the faulty netlist at ``dac_tdata[2]``. At ``jwg4_eco2`` equiv-final proved 3,233 of 3,233 points (67, 3,148, 18) in
37 s, and the fault was rejected at ``dac_tdata[2]``. A one-off run of the same job on ``jwg_eco1``'s final netlist against ``jwg_eco2``'s RTL ended
NOT-EQUIVALENT (exit 1), first at ``gen_source[1].u_source.u_waypoint_ram.u_macro.A_ADDR[7]``. Its diagnosis
named 904 differing points, the first of them waypoint-macro address pins (the list is cut after four), so the proof
sees the change. The checker's lines are in
``tools/logs/equiv-final.txt``.

Not run
-------

Not run here: a clean-checkout sign-off under ``--release`` (run ``eco2-clean`` made it for ``jwg_eco2``), and the
sign-off of the four levels below, which were rebuilt but not signed off again in this build.
