Placement with the fixed power grid and the egress slice regions
================================================================

Run route-2 took commit 300b17d, with the same RTL as run route-1, through
placement. It differs from route-1 in two ways: the power grid of commit
386e8ee (core via stacks at a 0.114 um cut pitch, SRAM stacks capped at eight
rows) and the egress slice regions of commit bfa6aa9 (``MATCHER_REGIONS`` 1).
It ran under make in its own build folder with ``FLOW_THREADS`` 8 through
placement and ``REPAIR_TNS_PERCENT`` 0.

The twelve regions each hold one egress slice of the matcher at a utilization
of 0.555, from 4,030 to 6,543 cells::

   egress 0: 6543 cells, 880.9 um2 in (97.15 217.89) (145.69 250.56), utilization 0.555
   egress 6: 4102 cells, 554.6 um2 in (151.79 115.29) (184.68 145.53), utilization 0.558

.. list-table::
   :header-rows: 1

   * - Detailed placement
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
     - SLVT
   * - route-1, no regions
     - -412.5
     - -338.4
     - -14.5
     - 177,668
     - 25,405
     - 5.1%
   * - route-2, slice regions
     - -380.2
     - -451.4
     - -14.2
     - 192,220
     - 26,916
     - 7.7%

The regions gain 32 ps on the worst path, but total negative slack grows by a
third and the repair adds 14,500 cells. The worst paths now start at the
queue summaries, which sit outside the slices because every slice reads
them, and end in the grant and charge registers inside the slices::

   match.ingress[6].queue[23].non_posted.summary.pointer -> match.grant_declined[2][3]          -380.2 ps
   data_counts[352]                                      -> match.egress[7].credits.charge_class -364.3 ps
   match.grant_relative[0][3]                            -> ingress[9].queue.pop_queue[3]        -349.5 ps

The regions move the problem rather than remove it. The grant cycle reads
every queue summary in every slice, so some of its wires cross the die
whichever way the slices are placed. A registered or narrower summary for
each slice in the RTL would address the cause.

The clock tree stage then ran at ``FLOW_THREADS`` 4 in 59 minutes:

.. list-table::
   :header-rows: 1

   * - After the clock tree
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
     - Worst clock transition (ps)
   * - route-1, no regions
     - -386.9
     - -573.7
     - +8.0
     - 187,469
     - 26,557
     - 56.4
   * - route-2, slice regions
     - -400.3
     - -755.1
     - +8.4
     - 202,349
     - 28,144
     - 81.8

With the regions, 296 clock gates were cloned against 84, and 7,511 hold
buffers went in. The worst clock transition, at the input of leaf buffer
``clk_leaf_1103``, breaks the 60 ps limit::

   worst clock transition 81.8 ps at clk_leaf_1103/A, of 26052 clock pins
   clk slow: 24168 clock pins, latency 314.2 to 393.0 ps, mean 345.4 ps, spread 78.8 ps

After the tree the regions are 13 ps worse than route-1 on the worst path
and 181 ns worse in total negative slack, for 14,900 more cells. The run's
global route was stopped after 50 minutes to free its cores for the routed
pass of route-3, so nothing is known of the regions with routed wires. The
regions are now off by default (``MATCHER_REGIONS`` 0), because nothing
measured after the tree favours them and the clock transition breaks its
limit with them.
