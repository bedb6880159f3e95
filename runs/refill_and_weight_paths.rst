Refill and weight-write paths
=============================

Run main-2 placed the RTL of c603775 again on the current flow, at
``FLOW_THREADS`` 8 and with timing repair over every violating endpoint
(``REPAIR_TNS_PERCENT`` 100, the flow's default), where main-1 repaired the
worst path only. It ended at -171.7 ps against main-1's -163.9 ps, so the
wider repair gained nothing. Repair took the worst path from -370.8 ps to
-175.6 ps with 1,653 resized cells and 75 buffers, and then stopped with
8,429 endpoints still failing.

Two of the groups that main-1 had left were each one register-to-register
hop with logic in front of a net across the die.

- Refill valid. Each ingress queue formed its refill valid from the pop seen
  one cycle late, through a 24-way look-up of the queue counts, and the net
  reached the 24 queue summaries of that ingress in all twelve slice regions.
  After ``repair_design`` the worst of these paths read::

     ingress[7].queue.popped_valid -> count look-up (375 ps) -> 15 repeaters (800 ps)
       -> match.ingress[7].queue[8].posted.summary.slot[1].entry[7]           -338.2 ps

- Weight write. The core's access strobe is formed from the handshake reset,
  the core reset, ``busy`` and the decoded state, and it enabled all 576
  weight bits, which placement puts in the slices that read them::

     register_reset_core.stages[2] -> access strobe -> weight bit of egress 11   -143.6 ps

Commit 65995f9 registers the refill valid in each ingress queue, formed one
edge ahead from the counts that the queue will hold when its pop is seen, so
the cycle behaviour is unchanged. It also gives each egress a strobe register
for ``WEIGHT`` writes, loaded at the access edge. The weight is written one
edge later from that strobe, and the pair's tag restart one edge after that,
so the weight and its restart keep their order (the register access table
of the specification). Commit 6d61726 then splits the refill valid into one
register for each egress slice, which tests only the two queues of that
egress.

.. list-table::
   :header-rows: 1

   * - Detailed placement
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
     - SLVT
     - Logic cells after synthesis
   * - main-2, c603775, 8 threads
     - -171.7
     - -338.1
     - -14.4
     - 192,922
     - 28,207
     - 3.4%
     - 147,824
   * - refill-1, 65995f9, 6 threads
     - -234.3
     - -335.3
     - -14.4
     - 194,224
     - 28,422
     - 3.9%
     - 148,360
   * - refill-2, 6d61726, 4 threads
     - -161.5
     - -231.9
     - -14.2
     - 192,559
     - 28,156
     - 4.2%
     - 148,880

The logic cells are those of the sign-off size check, whose limit is 150,000.
The failing endpoints of each placed database fall into these groups
(``report_checks -format end`` of the ``clk`` group at the slow corner with
placement parasitics, sorted by ``flow/endpoint_groups.py``; worst slack in
ps, failing endpoints, their total in ns):

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - main-2
     - refill-1
     - refill-2
   * - grant registers
     - -171.7, 305, -23.4
     - -234.3, 392, -40.6
     - -161.5, 377, -29.4
   * - NP grant numbers
     - -171.5, 96, -3.3
     - -202.7, 109, -6.7
     - -152.4, 126, -7.5
   * - summary clock gate enables
     - -137.2, 223, -11.1
     - -185.5, 286, -20.7
     - -145.0, 264, -14.9
   * - summary valid and pointer
     - -150.0, 614, -28.2
     - -194.2, 833, -51.3
     - -151.8, 654, -35.2
   * - summary entries
     - -144.0, 3,072, -143.9
     - -79.0, 1,225, -42.5
     - -125.5, 616, -22.2
   * - credit counters
     - -120.4, 766, -31.6
     - -136.7, 699, -31.6
     - -155.7, 761, -40.5
   * - tag and weight registers
     - -143.6, 1,260, -56.5
     - -171.5, 1,178, -64.8
     - -152.3, 1,273, -60.3
   * - pop registers
     - -55.9, 38, -0.9
     - -189.3, 112, -3.8
     - -69.0, 38, -1.0
   * - other
     - -106.0, 1,696, -39.3
     - -106.0, 2,599, -73.2
     - -158.8, 1,410, -20.9

The summary entries, which the refill valid reached, fell from 3,072 failing
endpoints and -143.9 ns to 616 and -22.2 ns, and the total slack of the
design by 31%. The worst path out of ``register_reset_core.stages[2]`` into
the core is now an ENABLE copy at +126.9 ps on refill-1, where main-2's was
the weight bit above at -143.6 ps.

The worst slack did not follow. The grant cycle (credit counters through the
least-tag select into the grant registers) and the accept loop (grants
through the accept into the pops, the NP grant numbers and the summaries'
clock gate enables) lead every run, and they moved by up to 60 ps between
runs whose RTL differs only outside them (refill-1 against main-2 and
refill-2). The worst slack of one run is therefore no measure of changes
elsewhere, and the groups above are. On both loops ABC maps the 8-bit tag
and credit compares as a ripple of majority cells (260 to 390 ps), and
repeaters take a further 300 to 400 ps.

On refill-2 the new registers cost a path of their own (``other`` above)::

   ingress[0].queue.popped_select[10] -> next counts (690 ps)
     -> 515 ps of repeaters -> ingress[0].queue.refill_valid[10]              -158.8 ps

The placer puts each register beside the summaries that it drives, so its
input crosses the die. Run refill-3 (a trial on 65995f9 that is not kept, 8
threads) took each queue's count test from its count register to the
queue's own summary, where the pop register meets it, in place of the
registered refill valid. Synthesis gave 162,309 cells, 824 fewer than
refill-2. Placement ended at -233.3 ps and -283.7 ns (hold -15.2 ps,
195,291 cells, 28,605 um2, SLVT 3.9%). The refill registers' path is gone,
but the summary entries came out at -88.7 ps over 1,008 endpoints (-34.6
ns), and the grant and accept loops again led at -219 to -233 ps. The
change is not adopted, and refill-2 is the current RTL.

Two synthesis trials on c603775, in a scratch folder and not placed, bear on
the compares. Mapping the whole design with the platform's delay script gave
152,293 gates in ABC's count against 135,288, with a longer critical path
(870 ps against 848 ps in ABC's own model). Mapping only the least-tag
select and eligibility cones with it first, at a 500 ps target, gave 156,517
gates. Both are beyond the 1,120 logic cells left under the size limit.

Not checked: the clock tree, routing, and hold beyond the ideal-clock
figure. The clock tree stage of refill-2 was started at 6 threads with
the default setup repair over every failing endpoint, and was stopped
after 1 h 55 min still inside that repair, so it gave no figures. The
earlier trees repaired the worst path only (``REPAIR_TNS_PERCENT`` 0). The three runs used different thread counts, which main-1 and
summary-a had shown to give the same result to the digit.
