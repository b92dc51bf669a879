Sign-off at RTL freeze
======================

Run ``signoff-2``: ``signoff run signoff/jwg.toml --record -j 12`` on the layout that ``make final`` builds from
commit ``7000a41`` (outline 2,391 x 1,594 um, port buffers, repair at global route and the eco stage). Two shorter
runs on the way to it were stopped once they had shown a fault, and are recorded here because they decided the
fixes.

At 2,391 x 1,594 um without the repair at global route, the electrical check failed: after extraction two pins of a
chip generator were over the slew limit (2.748 ns against 2.507 ns) and one configuration register's output drove
353.7 fF against 300 fF. Slew and load were then repaired on the global route's wires with a 20% margin. The next
run still found three outputs over 300 fF (318.2 fF worst, a read-data register of source 2 and a repair buffer),
because the global route underestimates long nets. The eco stage now extracts the routed wires and repairs slew and
load with a 15% margin for sign-off's maximum RC, routing only the changed nets again (six nets buffered, no router
marker, setup +0.941 ns and hold +0.070 ns in the flow's own timing).

.. list-table:: Electrical check across the runs
   :header-rows: 1

   * - Run
     - Slew over limit
     - Load over limit
   * - placement repair only
     - 2 pins
     - 1 pin (353.7 fF)
   * - repair at global route
     - 0
     - 3 pins (318.2 fF)
   * - eco stage (signoff-2)
     - 0
     - 0

Verdict: SIGNOFF PASS, 29 checks passed and none open, in 37 minutes (DRC with the kit's extra rules took most of
it). ``runs/signoff.csv`` holds the recorded figures.

.. list-table:: Main figures of signoff-2
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner (func; shift)
     - +0.810 ns; +7.074 ns
   * - hold slack, fast corner (func; shift)
     - +0.076 ns; +0.114 ns
   * - clock latency and skew over registers (sign-off)
     - 1.961 ns, 0.195 ns
   * - clock insertion delay and skew over every sink, macro pins included (``make clock-check``)
     - 2.132 ns, 0.235 ns
   * - port skew
     - 0.050 ns
   * - IR drop at the power-virus workload
     - 3.58 mV (0.30%) on VDD, 3.33 mV on VSS, limit 1.66%
   * - power at the power-virus workload
     - 36.5 mW
   * - cell area; utilization on the area left by macros, halos and keep-out
     - 1,049,835 um2; 53.2%
   * - router markers, DRC, LVS
     - 0; clean with the extra rules; clean

The project's own checks on the same layout: clock tree, scan shift through all 17 chains, the four-state reset
check, the keep-out and TopMetal2 check on the GDS and the floorplan check on the placed design pass. The floorplan
check on the routed design fails on one item, the south-east region at 48.2% against 50 to 60%, which stands in
``signoff/pending``.
