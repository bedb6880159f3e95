Detailed placement with repair
==============================

Run trial-4 (RTL of commit c849d82, ``TAG_WIDTH`` 8, ABC's default mapping)
reached global placement and scan stitching like ci-1, then started the
detailed placement stage: ``repair_design``, detailed placement, and
``repair_timing`` at the slow and fast corners. Its ``repair_design`` was
still running after 50 minutes, with the stage log still empty, and the
stage had not finished when this pass ended. A stack sample showed the time
going into the delay calculation of each net that it repairs::

   rsz::RepairDesign::repairNet(...)
   sta::GraphDelayCalc::findDelays(int)
   sta::GraphDelayCalc::findCheckEdgeDelays(sta::Edge*, sta::ArcDelayCalc*)

A separate trial of ``repair_design`` alone on an earlier global placement
listed 66,468 nets to repair at the start and worked through about a thousand
of them every ten seconds, most of them slew and capacitance misses against
the 100 ps data transition limit on a 246 um die. The placed slack at the
slow corner is therefore not measured yet, and the RTL has had no change
from placed timing.

Next: give the SDC a fanout limit so that the reset, scan enable and clock
gate enable nets are buffered as trees before the repair, repair the
electrical misses once at the slow corner only, and read the placed paths
before any further RTL work.
