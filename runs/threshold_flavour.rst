Threshold flavour and repeaters
===============================

Refill-2 (RTL of 6d61726) placed at -161.5 ps with 4.2% of its cells on
SLVT, although the specification allows up to 32%. The flow's setup repair
offers SLVT to every move, but it swaps a cell only where that is the best
single move on the path it works on, and it stopped with 5,891 endpoints
failing. A probe session on refill-2's placed database moved every cell
whose worst pin slack at the slow corner was negative to its SLVT twin, with
no other change::

   worst slack max -161.5    tns max -231907.1
   25243 cells swapped, SLVT share 17.3%
   worst slack max -85.8     tns max -6253.9

The placement stage now does this by itself (``swap_failing_to_slvt`` in
``flow/common.tcl``): cells of failing paths move to SLVT, worst first,
until ``SLVT_SWAP_SHARE`` (28%) is reached, and setup repair runs again.
The share stops four points short of the limit, since the clock tree and
hold repair add LVT cells and repair itself may still take SLVT ones. Clock
gates, tie cells and cells held from repair are left as they are.

Where the swap goes decided the result. Run slvt-1 swapped ahead of the
first repair: 67,300 cells were failing then, the share ran out at 48,740,
and repair ended at -85.0 ps. Run slvt-2 repairs first (-164.2 ps, 5,891
failing endpoints), then swaps and repairs twice. The first swap moved
45,878 of 49,970 failing cells before the share ran out, and repair then
left 28 endpoints of ``clk`` failing at -58.2 ps.

The worst of those was a refill valid copy of ingress 0 in the slice of
egress 10, whose D input crosses the die. Its net runs through 19 BUFx2
repeaters about 11 um apart, which the electrical repair strung along it
and which setup repair had left small::

   620.5  _229467_/Y  (59.3, 243.3)  AOI21x1 ... 19 x BUFx2 ... 
  1117.5  ingress[0].queue.refill_valid[10]/D  (194.9, 100.2)    -58.2 ps

A second probe removed the 79 buffers of slvt-2's failing paths, repaired
slew and setup again and legalized (-4.5 ps, TNS -32.8 ps, from
-58.2 ps and -483.9 ps). The placement stage now ends that way: after the
swaps, the buffers of every path that still fails are removed (port, scan
and ``test_mode`` buffers excepted), and the nets are buffered again whole
by the electrical and setup repairs. Run slvt-4 placed slvt-2's database of
the electrical repair with this stage in 1 h 30 min. It removed 89 buffers,
the electrical repair inserted 595 in 355 nets, setup repair ended at
+0.1 ps, and the legalized placement meets setup at the slow corner with
+1.1 ps and no failing endpoint::

   89 buffers on failing paths removed
   slow setup wns 1.1 ps tns 0.0 ps
   fast hold wns -18.5 ps tns -3645.3 ps
   standard cells 193086, area 28235.0 um2, SLVT 27.9%

Hold is repaired in the clock tree stage.

.. image:: placement.png
   :alt: Run slvt-4, the placed block: the twelve SRAMs in the west, the egress slice regions east of them, the notch at the northeast

