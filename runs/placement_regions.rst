Egress slice regions
====================

After the clock tree, the grant and accept cycles of the matcher held most of
the worst setup misses at the slow corner::

   match.grant_relative[0][0] -> ingress[1].queue.pop_queue[3]   -385.2 ps
   data_counts[3]             -> match.grant_relative[0][2]      -385.1 ps

About 500 ps of these paths were wire repeaters, because global placement is
not timing-driven and spread each egress slice over most of the centre of the
L. In the global placement of that build, the cells of one slice lay 16 to
54 um (one standard deviation) from their centroid in each direction.

The fix gives each egress slice a region of its own for global placement. A
step ahead of it collects the flops of each slice by name (service tags,
credit tracker, grant registers, the pair grant numbers of non-posted
ordering, and the header and data counters) and every gate that lies in the
input cone of that slice's flops alone. Gates shared by two slices, the
accept logic and the queue summaries stay outside. A slice holds 4,030 to
6,543 cells (555 to 881 um2), and its region is sized for 55% utilization.
Egresses 0 to 5 are placed in pairs west of the vertical notch edge and 6 to
11 in pairs south of the horizontal one, 6 um from the edge. The regions are
removed after global placement, so timing repair, legalization and the clock
tree see none.

The placer counts every placement blockage of the block against the area of
each region, and the first run failed::

   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   Automatically adjusting to uniform density -0.0500.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The blockages are therefore lifted for global placement and restored after
it. The rows already leave the notch and the SRAM halos empty.

Path lengths
------------

Placement was compared without timing repair, by path length. The worst 200
setup endpoints of ``clk`` in the placed database of the reference build
(after electrical repair and detailed placement, with placement parasitics)
were traced through their cells. A path's length is the Manhattan distance
from cell to cell along it, with the buffers inserted by repair left out
(4,600 of 7,796 cells remain). The same cells were then looked up in each
global placement, all from the same power grid database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without regions
     - Slice regions
     - Slice regions with queue summaries
   * - path length, mean
     - 504.1 um
     - 343.4 um
     - 328.0 um
   * - path length, median
     - 475.5 um
     - 316.7 um
     - 303.5 um
   * - path length, longest
     - 905.7 um
     - 759.3 um
     - 835.8 um
   * - 20 worst endpoints, mean
     - 596.9 um
     - 366.4 um
     - 214.3 um
   * - 144 paths into a slice, mean and longest
     - 432.9 um, 761.6 um
     - 278.0 um, 422.0 um
     - 273.1 um, 583.9 um
   * - 56 paths into the accept state and pop registers, mean and longest
     - 687.1 um, 905.7 um
     - 511.6 um, 759.3 um
     - 469.2 um, 835.8 um
   * - paths longer than without regions
     - \-
     - 5
     - 25
   * - total HPWL
     - 1.251e6 um
     - 1.747e6 um
     - 2.058e6 um
   * - final overflow
     - 0.0995
     - 0.0992
     - 0.0996
   * - global placement, 4 threads
     - 2 min 23 s
     - 3 min 46 s
     - 3 min 18 s

The slice regions shorten the mean path by 161 um and the 20 worst by 231 um.
At about 100 ps for every 60 um of repeated wire, that is worth roughly
270 ps on the mean path. The cost is wire elsewhere. The 13,470 nets between
a slice and the rest grow from 353,000 um to 771,000 um, the nets inside the
slices shrink from 192,000 um to 136,000 um, and the other nets grow from
720,000 um to 857,000 um (half perimeters of the cell centres). Every region
is placed at a target density of 0.64 instead of 0.62, because the placer adds
pin area to the cells (GPL-0302).

With the queue summaries in the slices, only four regions fit west of the
vertical notch edge, the longest path grows, and the wire length rises by
64%, so the summaries stay outside.

Timing at the stitched global placement, before any repair, has a WNS of
-1,619.4 ps against -2,396.7 ps without regions and a TNS of -9,236.6 ns
against -9,000.7 ns. Both are led by the unbuffered enable nets of dispatch,
not by the matcher. The floorplan check of the stitched database passes, with
110 cells over the notch and 675 over SRAM keep-outs before legalization,
against 88 and 808 without regions. Legalization of that database for the CI
checks moves cells by 0.3 um on average and by 70.6 um at most, against
61.5 um without regions, and the floorplan check of the legal copy passes.

Not run: electrical and timing repair, the clock tree and routing with the
regions, so no repaired timing exists for them, and the routing congestion
from the added wire is not checked.
The regions were then on by default (``MATCHER_REGIONS`` 1), to be judged
against a run without them, because the 40% of added wire may cost more in
repair buffers and congestion than the shorter slices save. Run route-2 made
that comparison through the clock tree, and the regions are now off.
