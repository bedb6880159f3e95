Weights in the egress slices
============================

Run weights-1 placed commit 25550ce under make in the main build folder, at
``FLOW_THREADS`` 6 and ``REPAIR_TNS_PERCENT`` 0, beside the whole sign-off run
of route-7. The commit moves the 576 weight registers from the register port
into the egress slices of the matcher, next to the grant select that reads
them, and reads a ``WEIGHT`` back through a 4-bit slot in each slice, as the
credit counters are read since c603775. The bench passes with the same
figures as before. Synthesis gave 162,976 cells and 24,742.0 um2 (c603775:
162,377 cells, 24,727.8 um2), and the die side stays at 259.20 um (45.64% of
the L's core).

.. list-table::
   :header-rows: 1

   * - Detailed placement
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
   * - readback-2, c603775, 3 threads
     - -275.2
     - -186.1
     - -14.6
     - 184,738
     - 26,732
   * - weights-1, 25550ce, 6 threads
     - -436.2
     - -233.1
     - -13.1
     - 186,162
     - 26,827

The paths that ended at ``grant_weight`` behind the register port's weight
cluster are gone, but the worst path is 161 ps worse. All of the 25 worst
endpoints start at one data counter of egress 0 and run through the same
three hops as in readback-2, only longer::

   -436.2  match.egress[0].credits.data[1][1] (121,238) -> match.grant_relative[0][5] (150,101)
   -413.7  match.egress[0].credits.data[1][1] (121,238) -> match.egress[0].credits.charge_size[5] (83,252)
   -394.9  match.egress[0].credits.data[1][1] (121,238) -> match.egress[0].tags.grant_weight[3] (143,251)

The counter sits in its slice at (121, 238). The credit compare of each pair
(``MAJ`` carry chain) is placed beside the queue summaries at (77, 135),
147 um away along x and y, because each compare has nine inputs from its
summary and one shared counter. The eligible bit returns to the slice's
least-tag select at (104, 220), and the grant registers that the accept
logic reads lie 165 um further on at (150, 101). The worst path carries 23
repeaters. In readback-2 egress 1 had the same shape: counter to compare
138 um, and its grant registers at (111, 110).

The weights change itself does not act on these hops. The difference between
the two runs is the placer's spread between netlists, which route-6 and
readback-1 already showed at about 150 ps. The loop needs a structure in
which the credit compare, the least-tag select and the grant registers no
longer sit in three places: each egress's compare needs its counters and the
head sizes of its 24 queues, which come from 12 summaries beside 12 SRAMs.

The 2,000 worst endpoints were read with a ``find_timing_paths`` session on
the placed database. No second placement of this commit was made.

Clock tree and global route
---------------------------

Both placements were taken through the clock tree of commit 76b2417 and the
global route with its repairs (``GLOBAL_ROUTE_REPAIR`` 1), side by side at
``FLOW_THREADS`` 6 and ``REPAIR_TNS_PERCENT`` 0: weights-2 continues
weights-1 in the main build folder, and rb-2 continues readback-2's placed
database (RTL c603775, placed before the slew repair with ``test_mode`` free)
in a build folder of its own. Both stages used the flow of 5ab1301.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
   * - weights-2, 25550ce
     - clock tree, 54 min
     - -443.2
     - -517.8
     - +8.1
     - 196,862
     - 28,263
   * - weights-2
     - global route with repairs, 82 min
     - -401.3
     - -441.8
     - -7.4
     - 202,931
     - 29,029
   * - rb-2, c603775
     - clock tree, 63 min
     - -275.5
     - -667.0
     - +6.8
     - 194,863
     - 28,115
   * - rb-2
     - global route with repairs, 90 min
     - -246.4
     - -590.1
     - -13.1
     - 200,711
     - 28,865

Both global routes end with a few cells over capacity (8 and 7, against
the stage's limit of 50) and repaired about 1,750 slew violations and
2,600 to 2,900 hold endpoints. The worst clock transition after the tree
stage is 55.9 ps on weights-2 (at ``gnt_desc[351]``) and 43.2 ps on rb-2,
both within 60 ps; route-7's tree reached 112.2 ps.

The weights in the slices gave the worse WNS at every stage, by 155 to
168 ps, and the lower TNS after the tree. WNS is the figure that the credit
loop has to close, so the change is not kept: commit ecc8fc7 puts the
weights back in the register port, and rb-2's global route is the database
that the next detailed route starts from.