The picture is slvt-4's placed database, made with ``flow/layout_image.tcl``
(``make layout-image LAYOUT_SOURCE=`` the stage's ``4_place.odb``), which
also writes ``runs/layout.png``; that file stays route-7's.

Run slvt-3 tried one change more: the 14,239 BUFx2 that ABC adds for fanout
were removed before global placement, so that every net is buffered by
placement. The electrical repair then inserted 39,002 buffers in 14,450
nets, the first setup repair ended at -295.6 ps against slvt-2's -164.2 ps,
and the stage at -121.1 ps, with the grant cycle (-121.0 ps) and the credit
counters (-97.2 ps) leading. The change was not kept.

.. list-table::
   :header-rows: 1

   * - Detailed placement
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Failing ``clk`` endpoints
     - Cells
     - Cell area (um2)
     - SLVT
   * - refill-2, 4 threads
     - -161.5
     - -231.9
     - -14.2
     - 5,519
     - 192,559
     - 28,156
     - 4.2%
   * - slvt-1, swap ahead of repair, 6 threads
     - -85.0
     - -11.8
     - -18.5
     - 724
     - 192,615
     - 28,159
     - 28.1%
   * - slvt-2, repair, swap and repair twice, 6 threads
     - -58.2
     - -0.5
     - -18.5
     - 28
     - 192,595
     - 28,166
     - 28.0%
   * - slvt-3, slvt-2's stage with the synthesis buffers removed, 4 threads
     - -121.1
     - -18.9
     - -17.6
     - 996
     - 190,828
     - 28,103
     - 28.0%
   * - slvt-4, slvt-2 with the failing paths buffered again, 6 threads
     - +1.1
     - 0.0
     - -18.5
     - 0
     - 193,086
     - 28,235
     - 27.9%

The failing endpoints fall into these groups (``flow/endpoint_groups.py``
on ``report_checks -format end`` of the ``clk`` group at the slow corner;
worst slack in ps, failing endpoints, their total in ns):

.. list-table::
   :header-rows: 1

   * - Group
     - refill-2
     - slvt-1
     - slvt-2
   * - grant registers
     - -161.5, 377, -29.4
     - -81.1, 88, -2.1
     - -4.9, 1, -0.0
   * - NP grant numbers
     - -152.4, 126, -7.5
     - -73.6, 20, -0.8
     - -34.1, 5, -0.1
   * - summary clock gate enables
     - -145.0, 264, -14.9
     - -76.7, 42, -1.3
     - -23.2, 7, -0.1
   * - summary valid and pointer
     - -151.8, 654, -35.2
     - -85.0, 104, -3.1
     - -32.3, 14, -0.2
   * - summary entries
     - -125.5, 616, -22.2
     - -27.4, 145, -1.3
     - met
   * - credit counters
     - -155.7, 761, -40.5
     - -38.2, 57, -0.8
     - met
   * - tag and weight registers
     - -152.3, 1273, -60.3
     - -39.3, 232, -2.2
     - met
   * - pop registers
     - -69.0, 38, -1.0
     - met
     - met
   * - other
     - -158.8, 1410, -20.9
     - -55.3, 36, -0.4
     - -58.2, 1, -0.1

Clock tree
----------

The clock tree stage of refill-2 (run tree-1, main's flow, setup repair of
the worst path only) ended at -215.4 ps with 8,538 hold buffers, and one
clock pin over the transition limit::

   worst clock transition 109.5 ps at reg_rdata[3]$_DFF_P_/CLK, of 28698 clock pins

The register port's read-data gate drove its 30 registers from 45 um away,
since the tree script moved a gate only when it cloned it. It now moves
every gate that stands farther than ``CLOCK_GATE_SPAN`` from its
registers' centre (194 gates on this placement), and the worst clock
transition after the tree of slvt-1 and slvt-2 is 47.6 ps.

After the tree, slvt-1 and slvt-2 both miss by 212.3 ps, on one path::

   345.7  ingress[0].queue.held[20]/CLK   (clock network delay)
   735.3  scan_out[14]                    (8 repeaters from the chain's last flop in the north)
   523.0  required: max_delay 1111 - uncertainty 33 - output delay 555        -212.3 ps

The ``set_max_delay`` on the scan outputs counts the launch clock's 346 ps
of latency against a fixed bound, where the port budgets of the other
outputs follow the tree, and the chains run in east-west bands, so the
last flop of a northern chain lies about 250 um from its pin on the south
edge. Next come the queue summaries' clock gate enables (-153.1 ps on
slvt-2, from ``match.grant_relative``), whose gates are clocked about
100 ps ahead of their registers, and ``scan_en`` into the ``reg_clk``
registers (-86.1 ps). Neither is mended yet.

The tree of slvt-4 ends with the same worst path. Its other misses are
the scan outputs of chains 11 to 13 (-90.4 to -126.0 ps), ``scan_en`` into
the ``reg_clk`` registers (-77.6 ps), and, between core registers, the
credit loop at -87.3 ps::

   -212.3  ingress[0].queue.held[20]          -> scan_out[14]
   -126.0  match.egress[1].candidates[40]     -> scan_out[12]
   -117.8  match.ingress[8].queue[0].posted.summary.slot[1].entry[9] -> scan_out[13]
    -87.3  match.egress[6].credits.data[0][2] -> match.egress[6].credits.charge_size[5]

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Hold buffers
     - Cells
     - Cell area (um2)
     - SLVT
     - Worst clock transition (ps)
   * - tree-1, refill-2, 6 threads, 32 min
     - -215.4
     - -297.6
     - +7.1
     - 8,538
     - 203,903
     - 29,673
     - 4.9%
     - 109.5
   * - slvt-1, 6 threads, 48 min
     - -212.3
     - -120.6
     - -7.6
     - 14,242
     - 209,822
     - 30,286
     - 26.1%
     - 47.6
   * - slvt-2, 5 threads, 64 min
     - -212.3
     - -76.6
     - -7.8
     - 14,239
     - 209,866
     - 30,302
     - 26.1%
     - 47.6
   * - slvt-4, 8 threads, 62 min
     - -212.3
     - -38.4
     - -7.6
     - 14,241
     - 209,835
     - 30,289
     - 26.1%
     - 47.6

Every figure comes from the stage's own summary and clock reports with
placement parasitics. The SLVT cells raise leakage, which no limit bounds,
and the hold buffers grow by about 5,700 over tree-1, since the swapped
paths are faster at the fast corner as well. None of these placements has
been routed yet. A global route of slvt-1's tree stage with its repairs
(6 threads) was stopped after 3 h 30 min without figures, since the
stage's log is written only when it ends.
