SRAM row bridges
================

The M8 mesh of the earlier grid study left the static drop at the west
column of the SRAM field well above the 2% limit (12.6 mV on each rail). This
study finds where that drop builds up on the placed database of slvt-4 and
changes the grid there. The grid stage now continues each SRAM's own M8
straps across the column gaps of its row, and widens the SRAM straps and the
M9 straps. The estimated drop falls from 11.1% to 5.4% on VSS and from 5.1%
to 3.1% on VDD, with no further track on M3 to M7. Both rails remain above the
limit.

Estimate
--------

The estimate is an OpenROAD session on a copy of slvt-4's ``4_place.odb``
(four threads, 3.6 GB, about seven minutes for both nets). It reads the flow's
slow-corner Liberty files (LVT and SLVT at SS, and the SRAM's), both clocks at
their periods, the platform's layer and via resistances with M8 and M9 as in
``check_supplies``, and a default input activity of 0.1. The feed points of
``signoff/feed_points.toml`` are 1.6 um squares on M9::

   set_power_activity -input -activity 0.1
   set_pdnsim_inst_power -inst $sram -power [expr {6.48e-3 - $liberty}]
   set_pdnsim_net_voltage -net VDD -voltage 0.63
   analyze_power_grid -net VSS -corner slow -vsrc VSS.vsrc -voltage_file VSS.csv

Note that ``analyze_power_grid`` adds a power given by
``set_pdnsim_inst_power`` to the instance's Liberty power instead of
replacing it. Each SRAM is therefore given 6.48 mW less its Liberty power
(4.99 mW at this activity), because setting 6.48 mW would draw 11.47 mW. The
standard cells draw 196 mW at this activity. Every figure here is an
estimate, made on a placed database with the kit's SRAM model.

A changed grid is built in the same kind of session on the placed database.
``pdngen -ripup`` removes the grid, the grid part of ``flow/pdn.tcl`` with
``flow/power_mesh.tcl`` and its settings lays the new one, and
``flow/feed_points.py`` derives its feed points. The grid built this way
matches the grid stage's own ``3_pdn.odb`` in every layer's area and every
cut count.

To find the layers that carry the drop, each layer's resistance was halved
in turn. The drop then falls by about half that layer's share. The figures
after the change were taken on the grid without the stubs described below,
which move the worst drop by less than 0.5 mV.

.. list-table:: Fall of the worst drop with one layer at half resistance (mV)
   :header-rows: 1

   * - Layer
     - VSS, before (70.1)
     - VDD, before (31.9)
     - VSS, after (33.5)
   * - M8
     - 15.6
     - 3.1
     - 7.5
   * - M9
     - 17.3
     - 9.4
     - 6.4
   * - V8
     - 1.3
     - 0.7
     - 1.2
   * - M4
     - 1.2
     - 1.3
     - 1.1
   * - M1, M2, M5, V1 to V7
     - 0.5 or less each
     - 0.5 or less each
     - 0.5 or less each

Cause
-----

The VSS drop is lateral. The VSS bumps nearest the field are at x = 50 um,
and their pads cover the M9 straps at 46.36, 51.76 and 57.16 um. No VSS bump
lies further west, so the current of the first two SRAM columns and of the
cells around them flows east on M8 and then along the M9 straps to the feed
points. M8 and M9 carried nine tenths of the 70.1 mV at the SRAM of
ingress 9. M8 was continuous only in the channels between the SRAM rows,
where the mesh straps lie on the rails. Each SRAM's M8 straps ended at the
macro, so the 28 um height of every SRAM row carried no current east.

VDD bumps lie over the first two columns (x = 21.36 to 32.16 um), so the VDD
drop is mostly the M9 straps gathering current towards the three feed points
of each pad. The worst VDD point was the SRAM of ingress 5 in the third
column, between two columns of VDD bumps.

Changes
-------

The grid stage makes three changes, all on M8 and M9.

1. Each M8 strap of an SRAM grid is continued across the gap to the next
   SRAM of its row when the gap is at most 12 um (``BRIDGE_REACH``), and the
   east end of each row is continued to the next M9 strap of its net. A
   bridge keeps 0.126 um clear of the other net's stack pads, whose rails
   stay joined through holes in it. The other net's mesh straps give way
   within 1.0 um of a bridge, the spacing that the tech LEF asks of M8 wider
   than 1 um, and a stub as tall as a mesh strap is left over each of their
   stack pads. A mesh strap or stub that ends up closer than 0.126 um to a
   bridge of its own net is joined to it. Every SRAM row is now one M8 path
   to the straps under the VSS pads at x = 50 um.
2. The SRAM grids' M8 straps are 1.7 um wide and 1.0 um apart, where they
   were 0.96 um wide and 0.24 um apart, which was below the tech LEF's
   0.5 um.
3. The M9 straps are 1.72 um wide, where they were 1.6 um. The VSS straps
   keep their centres and the VDD straps move 0.12 um east. At 1.8 um and
   wider, a VDD strap west of the pads at x = 25 um would reach under the
   pad and add a feed point, so 1.72 um keeps the same straps under every
   pad (64 VSS and 66 VDD feed points).

``flow/power_mesh.tcl`` lays the bridges after ``pdngen`` and before the rail
straps, and ``3_pdn.odb`` now also depends on it in ``flow/flow.mk``.

Results
-------

.. list-table:: Worst estimated drop, placed database of slvt-4
   :header-rows: 1

   * - Grid
     - VSS
     - VDD
     - Cells over 2%, VSS and VDD
   * - before (M8 mesh)
     - 70.1 mV (11.12%), SRAM of ingress 9
     - 31.9 mV (5.07%), SRAM of ingress 5
     - 48,868 and 7,984
   * - M9 straps 1.72 um
     - 68.1 mV (10.80%), SRAM of ingress 9
     - 30.4 mV (4.83%), SRAM of ingress 5
     - 46,845 and 5,126
   * - and SRAM straps 1.7 um
     - 63.7 mV (10.11%), SRAM of ingress 9
     - 30.6 mV (4.85%), SRAM of ingress 5
     - 46,348 and 4,473
   * - and bridges (grid stage)
     - 33.9 mV (5.38%), SRAM of ingress 9
     - 19.2 mV (3.05%), SRAM of ingress 3
     - 41,193 and 2,907

The worst cell on VSS is at (28.8, 32.4) um in the gap between the SRAMs of
ingresses 9 and 10, at 31.8 mV. Nine in ten cells west of x = 45 um stay
above 13.9 mV on VSS.

The changes take no track on M3 to M7. The grid's metal on M3 to M7 is
unchanged apart from one more M5-to-M8 stack over each SRAM (96 cuts on each
of V5 to V7 and 1.1 um2 on M6), which lies over the macro.

.. list-table:: Grid metal by layer (um2)
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - M3, M4
     - 295.9, 282.0
     - 295.9, 282.0
   * - M5, M6, M7
     - 925.0, 635.9, 455.7
     - 925.9, 637.0, 456.2
   * - M8
     - 28,599.9
     - 32,254.5
   * - M9
     - 37,145.6
     - 40,178.0

The grid stage passes ``check_power_grid`` on both nets::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Limit of the grid
-----------------

After the changes M8 and M9 still carry about 28 of the 34 mV on VSS. A bound
was estimated by laying 2 um VSS plates on M8 at a 3 um pitch over every
channel of the west strip and leaving the VDD mesh in place, which no layout
can hold. It reaches 27.5 mV (4.4%) on VSS. Widening M8 and M9 within the
design rules therefore cannot bring VSS to 2% with this bump map, because the
west strip has no VSS bump within 40 um. Grid changes alone will not meet the
limit. The VDD drop at the worst SRAM is mostly the M9 straps next to each
feed point.

Design rules
------------

The grid stage's ``3_pdn.odb`` was written as DEF, the supply shapes on M5 to
M9 of the field (x = 0 to 70 um, the whole height) were turned into GDS with
KLayout, and the kit deck's rules for V6 to V9, M8 and M9 were run on them.
The same was done for the grid before the change. A check of the supply
shapes in OpenDB finds no VDD shape overlapping a VSS shape on M8 or M9.

.. list-table:: Deck markers on the grid of the field
   :header-rows: 1

   * - Rule
     - Before
     - After
   * - M8.S.8 (1 um beside an edge of 1 um or more)
     - 2,324
     - 1,500
   * - M8.S.7 (0.5 um beside an edge of 0.5 to 1 um)
     - 64
     - 0
   * - M8.S.6 (0.12 um beside an edge of 0.12 to 0.5 um)
     - 0
     - 0
   * - M9.S.7 and M9.S.8
     - 14
     - 14
   * - V7.M8.AUX.2 (V7 as wide as its M8)
     - 22,850
     - 22,474
   * - V8.W.1 (V8 cut size)
     - 944
     - 0

Every marker left after the change is of a kind that was there before it.
M8.S.8 marks the mesh straps, which lie 0.126 um apart over their whole
length where the deck asks 1 um beside any edge longer than 1 um. This
follows from laying a strap on every rail of both nets and stays open. The
V7 markers belong to the via stacks of both grids.

Not run
-------

The full DRC deck was not run, and neither was the sign-off ir check, since
no routed database with this grid exists. The M9 straps keep their 0.4 um
spacing, which is below the tech LEF's 1.0 um for M9 wider than 1 um, as
before this change. ``signoff/feed_points.toml`` was not regenerated. Its
VDD points lie 0.12 um west of the new strap centres, still on the straps,
and ``make feed-points`` brings them to the centres. The activity is the
default and not the workload's.
