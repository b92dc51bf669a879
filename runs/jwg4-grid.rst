Derivative with the wider supply bus (dropped)
==============================================

Run ``jwg4-grid``, commit ``b6deee3`` (run from a second clone at the same content): ``make signoff-level LEVEL=jwg4
SIGNOFF_ARGS=--record`` with the south inset at 48 um, which makes each bar of the south bus 17.29 um wide instead
of 13.51 um, for the VDD drop of ``jwg4-outline`` that gathered along the bus east of the last south tap. The core
started at y 49.14 um, two rows higher, and the macros moved up with it. The change was reverted in ``c042071``,
and the derivative stays at the layout of ``jwg4-outline``.

.. list-table::
   :header-rows: 1

   * - Figure
     - jwg4-outline
     - jwg4-grid
   * - VDD worst drop
     - 12.09 mV (1.008%), east edge
     - 10.85 mV (0.904%), over the delay line of source 3
   * - VSS worst drop
     - 10.65 mV (0.888%), east edge
     - 9.73 mV (0.811%), east edge
   * - Setup slack, slow corner (func, shift)
     - +0.919 ns, +6.879 ns
     - +0.856 ns, +7.024 ns
   * - Hold slack, fast corner (func, shift)
     - +0.104 ns, +0.128 ns
     - +0.094 ns, +0.130 ns
   * - Utilization on the free area (routed)
     - 53.0%
     - 53.2% (west 53.4%, middle 59.5%, south-east 47.3%)
   * - Clock insertion and skew (project check)
     - 2.480 ns, 0.244 ns
     - 2.454 ns, 0.395 ns
   * - Clock-network slew, slow corner (project check)
     - 0.246 ns
     - 0.307 ns

The drop met the derivative's 1.0% on both rails, but the run failed in two places.

The sign-off run gave SIGNOFF FAIL with 27 checks passed, on the electrical check's port buffers:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   SIGNOFF FAIL jwg4 (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The setup repair that the derivative runs in placement had taken the port buffer of ``rst_n`` out and rebuffered
the net, so the reset synchronizer's first stage sat on the pin. The earlier layouts kept the buffer by chance.
(Corrected by the later probes of ``jwg4-port-buffer``: at this floorplan timing-driven global placement had put
two buffers on ``rst_n`` before the port buffers were inserted, so it had no port buffer, and the setup repair
removed those two.)

The project's clock slew check failed at the slow corner in both modes:

.. code-block:: text

   clock slew, slow corner, func mode (clk 8.51 ns, apb_pclk 20 ns): 13925 pins read, worst 0.307 ns at
     clkbuf_leaf_43_clk_trunk_118836/A, 8 over the limit of 0.250 ns

In a later trial of the same kind one ``sg13g2_buf_8`` fed seven leaf buffers in the channels below sine tables 2
and 3 and above waypoint table 3, about 1.5 mm of wire, and their inputs reached 0.339 ns. The tree builder aims at the 0.25 ns of
the constraints on its sinks, not on the nets between its own buffers, and its estimate had these nets well under
the limit. In ``jwg4-outline`` the worst clock pin was already at 0.246 ns.

Trials from the same floorplan, each with the nets at the signal pins held through the placement's repairs (which
kept the port buffer of ``rst_n``), each taken to the routed layout and the clock checks:

.. list-table::
   :header-rows: 1

   * - Change
     - Clock-network slew, slow corner
     - Insertion delay, skew
   * - tree aimed at 0.2 ns on its sinks
     - 0.339 ns, 8 pins over
     - not measured
   * - tree buffers at most 200 um apart
     - 0.249 ns
     - 4.467 ns, 0.604 ns (limits 3.0 and 0.6 ns)
   * - after the tree, a net over 0.2 ns on the placement's estimate gives its far half a buffer
     - 0.276 ns, 5 pins over
     - not measured
   * - in the ECO stage, a net over 0.23 ns on the extracted wires gives its far half a buffer
     - 0.423 ns, 9 pins over
     - not measured
   * - as above, with the loads parted into two clusters by position
     - 0.267 ns, 3 pins over
     - 2.527 ns, 0.545 ns
   * - the tree builder's clock wire capacitance raised by 1.4
     - 0.276 ns, 4 pins over (the tree came out unchanged)
     - not measured

None met the limit with the tree's delay and skew in their bounds, and each change moved the failing nets rather
than removing them. The 48 um inset and the trials were therefore dropped, and the derivative keeps the layout of
``jwg4-outline``, whose VDD drop of 1.008% stands open against the 1.0% (``signoff/pending``). A tree that holds the
limit on its inner nets, from a builder setting or a planned repeater scheme over the macro rows, is the next work.
The sign-off run's ``lock`` check was not applicable in the second clone, which has no lock folder beside it.
