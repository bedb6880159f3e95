Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below gives the failing case, its severity, the fix taken into the
specification, and the test or run that covers it. A run name such as
``test=workload`` is a run of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - One grant-accept round per match. With equal weights, ingress 0
       backlogged to egresses 0 and 1 and ingress 1 to egress 1, egress 1
       grants ingress 0 at every match, ingress 0 always takes egress 0, and
       ingress 1 starves. With one hot ingress, one grant is made per match.
     - serious
     - An egress whose grant was declined masks that ingress in the next
       match, and ties rotate. A second round was left out (about 12,000
       cells and a comparator level in both cycles). The line-rate claim is
       limited to traffic that admits a full matching, and the matched
       fraction under uniform random and hot-ingress traffic is measured.
     - ``test=matching`` (three-flow case, hot ingress, uniform random)
   * - DR2
     - Summaries refilled through registered crossings pop a single flow at
       P, P+2, P+6, P+8, which is 73% of line rate.
     - serious
     - The pop drives the SRAM read address directly, and the SRAM data loads
       the next summary and the ``gnt_`` register in the following cycle,
       with a bypass into head.
     - ``test=workload`` (``egress_line_rate_pct``), pipeline model
   * - DR3
     - A posted write popped in the cycle a read of the same pair is taken.
       The read counts the write as ahead of it and waits for a grant that
       never comes.
     - serious
     - Each non-posted descriptor records how many posted/completion
       descriptors of its pair are ahead of it, counting pops in flight.
     - ``test=ordering``, pipeline model
   * - DR4
     - A non-posted queue for a credit-starved egress fills, the next read
       waits in the input register, and every write of that ingress stops.
     - serious
     - ``ing_full`` per queue, registered and exact, so the link layer offers
       only descriptors whose queue has room.
     - ``test=ordering`` (starved non-posted egress beside full-rate posted
       traffic)
   * - DR5
     - With 10-bit tags and 128-byte TLPs, weights 5 to 15 give the same
       increment, so weights 15 and 5 share 50/50.
     - serious
     - Each pair carries the remainder of cost over weight, so shares are
       exact at any width.
     - ``test=fairness`` (weights 15 and 5 held to a share of 0.75 within
       0.017)
   * - DR6
     - A pair credit-stalled while the virtual time moves 600 units reads 424
       units ahead on release and keeps its old tag.
     - serious
     - Idle and credit-stalled pairs follow the virtual time, other pairs are
       held within an eighth of the tag range behind it, and tags are set on a
       weight write and an egress enable.
     - ``test=credit_stall``
   * - DR7
     - A queue that can never be granted (weight 0, disabled egress, read-out
       limit 0) holds the input register and stops every egress of that
       ingress.
     - serious
     - Weights are stored minus one, descriptors for a disabled egress are
       dropped with a credit return, disabling flushes, and the read-out
       limit is stored minus one.
     - ``test=link_down``
   * - DR8
     - Re-enabling an egress reloads its initial credits while TLPs are in
       flight. A core reset in mid-traffic leaves read-outs and credits of
       purged descriptors unaccounted.
     - serious
     - Enable and disable are link up and down. Credits are written only while
       disabled, ``ufc_`` and ``rdo_`` are ignored while disabled, a core
       reset is switch-level, and a stray read-out is ignored and counted.
     - ``test=link_down``, ``test=resets``, message model
   * - DR9
     - A register-domain reset after the core has written makes the access
       look abandoned, and a core reset during a handshake can repeat it.
     - serious
     - The core acts on a request toggle whose state is reset only with the
       register domain, so an access is performed at most once and a core
       reset neither repeats nor loses it.
     - ``test=resets``
   * - DR10
     - A 32-bit read-out limit and returns that wait for the ``crd_`` arbiter
       let more than 8 TLPs be outstanding.
     - serious
     - The limit is three bits (1 to 8) and a TLP is outstanding until its
       credit return is sent. A waiting drop return holds ``ing_ready`` low.
     - ``test=readout``
   * - DR11
     - Dispatch of slot 0 while slot 2 of the same word is written relies on
       undefined SRAM behaviour, and the kit's model has the wrong ports.
     - serious
     - A word is never read and written in one cycle, a colliding write waits
       in a write buffer that also serves refills, and the project's SRAM
       model returns unknown data on a collision.
     - ``test=workload``, ``test=ordering``, pipeline model
   * - DR12
     - A registered ``ing_ready`` is still high at the edge after ``rst_n``
       falls, so a descriptor is taken and lost.
     - serious
     - The asynchronously asserted reset forces ``ing_ready`` and ``reg_ack``
       low, with a written timing exception.
     - ``test=resets``
   * - DR13
     - The trunk report as first defined could never be clean, because every
       clock cell pin is on M1.
     - serious
     - A trunk segment is routed wire between via stacks. Via stacks to pins
       within a cell's footprint are listed apart and allowed.
     - trunk report (open: needs the clock tree)
   * - DR14
     - The unit table added to 62,800 cells, not 55,000, and the die side
       came out near 177 um.
     - serious
     - Credit limits go straight into the counters, the table was recounted,
       and ``TAG_WIDTH`` is set at the first synthesis.
     - first synthesis record in runs/
   * - DR15
     - A 10% derate on the SRAM's typical view is too small at end of life,
       since the kit's slow-to-typical ratio is 1.30 to 1.40.
     - serious
     - The long-life set-up derates the SRAM by the kit's slow-to-typical flop
       ratio times OCV and aging, and by the fast-to-typical ratio at the fast
       corner.
     - long-life set-up report, SRAM paths in the placed timing report
   * - DR16
     - ``ICGx1`` reaches 60 ps at about 4.8 fF at the slow corner, about 7
       flops.
     - minor
     - Clock gates map to ``ICGx4`` or larger under a fanout limit, and the
       don't-use entries for clock-gate and scan cells are lifted.
     - clock transition after the clock tree (open)
   * - DR17
     - With three SRAMs side by side the middle one's pin edge faces a
       neighbour's back.
     - minor
     - Each pin edge faces a gap of at least 5 um.
     - floorplan check, congestion at global route
   * - DR18
     - The crossing rule contradicted the latency table, and UpdateFC timing
       was unstated.
     - minor
     - The latency table lists every register, the two SRAM paths are named
       single-cycle paths, and UpdateFC is registered at the notch and at the
       tracker.
     - ``test=latency``, placed timing report
   * - DR19
     - Class 3 names no credit pool, an excess UpdateFC is undefined, and an
       update for an infinite class is undefined.
     - minor
     - Class 3 is dropped and counted with no return, counters saturate and
       count the excess, and an infinite counter ignores updates.
     - ``test=errors``

