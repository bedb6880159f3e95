Arbitration mends
=================

Two faults of the arbitration were mended in the RTL of a271ae7, each with a
bench case that fails on the RTL of 83fe889 and passes after the mend. The
bench runs at ``TAG_WIDTH`` 8 unless a width is named. Widths 8 and 12 were
also built and run apart from the sign-off command, in a scratch copy.

Declined egresses under full uniform load
-----------------------------------------

Under full uniform load (every egress enabled with infinite credits, limit
8, every weight 1, read-out one cycle after each grant, every ingress
offering 128-byte descriptors of class 0 or 1 to a random queue with a free
slot in every cycle that it holds a slot) an egress could be refused for
good. An ingress prefers egresses that it has declined, but ordered two
declined egresses by their lag, and an egress whose grants are never
accepted never moves its virtual time, so its lag stayed below that of a
declined rival at every match. Two declined egresses are now ordered by the
ingress's rotating pointer alone (``rtl/matcher.sv``).

The matching run now ends with that load for 1,000 cycles (seed 143, slots
returned one cycle late) and fails when a backlogged egress below its limit
has no grant accepted for more than 64 matches. The bound is measured, not
derived, since the pointer also moves on accepts that the waiting egress
takes no part in.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench case
     - Longer runs of the load
   * - 83fe889
     - ``egress 9 backlogged and below its limit has had no grant accepted
       for 65 matches since cycle 5282, bound 64``; with 12,000 cycles it
       has none to the end
     - over 64 matches in 17 of 900 runs of 6,000 cycles; refused for good
       in 2 of 56 runs of 30,000 cycles
   * - a271ae7
     - longest wait 8 matches (10 at width 12)
     - longest wait 46 matches in 900 runs of 6,000 cycles, 34 in 42 runs of
       30,000 cycles

Pairs that resume in an accept cycle
------------------------------------

A pair whose head summary, or whose releasing credit, became valid in an
accept cycle counted as backlogged at the edge that moved the virtual time,
and was clamped an eighth of the tag range behind it instead of raised to
it, so it claimed 128 credits of service that it never waited for. A pair
now also counts as idle in the cycle after it was idle
(``rtl/service_tags.sv``).

The credit stall run now ends with two resume cases beside ingress a's full
queue of 256-data-credit TLPs: bursts of 300 size-0 posted TLPs after idle
gaps, and size-0 non-posted TLPs released by an UpdateFC of 300 header
credits, each in both match phases. It fails when the resumed pair is
granted more than 264 times in a row. a's tag stands at most its stand-in
increment (65 units at width 8) ahead of the virtual time, and the resumed
pair adds a quarter unit per grant with up to three quarters of remainder,
so (65 x 4 + 3) + 1 = 264.

.. list-table::
   :header-rows: 1

   * - RTL
     - Longest run of grants to the resumed pair
   * - 83fe889
     - 265 at cycle 5,976 (5,994 at width 12), failing; without the bound a
       resume takes its whole burst of 300
   * - a271ae7
     - 253 and 256 (257 and 257 at width 12)

Checks restored
---------------

The three-flow case is held again to 80% of each flow's max-min share, and
its refill queues to back-to-back pops from the second pop on. Both miss on
the RTL of 83fe889 and of a271ae7 alike. A failing run stops the sign-off
command's coverage and mutants checks and drops that run's figures, so both
are measured as bench figures (``three_flow_share_pct``,
``refill_pop_gap_cycles``) held by goals of the sign-off configuration, as
the line rate is, and their misses stand in ``signoff/pending``:

- Over 600 matches ingress 6 to egress 2 is granted 228 times (76%),
  ingress 7 to egress 2 231 times (77%) and ingress 6 to egress 3 294 times
  (98%), against 240. The reference model gives 0.383 grants a match at
  this width. At width 12 each flow gets 257 or 258 (86%).
- In 4 of 24 refill queues (egress 5 from ingress 2, 8 from 5, 11 from 8, 2
  from 11) the third pop comes 6 cycles after the second. The ingress takes
  the competing egress's grant, and the declined egress then masks that
  ingress for one match.

The runs keep their own checks at the bounds of the match-level model, and
the refill queues fail their run on any gap over the 6 cycles that the RTL
gives now. A
check that misses prints its line and fails the run at its end, so the
checks after it in the same run still run.

Figures after the mends
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Load
     - 83fe889
     - a271ae7
   * - line rate, permutations
     - 12 phases of ingress i to egress i + phase, 100 TLPs of 128 bytes per
       ingress
     - 109.8%
     - 109.8%
   * - line rate, one hot ingress
     - ingress 0 at weight 16 to every egress, all 144 pairs backlogged on
       their posted queues, 2,500 matches
     - 52.2%
     - 53.6%
   * - line rate, uniform
     - 360 posted TLPs per ingress to random egresses (seed 1), 250 matches
     - 69.0%
     - 70.7%
   * - matched fraction, uniform
     - 220 posted TLPs per ingress (seed 11), 200 matches
     - 75.5%
     - 76.5%
   * - matched fraction, hot ingress
     - ingress 0 at weight 16 with 260 TLPs over the egresses, the others
       160 random, 200 matches
     - 47.4%
     - 46.3%
   * - lowest egress, random hot ingress (scratch run)
     - an ingress drawn per seed at weight 16, both queues of every pair
       kept full, 128-byte TLPs, infinite credits, 50,000 cycles, 16 seeds
     - 53.4%
     - 52.5% (seed 1, ingress 2 hot)

At width 12 the mends take the lowest egress under the last load from 52.4%
to 45.5% (49.7% with the accept mend alone, 50.7% with the tag mend alone),
and the bench's hot-ingress line rate from 58.8% to 57.9%.

Not run and weaknesses
----------------------

- Gate-level simulation of the new cases was not run. The test command on
  the mended RTL passes bench, coverage (868 of 870 lines, 358 of 361
  branches) and mutants (29 of 30, 18 of 20). Its first run after the
  change left a comparator mutant of egress 8's least-tag select alive,
  which a credit stall case of two pairs a few tag units apart at every
  egress now catches, for 12 of the 66 pairs of an egress.
- The reference model still orders two declined egresses by lag. With its
  option of a pointer that steps every match, the mended order starves six
  flows of the hot ingress, so the model was left as it was, and the cases
  that it generates do not follow the mended order.
- The 64-match bound is a measured figure with about 1.4 times margin.
- The weighted-share check's tolerance (up to 1.44 on a share of 0.75) is
  wider than the shares that it checks, so it cannot fail.
- The bench takes 51 s against its 40 s budget.
