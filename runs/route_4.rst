Placement of the two-stage read-back and the split ready path
=============================================================

Run route-4 took commit 3b12148 through placement, under make in its own
build folder with ``FLOW_THREADS`` 4 and ``REPAIR_TNS_PERCENT`` 0. Its RTL
has two changes against route-1: the register read-back in two stages
(commit 1a5d260), and the ingress ready register formed apart for a
descriptor being taken and for the held one (commit 20b49b6). The flow has
the fixed power grid and no slice regions.

Synthesis gave 154,413 cells (route-1: 152,850) and 23,559 um2.

.. list-table::
   :header-rows: 1

   * - Detailed placement
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
     - SLVT
   * - route-1, RTL of 57bdad8
     - -412.5
     - -338.4
     - -14.5
     - 177,668
     - 25,405
     - 5.1%
   * - route-4, RTL of 20b49b6
     - -303.8
     - -209.6
     - -13.7
     - 179,036
     - 25,620
     - 4.7%

Path groups of the placed database, from a report with placement
parasitics at the slow corner (``report_checks -format end``)::

   from ing_valid and ing_desc            ingress[2].queue.ready        +64.7 ps   (route-1: -386.9 ps after the tree)
   into any ingress ready register        ingress[8].queue.ready       -181.7 ps   from ingress[8].queue.held[3]
   into the read-back slots               registers.read_slot[7].value  -87.8 ps   from egress[7].dispatch.enable
   into read_data                         registers.read_data[20]      +501.9 ps

The input path to ``ing_ready`` now meets. The ready register still misses
from the held descriptor: ``held[3]`` reaches the comparison through four
slew buffers, and ABC mapped the held branch as a chain of 25 cells because
that branch was not its worst path at zero wire load. ``read_data`` has half
a cycle to spare, and its slots miss only from the egress enables, which the
placer put beside the dispatch units at the notch.

The worst paths are now the credit and accept loops of the matcher::

   data_counts[97]                   -> match.egress[2].tags.grant_weight[1]  -303.8 ps
   match.egress[11].tags.grant_target[9] -> ingress[0].queue.pop_queue[3]     -302.0 ps
   data_counts[113]                  -> match.grant_completion[0][2]         -294.5 ps

The clock tree stage then ran at ``FLOW_THREADS`` 4:

.. list-table::
   :header-rows: 1

   * - After the clock tree
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
     - Worst clock transition (ps)
   * - route-1, RTL of 57bdad8
     - -386.9
     - -573.7
     - +8.0
     - 187,469
     - 26,557
     - 56.4
   * - route-4, RTL of 20b49b6
     - -271.0
     - -371.2
     - +8.8
     - 188,752
     - 26,771
     - 56.2

The tree reaches 24,529 clock pins of ``clk`` between 314.5 and 373.6 ps at
the slow corner (spread 59.0 ps), with 111 cloned clock gates and 7,559 hold
buffers. The worst paths after the tree::

   egress[2].dispatch.enable        -> ingress[2].queue.enabled[2]       -271.0 ps
   match.egress[0].passed_next[10]  -> ingress[0].queue.pop_queue[3]     -215.9 ps

The first is the enable of one egress, held in its dispatch unit at the
notch, into the copies that every ingress queue keeps in the west. With
placement parasitics on the clock-tree database the path has one AND gate
and 31 repeaters: the slew repair buffered the enable's net, whose loads lie
across the whole die, as one chain of ``BUFx6f`` to ``BUFx12f`` with two to
five loads at each, about 1,100 ps from the register to the last load. The
launching register is also clocked 90 ps later than the capturing one and
carries a 72 ps hold buffer at its output::

   egress[2].dispatch.enable/QN   (SDFHx4_ASAP7_75t_SL)   493.8 ps
   hold28542/Y                    (HB4xp67_ASAP7_75t_L)    565.6 ps
   ... 30 buffers ...
   _191931_/Y                     (AND2x2_ASAP7_75t_SL)   1722.2 ps
   slack                                                  -282.7 ps

A copy of the enable register for each region of loads, or a tree built for
the net instead of a chain, would remove most of it.

Sign-off's logic and layout checks that need no routing pass on the placed
database (``signoff run ... -D final=build/flow/4_place --only
crossings,equiv,rtl,gatesim,size,structure,placement,macros,grid``)::

   PASS  placement    4 of 4 items passed, 75 s
   PASS  size         2 of 2 items passed, 98 s
   PASS  structure    7 of 7 items passed, 112 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  macros       7 of 7 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  crossings    7 of 7 items passed, 677 s
   PASS  gatesim      24 of 24 items passed, 786 s
   PASS  rtl          6 of 6 items passed, 4616 s

The read-back's effect on global-route timing (-1,684 ps before repair in
route-1) is not measured until this run reaches global route.
