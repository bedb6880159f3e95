Credit read-back in the matcher slices
======================================

Runs readback-1 and readback-2 placed two versions of the credit read-back
under make in their own build folder, at ``FLOW_THREADS`` 3 and
``REPAIR_TNS_PERCENT`` 0, beside route-7. Both give a CREDIT read the
counters of the cycle in which the core performs the access, as before, and
every bench run passes with unchanged figures.

Readback-1 (commit f49553a) holds the class that the decoded address selects
in a 30-bit register in each egress slice of the matcher, so the credit
counters drive nothing outside their slice. Its select came from the
register port's decode registers, whose fanout into the matcher drew them
and the ENABLE write path towards the notch's inner corner: 15 of the 40
worst endpoints were ENABLE copies (-156 to -170 ps) behind eleven repeaters
from the core reset synchronizer.

Readback-2 (commit c603775) loads each slot at every edge under a select of
its own (36 registers, one for each egress and class, loaded with the
decoded address), and a slot holds zero unless addressed, so ``read_data``
ORs the twelve slots. Synthesis gave 162,377 cells, 24,727.8 um2 and
147,824 logic cells in sign-off's size check (3e43612: 162,174 cells,
24,675.8 um2). The die side stays at 259.20 um (45.61% of the L's core).

.. list-table::
   :header-rows: 1

   * - Detailed placement
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
   * - route-6, RTL of 3e43612, 8 threads
     - -308.6
     - -418.3
     - -14.1
     - 185,177
     - 26,724
   * - readback-1, f49553a
     - -215.3
     - -307.7
     - -13.6
     - 185,659
     - 26,770
   * - readback-2, c603775
     - -275.2
     - -186.1
     - -14.6
     - 184,738
     - 26,732

Readback-2 is kept, since it takes the ENABLE copies out of the worst 40
(their worst is -61.9 ps) and has less than half of route-6's TNS. Its WNS
is 60 ps worse than readback-1's, within the spread of about 150 ps between
placements that route-6 showed. Of its 40 worst endpoints 29 are in the
credit loop, 8 in the accept loop and 3 start at queue summaries::

   -275.2  egress[1].tags.grant_weight[2]      from egress[1].credits.data[2][1]
   -232.1  egress[1].credits.charge_size[7]
   -212.2  grant_relative[0][12]

Egress 1's counters now sit in their slice, with their read-back slots
beside them. The worst path still has 20 repeaters (about 660 ps), because
two other ends of the loop are pulled away. Every egress's weight registers
(576 in all) lie in one cluster at the inner corner, and the grant select
for ``grant_weight`` follows them, which costs the last five buffers. The
eligibility compare sits near the queue summaries, about 150 um from the
counters. Weights kept in their own egress slice are the next change; it
has not been made or placed. The new read-back paths meet timing (address
to select registers +417 ps, counters to slots +588 ps, slots to
``read_data`` +188 ps).

The 15 worst endpoints were read with a ``report_checks`` session on the
placed database, since the stage's report lists ten paths a group. No
clock tree or route was run on either version.
