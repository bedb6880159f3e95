Open-1's route kept by iteration
================================

Open-1's global route database (RTL of a271ae7, flow of b0c3ed4) was routed
in detail again from its start by the detailed route stage of 020e31f, with
``make detail-route ROUTE_ITERATIONS=64 FLOW_THREADS=14``, the stage that
writes the database after every router iteration. The route could not end in
the session, so it was stopped in its third iteration and the second
iteration's database was kept with ``make detail-route-last-iteration``.

Iterations
----------

Pin access took 12 min and the whole set-up about 15 min. The iterations,
from the router's log:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Rip-up
     - Time
     - Processor time
     - Violations
   * - 0
     - every net, from its guides
     - 1 h 15 min
     - 14 h 2 min
     - 69,039
   * - 1
     - every net in each window with a marker
     - 2 h 27 min
     - 23 h 35 min
     - 14,555
   * - 2
     - as iteration 1, windows offset
     - stopped after 40 min, short of 30%
     - \-
     - \-

Iteration 0 gave the first pass's count exactly, as a run at a fixed thread
count should. Iteration 1 ran beside sign-off's clocks check (one thread)
and used up to 32 GB of swap. After it::

   [INFO DRT-0199]   Number of violations = 14555.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    220      0    113      0     38      0     66      0
   EOL                  0    907      0    129      0    143      0     19      0      5      0      1
   Metal Spacing      640    219      0   2165      0     90      0     91      0    268      0     63
   Recheck              8    407      0    277      0     28      0      3      0      0      0      0
   Short                0    496      8   2305      2     90      0     22      0     10      0      1
   eolKeepOut           0   4470      0    552      0    578      0     91      0     27      0      3

The end-of-line keep-out on M2 fell from 22,575 to 4,470 and the shorts from
9,122 to 2,934, most of them on M3. Wire length is 1,802,211 um against
1,805,824 um after iteration 0.

Going on from a kept iteration
------------------------------

On a routed database the router's own loop routes only unrouted nets in its
first three iterations, and each of them still visits the routing windows,
every window in the first and each window with a marker in the next two. With
markers across the die each visit costs about a full iteration here, so a
second run of the loop on iteration 1's database would spend some four hours
before it repaired a marker. The ECO stage therefore steps the router: one
visit of every window (rip-up of unrouted nets only), which routes the nets
that the repairs changed and finds the kept wires' markers, then the loop's
own iterations from the fourth, with their window sizes, costs and rip-up
modes. On the platform's gcd example the steps took a database with two
router iterations from 13 markers to none in one marker iteration, and a
database with one iteration from 49 to none, as the loop's second pass had
done. The steps write no database between iterations, so the ECO stage must
end within a session; its iteration count is ``ROUTE_ITERATIONS``.

Trunk report
------------

``make trunk-report`` on iteration 1's database fails as it did after one
iteration. The trunk wire on M6 and M7 is 8,572 and 8,514 um, and the wires
off every cell and pin outline on M2 to M5 grew from 7,225 to 8,460 (4,085 on
M5, 2,445 on M4, 1,298 on M3, 632 on M2), the longest 2.6 um. The jogs are
therefore the router's own, not a sign of the unfinished route, and the
trunk nets' pins need a layer rule or a pin access that the route keeps.

Final database
--------------

Iteration 1's database was finished without the ECO stage (``make final
ECO_STAGE=0``), and its GDS written by the same KLayout command as ``make
gds``. The final stage reported::

   slow setup wns -147.1 ps tns -18700.5 ps
   fast hold wns -17.3 ps tns -237.9 ps
   standard cells 203406, area 29290.0 um2, SLVT 27.6%

against -145.6 ps, -17.9 ns and -21.0 ps on the one-iteration database: the
second iteration's wires cost 1.5 ps of setup and 0.8 ns of TNS, and hold is
3.7 ps better.

Sign-off's LVS check on that GDS (``--only lvs``, 717 s) finds no open and
493 shorts, against 3,366 after one iteration::

   fail shorts: 493 shorts: VDD to VSS to _000061_ to _000116_ (the database has no metal on V8 at 53.036 234.917 um),
        _045331_ to ingress[5].queue.ram.write_address[4], _112225_ to _113488_, ... and 488 more

The group that joins both supplies stands at the same V8 array of the SRAM
grid as on the one-iteration database, where ``runs/supply_short.rst``
traced route-7's like group to signal wires across the grid's stack pads.

Sign-off's DRC check on the same GDS (``--only drc``, 1,312 s, the same 136
of 676 windows) finds 18 rule items broken against 21 after one iteration,
with far fewer markers: 88 of M4.S.2, 18 of M4.AUX.3 (196 before), 14 each
of M4.S.1 and M6.S.1 (262 of M6.S.1 before), 8 of M5.S.2 and a few of M5 to
M7 spacing and bends and V1.S.2, besides the V3 to V6 spacing and width
items that its summary line leaves to the report.

Not run
-------

The ECO stage, the whole sign-off run, its other checks and the own checks
other than the trunk report were not run on this database. Sign-off's clocks check on the one-iteration final database ran
through the session without ending, beside the route.
