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
whichever way the slices are placed. The fix lies in the RTL (a registered or
narrower summary per slice), not in placement. Whether the regions help
after the clock tree and at global route was not known when this record was
written.
