ECO 2 setup trace at the derivative
===================================

Run ``eco2-setup-trace``, commit ``f77e752`` with the working build of run ``eco2-record``: ``signoff run
signoff/jwg4_eco1.toml --only timing -j 3`` with an output folder of its own, on ``jwg4_eco1``'s final layout
(DEF ``78cd7d93c8ca3580...``, that of release 1.5). It ran the parasitics, electrical, slack and corners checks
(all passed, 232 s) and wrote the timing reports and extractions that were compared here with those of
``jwg4_eco2`` from run ``eco2-record``. It asks why ``jwg4_eco2``'s worst setup slack is 7 ps below
``jwg4_eco1``'s.

What was compared
-----------------

* The worst path of the clock group ``clk`` in ``setup.rpt``, function mode, slow corner, at both levels.
* The ``NETS`` sections of both final DEFs, net by net.
* The extracted capacitance of source 2's clock-tree nets in both slow-corner SPEF files, and for three of them
  the coupling capacitance per neighbouring net.

Result
------

Both levels have the same worst path: the B port of source 2's delay-line macro
(``u_jwg.gen_source[2].u_source.u_delay_ram.u_macro``, ``B_CLK`` to ``B_DOUT[18]``) into its capture register
``read_data[18]``. The capture clock and the macro's access time (6.9487 ns) are equal. The launch clock reaches
``B_CLK`` at 2.1939 ns at ``jwg4_eco1`` and at 2.2005 ns at ``jwg4_eco2``, and the slack falls from +0.8931 to
+0.8866 ns. The load of the tree buffer ``clkbuf_2_0_0_u_jwg_gen_source_2__u_source__0339_`` rises from 152.04 to
158.46 fF and that of the next one, ``clkbuf_3_2__f_...``, from 161.70 to 166.04 fF; the stages from the first of
them to the macro's clock pin take 6.6 ps longer.

Only the 20 nets that the ECO stage rerouted differ between the two DEFs; no clock net was changed. One of them,
``net9003``, carries the arm event from ``rebuffer9003`` to source 2's sequencer: at ``jwg4_eco1`` it ended on the
replaced ``a21o`` (362.6 um on Metal1 to Metal4), at ``jwg4_eco2`` on the new ``or2`` ``eco2_restart_any`` (375.7 um,
Metal5 too). Its new wire runs beside source 2's clock trunk. In the extraction it couples 8.8 fF to
``clknet_2_0_0_u_jwg_gen_source_2__u_source__0339_``, 5.5 fF to ``clknet_3_2__f_...`` and 4.7 fF to
``clknet_5_10__f_...`` of the same tree, where it coupled nothing before; those nets' totals rise by 5.7, 3.9 and
3.0 fF. That is the 7 ps. The ECO stage's route of changed nets does not keep them off clock wires, and the slack
stays +0.887 ns, so the layout was not changed.
