The block rebuilt by the shared flow
====================================

Run ``jwg-rebuild``, commit ``b5cfe31``: ``make signoff-level LEVEL=jwg`` after the flow was made to serve both
levels (the level as a make variable, level settings in ``flow/levels/``, the level's top in synthesis and
equivalence). The block's settings in ``flow/levels/jwg.tcl`` are the values that its scripts held before, and every
step that the derivative added (setup repair at placement, capture registers at the pins, the half-pitch straps
from the middle column) is off for it.

Every stage reran, because the level settings are an input of each stage. The synthesized netlist, the placed DEF
and the final DEF came out equal to those of release 1.1, apart from the DEF's date line. The whole sign-off run
took 27 minutes and gave SIGNOFF PASS with the run record's 21 figures within their 2% of ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1398 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jwg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check passed on the same layout, with the figures of closure-2: clock insertion 2.265 ns and skew
0.332 ns, 17 of 17 scan chains shifting, the six timing views within tolerance (worst setup difference -0.071
ns), and the drop of 9.39 mV on VDD and 8.89 mV on VSS. The floorplan check now also reports the farthest capture
register, 1,034.5 um from its pin (bit 1 of the waypoint table of source 1), which it does not bound for the
block. The IR map now gives the current of each tap; the five taps of each rail carry 116.81 mA (VDD) and 116.80
mA (VSS) against 116.67 mA from the power.
