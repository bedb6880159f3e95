First placement of the full design
==================================

Run flow-1 placed the full design (RTL as of commit 545e20d with the top's
``TAG_WIDTH`` 8, ABC's default mapping) through detailed placement with
repair. It used a later version of the flow scripts than this tree holds:
the scan stitch builds location-based buffer trees for ``scan_en`` and
``test_mode``, and ``repair_design`` runs once at the slow corner before
timing repair. Those scripts have not landed yet, so this run cannot be
repeated from this commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at the slow corner (OCV, aging, scan flops)
     - WNS -702.2 ps, TNS -909.4 ns
   * - hold at the fast corner (ideal clocks, not repaired)
     - WNS -5.2 ps
   * - standard cells
     - 172,146, 24,203 um2, SLVT 4.2%
   * - utilization
     - 55.7% of the L's core
   * - floorplan check, ``check_placement``, supplies
     - clean
   * - early sign-off run on the placed database
     - PARTIAL, every judged item passing in both modes

Timing repair ran with ``REPAIR_TNS_PERCENT`` 0 (worst path only).
``repair_design`` at the slow corner took 63 minutes and added 22,421
buffers. The worst paths run from each ingress queue's flush state to the
SRAM write mask::

   ingress[5].queue.flush_egress[3] -> ingress[5].queue.ram.macro (wmask)  -702.2 ps
   ingress[2].queue.flush_egress[2] -> ingress[2].queue.ram.macro          -676.5 ps

About 1 ns of logic ends in one signal that drives all 64 mask pins along
the SRAM's pin edge. The slew repair first strung about 29 buffers along
that edge (-1,360 ps), and timing repair cut the chain down. The fix belongs
in the RTL: register the write mask per half next to the SRAM and take the
flush decision a cycle earlier. Hold at the SRAM inputs is left to the clock
tree stage.
