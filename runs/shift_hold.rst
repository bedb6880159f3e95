Shift hold and the scan ports after the tree
============================================

The clock tree stage of slvt-4 missed setup by 212.3 ps, TNS -38.4 ns, and
inserted 14,241 hold buffers. Three causes were found on its databases.

Scan outputs
------------

In func the scan outputs had a half-period budget and a ``set_max_delay`` of
one core period. A ``set_max_delay`` replaces the clock relation, so the
launch clock's latency counted against a fixed bound::

   345.7  ingress[0].queue.held[20]$_DFFE_PP_/CLK     clock network delay (propagated)
   735.3  scan_out[14]                                data arrival time
   523.0  max_delay 1111.0 - uncertainty 33.0 - output external delay 555.0
  -212.3  slack (VIOLATED)

The chains are idle in func. In func the scan ports now have zero delays and a
bound of one core period without clock latency, as the asynchronous resets
have, and keep their hold check for shift. Sign-off's SDC check then asks no
func budget of them: the early sign-off run on slvt-4's placement passed
``sdc`` (23 of 23), ``constrained`` and ``exceptions``.

The flow times the shift paths in the same session as func by leaving
``scan_en`` free, which also made ``scan_en`` a func input at the core
clock's rate into the ``reg_clk`` registers (-77.6 ps). The flow now leaves
its setup paths to sign-off's shift mode and keeps its hold paths.

Shift paths
-----------

Of the 13,946 hold buffers in slvt-4's tree database, 12,064 chains of them
ended at a scan input (SI), against 135 at a flop's D input and none
directly at an SRAM pin. The chains were stitched by location after global
placement, before the tree grouped the flops under leaf buffers and clock
gates, so most consecutive flops hung on different clock nets. With little
common clock path between them, the skew of two leaves at the fast corner
exceeded the hop's clock-to-output delay.

The clock tree stage now walks each chain again once the leaves exist
(``flow/scan_order.py``): the same flops, one clock net at a time, the
nearest net first and the nearest flop within it. On slvt-4's trunk
database, before any repair:

.. list-table::
   :header-rows: 1

   * - slvt-4 trunk database
     - Steps between clock nets
     - SI pins missing hold
     - Their total slack
     - Setup WNS / TNS
   * - chains as stitched
     - 18,400
     - 4,993 of 26,363
     - -68.3 ns
     - -108.2 ps / -12.2 ns
   * - chains walked by clock net
     - 3,100
     - 823
     - -12.0 ns
     - -110.0 ps / -12.6 ns

SRAM clock lead
---------------

The SRAM inputs come from registers and need 50 ps of hold. On slvt-4's
trunk 1,079 of 1,680 SRAM input pins missed hold at the fast corner before
repair, since each SRAM's leaf buffer hangs on the short trunk and its clock
arrived 36 ps after its launching registers' there. Probes that hung the
leaf buffers one and two trunk buffers higher left 950 and 559 pins missing
hold at the fast corner (worst -36.2 and -22.3 ps) and none at the slow one
with two, at about 12 ps (fast) and 20 ps (slow) of lead for each buffer.
``CLOCK_MACRO_LEAD`` in ``flow/clock.mk`` sets the number of trunk buffers.

Runs
----

Both runs repeated the clock tree stage from slvt-4's placement with the
constraints of c278aa5, vt5 at 6 threads with no SRAM lead and vt6 at 4
threads with a lead of four trunk buffers, beside two placements and a
probe.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Setup WNS / TNS
     - Hold WNS
     - Hold buffers
     - Cells
     - Cell area (um2)
     - Worst clock transition
   * - slvt-4 (chains as stitched, old scan bounds)
     - -212.3 ps / -38.4 ns
     - -7.6 ps
     - 14,241
     - 209,835
     - 30,289
     - 47.6 ps
   * - vt5 (chains by clock net)
     - -72.6 ps / -1.7 ns
     - +7.4 ps
     - 5,620
     - 201,261
     - 29,425
     - 47.6 ps
   * - vt6 (chains by clock net, SRAM lead 4)
     - -71.3 ps / -2.2 ns
     - +7.5 ps
     - 5,170
     - 200,773
     - 29,374
     - 115.5 ps at an SRAM leaf buffer

In vt6 179 endpoints of ``clk`` fail, led by the queue summaries' clock gate
enables (73 endpoints, -71.3 ps) and the grant registers (59, -46.8 ps). A
lead of four trunk buffers hangs each SRAM leaf buffer on a trunk net far
from it, and that wire gave 115.5 ps of clock transition, against the limit
of 60 ps. It also spread the core clock's latency at the slow corner to
259.5 to 397.4 ps. A lead of four is therefore not used.

Vt5 took 3 h 36 min beside the other runs. The chain order alone takes the
hold buffers from 14,241 to 5,620, with the clock transition and the core
clock's latency (320.1 to 380.7 ps at the slow corner) as in slvt-4's tree.
The SRAM lead of vt6 saved a further 450 buffers, which does not pay for its
clock transition.
