Second match round
==================

One grant-accept round per match leaves the grant logic idle in the accept
cycle and the accept logic idle in the grant cycle. A trial on the RTL of
6d61726 used both halves for a second round, overlapped with the next match.
In the accept cycle of match k every egress makes an early grant for match
k+1 from the state before the accept, leaving out the ingress of its own
grant in that accept and its masked ingresses. In the grant cycle of match
k+1 the accept comparisons reserve one early grant at each ingress, where its
egress still has the credits, is below its read-out limit and, if it was
accepted at the edge before, does not pass over a pair whose tag is still
the least. Egresses without a reservation make the main grants from the state
after the accept and leave out every ingress that an early grant addresses.
A reserved grant holds its registers behind a clock gate of its egress until
the accept, because a load enable would have put a mux behind the grant.

The trial is kept on the ``line-rate`` branch of the repository (commits
9731f8d to 873d4f4) and is not on main. Its bench figures, from
``signoff run --only design,bench`` and single bench runs of the same build:

.. list-table::
   :header-rows: 1

   * - Figure
     - One round (6d61726)
     - Two rounds, committed cases
     - Two rounds, cases from a two-round reference model
   * - line rate, permutations
     - 109.8%
     - 109.8%
     - 109.8%
   * - line rate, one hot ingress, every pair backlogged
     - 52.2%
     - 66.3%
     - 87.3%
   * - line rate, uniform random, every queue backlogged
     - 69.0%
     - 95.8%
     - 95.8%
   * - matched fraction, uniform / hot
     - 75.5% / 47.4%
     - 89.8% / 71.6%
     - not run
   * - grant latency at an empty queue
     - 7 cycles
     - 7 cycles
     - not run
   * - bench runs passing
     - 12 of 12
     - 12 of 12
     - workload and fairness (the other cases are unchanged)

The hot load's descriptor supply and its per-pair grant bounds come from the
reference model (``model/reference.py``), which makes one round per match.
Each ingress is given 8% more descriptors than the model's rate needs, so a
matcher that serves faster than the model empties the weight-1 queues inside
the window and the load is no longer backlogged. That caps the hot figure at
66.3% with the committed cases. With the model changed to the two-round rule
and the cases generated again (outside the repository), the hot load reached
87.3%. Two rounds are therefore short of the target on both backlogged loads.
A third round would need a further grant or accept pass, and with this rule
both are busy in every cycle.

A generic Yosys synthesis of the matcher with ``TAG_WIDTH`` 8 gave 148,337
cells before and 152,334 after (15,336 and 15,588 flops and latches). The
trial adds one clock gate for each egress's grant registers and an 8-bit
register for each egress. No mapped synthesis or timing run was made on it.
Its new paths are the reservation into the grant registers' clock gate
enables and into the masks, and the main grants' exclusion into eligibility
(three gate levels from registers). Clock gate enables already lead the
failing paths after the clock tree (``runs/threshold_flavour.rst``), so this
enable is a timing risk that only a placement would show.

The trial was not merged because it does not reach the line-rate target,
adds untimed paths to the match loop, and would restart the physical runs
from synthesis. Coverage, mutants, gate simulation and the Murphi models were
not run on it, and the review table was not brought up to date for it.
