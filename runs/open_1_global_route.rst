Open-1's global route
=====================

The global route stage took open-1's clock tree database (RTL of a271ae7,
flow of a4b7976) at 8 threads, with its repairs on. Its first attempt
stopped in the setup repair, and the second, with the flow of b0c3ed4,
wrote its database after 2 h 46 min.

First attempt
-------------

The first route ran the router's default 50 rounds of rip-up and reroute.
It still overflowed after them, took the double spacing off one trunk net
(``clk_short_trunk_11110_net``, GRT-0273) and ended without overflow after 1 h
8 min. The electrical repair then mended 1,402 slew violations with 2,609
buffers and 713 resized cells, which with its incremental route and
legalization took about an hour. The SLVT swap moved 1,842 cells (share
28.0%), and the setup repair stopped as it started::

   [INFO RSZ-0099] Repairing 408 out of 408 (100.00%) violating endpoints...
   [ERROR EST-0104] inconsistent parasitics state

The swaps mark their nets' parasitics stale. A new estimate from the global
routes does not clear that mark, and only a placement estimate does, so the
repair found stale nets when it started. The stage now makes a placement
estimate and then the global-route estimate after the swaps. On the
platform's gcd example, 20 cells resized after a global-route estimate gave
the same error in ``repair_timing -setup``, and with the placement estimate
in between the repair ran to its end.

Rip-up rounds
-------------

A probe session routed the same tree with 15 rounds in place of 50. After
them the router took the double spacing off one trunk net
(``clk_short_trunk_11_net``) and ended without overflow after 16 min. The
rounds past 15 therefore took 52 min and left the overflow to the same
remedy. The stage now gives the router 15 rounds
(``GLOBAL_ROUTE_CONGESTION_ITERATIONS``).

Second attempt
--------------

The first route ended without overflow after 18 min, again with one trunk
net without its spacing rule. The electrical repair mended 1,418 slew
violations with 2,628 buffers (721 cells resized) in about 55 min with its
incremental route. The SLVT swap found 6,203 cells on failing paths and moved
1,840 of them, up to the share of 28.0%. The setup repair then ran its ten
passes (columns shortened)::

   Iter | Removed | Resized | Inserted | Pin   |   WNS    |  EnTNS   | Viol | Worst
      0 |       0 |       0 |        0 |     0 | -136.850 | -27394.7 | 1092 | match.egress[2].tags.grant_weight[2]
   final|      92 |     642 |       97 |    73 | -120.505 | -14894.1 |  537 | match.ingress[8].queue[2].posted.summary.slot[0].gate.cell/ENA

The hold repair, on placement parasitics with its 10 ps margin, found 1,904
endpoints down to -81.8 ps and inserted 3,186 hold buffers. The stage's own
report after the first route had read -11.2 ps at FF on global-route
parasitics. The gap between the two readings was not traced. The repaired
block was then routed again from scratch in 11 min, and one routing cell is
left one track over (M2 at x = 138 um, y = 39 um, capacity 17, usage 18)::

   Layer    Resource    Demand   Usage (%)   Max H / Max V / Total Overflow
   M2         853172    536133     62.84%        0 /  0 /  0
   M3        1375170    867547     63.09%        0 /  0 /  0
   M4        1247077    694628     55.70%        0 /  0 /  0
   M5        1382888    549834     39.76%        0 /  0 /  0
   M6        1150556    325810     28.32%        0 /  0 /  0
   M7        1096007    136750     12.48%        0 /  0 /  0
   Total     7104870   3110702     43.78%        0 /  0 /  0
   slow setup wns -112.4 ps tns -13121.6 ps
   fast hold wns -15.4 ps tns -208.0 ps
   standard cells 203406, area 29290.0 um2, SLVT 27.6%

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at FF
     - Cells
   * - clock tree (placement parasitics)
     - -136.4 ps, TNS -5.66 ns
     - +7.3 ps
     - 197,587
   * - first route (global-route parasitics)
     - -245.6 ps, TNS -21.4 ns
     - -11.2 ps
     - 197,587
   * - after repairs and the second route
     - -112.4 ps, TNS -13.1 ns
     - -15.4 ps
     - 203,406

The worst setup endpoints are the queue summaries' clock gate enables (from
the grant's relative tag), egress 1's credit loop into its grant weight, and
the grant's passed flags from the summaries. The worst hold endpoint is
``gnt_desc[203]``'s output register, from egress 6's dispatch stage. The
detailed route is next, and the ECO stage repairs hold and setup on the
extracted routed block.

Timing at global route
----------------------

The worst path at every step is egress 2's credit loop, from a data credit
counter to the grant's weight register, about 40 cells. In the stage's own
session (both corners loaded) it read -252.5 ps in the first attempt and
-245.6 ps in the second, and in the probe session (slow corner alone)
-135.3 ps. The difference lies on one net, from ``wire29083`` to
``wire2029``: 38.4 fF and 189.3 ps in the stage, 28.2 fF and 87.7 ps in the
probe. The two sessions' routes differ (2,150,767 um of wire against
2,149,959 um), and that net took a longer way in the stage. Why the same
router settings gave another route there was not traced. After the
electrical repair the setup repair started from -136.9 ps.
