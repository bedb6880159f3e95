Flow through global placement in CI
===================================

Run ci-1 is ``.ci/run`` on a fresh clone of commit d212d59. Synthesis,
floorplan, power grid, global placement and scan stitching passed, and so
did the test command and the long-life set-up's refusal of a loosened kit.
The floorplan check failed on the global placement itself::

   FAIL notch: 90 instances inside it, such as ['_146830_', '_146831_', '_146832_']
   FAIL keep-outs: 562 cells inside macro keep-outs
   check_floorplan: 2 failures

Global placement spreads cells by density and does not yet keep them off the
notch and the SRAM halos. They leave both when they are put on rows. The CI
checks therefore read a copy legalized by ``detailed_placement`` (45 s),
on which the check passes::

   outline: side 246.240 um, notch 98.280 um
   utilization: 54.0% of the L's core (45045 um2), 41.5% of the bounding box
   macro ingress\\[0\\].queue.ram.macro: MY at (13.824, 198.720), pins east
   scan: chain 15 reg_clk 73 flops
   flavours: 0 of 149743 cells SLVT (0.0%)
   check_floorplan: 0 failures

The early sign-off run on the stitched database passed every item it judges,
with 96,329 timed endpoints::

   PASS  exceptions   3 of 3 items passed, 351 s
   PASS  constrained  19 of 19 items passed, 352 s
   PASS  sdc          23 of 23 items passed, 354 s
   SIGNOFF PARTIAL egress_scheduler (not signed off): 5 passed

Run ci-2, ``.ci/run`` on a fresh clone of commit 1e63f85 with these
changes, passed every step (``ci: 5 passed, 0 failed``). The whole script took
about 33 minutes on this machine, over the 20 minutes aimed at. Synthesis (about 6 minutes) and the early run (about 6 minutes) are
the largest steps. Not judged here: timing after repair, which needs the
detailed placement stage.
