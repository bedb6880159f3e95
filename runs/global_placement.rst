Global placement
================

The first run of the flow on the full design (trial-1) placed globally in
timing-driven and routability-driven mode. Its first timing-driven step, at an
overflow of 0.65, ran for 65 minutes without finishing and was stopped::

   280 |   0.6522 |  1.137138e+06 |   +3.72% |  2.31e-08 |
   [INFO GPL-0100] Timing-driven ...

At 170,000 instances every timing-driven step repairs the whole design
virtually. The stage also removed the synthesis buffers first, which left the
reset, scan enable and clock gate enable nets with up to 22,000 pins each. The
detailed placement of the next run (trial-2) then spent over 40 minutes in
the parasitic reduction of those nets before its first repair, and was
stopped too.

Fix: global placement runs without the timing-driven mode, the synthesis
buffers are kept, and the ports are buffered before placement. Timing is
repaired after global placement, at both corners. trial-2 then placed globally
in about six minutes:

.. list-table::
   :header-rows: 1

   * - Run
     - Mode
     - Global placement time
   * - trial-1
     - timing and routability driven, synthesis buffers removed
     - stopped after 65 min
   * - trial-2
     - plain, synthesis buffers removed
     - about 6 min

The early sign-off run on trial-2's global placement passed every item that
it judges (lock, placement taps, SDC, constraints, exceptions), with 50,334
timed endpoints. Two ``set_max_delay`` exceptions on the scan ports matched no
path there, because the chains were not yet stitched.