Later architecture changes
--------------------------

These changes were made after the review, during model checking, RTL and
testbench work, and were reviewed in the same way against the requirements
and the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR20
     - Flows 6 to 2, 6 to 3 and 7 to 2 at equal weights: egress 3's only
       candidate is ingress 6, its virtual time never moves, the pair keeps a
       lag of zero, and ingress 6 always takes egress 2. Egress 3 is masked
       exactly in the matches where egress 2 serves ingress 7, so it is
       declined for ever.
     - serious
     - An ingress prefers the next grant of an egress that it declined
       before and has not accepted since.
     - ``test=fairness`` (three-flow case, within the fewest and most grants
       of the match-level model in any 600 matches, widened by the tag bound)
   * - DR21
     - Non-posted ordering by an enqueue number stored in the non-posted
       descriptor deadlocks once a posted descriptor taken after a
       non-posted one is granted first.
     - serious
     - The non-posted enqueue number travels with the posted and completion
       descriptors, and the non-posted head waits while the posted head
       carries the current non-posted grant number.
     - message model, ``test=ordering``, ``test=link_down``
   * - DR22
     - The exact increment (a division by the weight) does not fit in the
       accept cycle at the slow corner with aging.
     - serious
     - The served pair takes a stand-in tag that is never below the exact
       one for one grant cycle, while the exact increment is computed over
       two cycles.
     - ``test=fairness`` (single-egress shares within the tag bound of the
       specification's Test section)
   * - DR23
     - The first synthesis counted 147,036 cells against a plan of 50,000
       (63,000 in the unit table), so the die side is 246 um, not 175 um.
     - serious
     - ``TAG_WIDTH`` set to 8, the planned size corrected to the count, and
       the die derived from it. The area of the summaries and ingress queues
       is open.
     - first synthesis record in runs/

Second review
-------------

A second review of the plan against the requirements worked the cases below
through it. Each was then run on the design as a directed test.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR24
     - A read waits for non-posted credits and a later write of the same
       pair is granted past it. Under the plan's rule the read needs a
       posted grant number that the write has already moved on, so with no
       more posted traffic it is never granted.
     - serious
     - Already handled by the rule of DR21. The design grants the read as
       soon as credits arrive.
     - ``test=ordering`` (ten rounds of one or two reads passed by a write,
       which wrap the three-bit numbers)
   * - DR25
     - Every pair backlogged with 128-byte TLPs and ingress 0 at weight 16
       everywhere. Most egresses grant ingress 0, one grant is accepted and
       the rest mask it, so an egress is matched in about half the matches.
       Uniform random destinations with every queue backlogged are matched
       in about three quarters. Both fall short of line rate, which the
       requirements claim for 128 bytes and up.
     - serious
     - Open. The line-rate target now covers every load, as the
       requirements do. Further grant-accept rounds overlapped with later
       matches would be needed. Over draws of the two loads the lowest egress
       reaches 50.6% to 57.9% and 72.1% to 97.1% of line rate.
     - ``test=workload`` prints ``egress_line_rate_pct``, the lowest over
       the permutation, hot-ingress and uniform loads, and sign-off's goal
       of at least 100% fails on it
   * - DR26
     - The link layer must register ``ing_full`` before using it, so reads
       sent back to back to a queue with one free place for a
       credit-starved egress overrun it. The next read waits in the input
       register and the writes behind it stop.
     - serious
     - ``ing_full`` replaced by registered ``ing_free`` slot returns. The
       link layer counts four slots per queue and offers a descriptor only
       while it holds one, so a full queue never stops the port, however
       late the link layer acts.
     - every run (each slot returned once and in time); ``test=ordering``
       (two more cycles of link-layer delay, reads sent back to back with
       one slot left)
   * - DR27
     - An egress at its read-out limit of eight is disabled. The plan
       ignored ``rdo_`` until the next enable, so the crossbar's reports
       were lost, the credits never returned and the egress stayed at its
       limit after the enable.
     - serious
     - ``rdo_valid`` is taken whether the egress is enabled or not, and the
       crossbar reports every granted TLP, sent or discarded. Granted TLPs
       stay outstanding through a disable and return their credits once.
     - ``test=link_down`` (reports while disabled, and reports only after
       the enable with the egress held at its limit until then)
   * - DR28
     - In the hot-ingress load ingress 0 reaches each egress about once in
       twelve matches, so its tag falls ever further behind the virtual
       time. Past half the tag range the signed compare reads it as far
       ahead and starves it.
     - serious
     - Already handled by holding every backlogged tag at most an eighth of
       the range behind the virtual time. The test bounds the grants that
       other pairs can take between two grants of a backlogged pair from
       that window.
     - ``test=workload`` (2,500 matches with 128-byte TLPs, in which the
       lag of ingress 0 would pass half the range, and 1,000 matches with
       4 KB TLPs, in which the virtual times pass the range ten times)
   * - DR29
     - After an odd number of accesses a reset of one clock domain alone
       leaves the two ends of a request toggle out of step. A register port
       reset then makes the core perform an access with whatever the pins
       show, and a core reset makes it repeat the last one.
     - serious
     - Already handled by the interface, which allows an access only between
       a rise of ``reg_req`` and the rise of ``reg_ack``, and exactly once.
       The design performs no extra or repeated access.
     - ``test=resets`` (each reset alone after an odd and an even number of
       accesses, the pins changed with ``reg_req`` low, an access in the
       first cycle after each reset)
   * - DR30
     - The write mask of each ingress SRAM came from about 1 ns of logic,
       starting at the flush state, and one net drove all 64 mask pins along
       the SRAM's pin edge. After the first placement this path (flush state
       of ingress 5 to the mask) had a setup slack of -702 ps at the slow
       corner, and slew repair first strung about 29 buffers along the pin
       edge.
     - serious
     - Registered SRAM write path with advance read. Every SRAM write input
       comes from a write register, with one mask register per half, loaded
       one edge ahead from the input register or a one-entry write buffer.
       The flush read is chosen a cycle ahead from registers. An entry two
       places behind its queue's head is written in phase 1, and when the
       buffer holds another such entry, phase 1 reads the newer one's word
       in advance and a pop of that queue takes its handle from that read
       with the read port idle. The read-data selects are registered in the
       pop cycle. The write lands at edge 3 (edge 5 at the latest), before
       the earliest read of the entry at edge 6. The write stays off the
       grant path, which is still at most 8 cycles (``test=latency``
       measures 6). Placement timing of the new path has not been run yet.
     - pipeline model (5,966,592 states, no error, and a same-word read and
       write once the advance read is taken out); every testbench run,
       since the SRAM model returns unknown data on a same-word read and
       write. ``test=workload``, ``test=latency`` and ``test=matching`` take
       141, 12 and 10 pops from the advance read, counted with a probe
       bound into the bench build
