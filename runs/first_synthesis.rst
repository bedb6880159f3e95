First synthesis and the tag width
=================================

The first synthesis of the whole design (trial-1, RTL of commit be79442 at
``TAG_WIDTH`` 10) counted 185,501 cells, 13,682 of them buffers, against a
planned 50,000::

   185501 2.52E+04 cells
    13682  997.418   BUFx2_ASAP7_75t_L
    22383 6.53E+03   DFFHQNx1_ASAP7_75t_L

The plan's unit table had estimated about 63,000. The flops alone are 22,383,
a third of them in the head and next summaries of the 288 queues. The
combinational logic was dominated by wide and-or selects (``AO32``, ``AO22``,
``AND2`` and ``AND3`` cells) because the platform bars every ``*xp*`` cell,
among them the small NAND, NOR and inverter cells.

Two changes followed. The match pipeline was reworked for area and timing
(summaries written in place behind a head pointer, one subtractor per credit
class, the pairwise accept), and the synthesis script was moved from the
platform's area script, whose buffering and sizing passes inflate mux and
carry trees, to ABC's own delay-targeted mapping at the 1.111 ns period. On
the same RTL (commit 545e20d, ``TAG_WIDTH`` 8) the two scripts gave:

.. list-table::
   :header-rows: 1

   * - ABC script
     - Cells
     - Buffers
     - Logic cells
     - Cell area (um2)
   * - platform area script
     - 198,866
     - 14,260
     - 184,606
     - 25,921
   * - ABC default, ``-D 1111``
     - 147,036
     - 14,841
     - 132,195
     - 22,173

``TAG_WIDTH`` was set to 8, the legal width nearest the planned size. A
synthesis of the same RTL with a plainer Yosys script gave 127,148 cells at
width 8 and 132,424 at width 10, so the width moves the count by about 5,000
cells for each two bits. The specification now states the
measured count as the planned size. It stays inside the locked bar of 150,000
logic cells, but it is 2.6 times the original estimate, and the area of the
summaries and the ingress queues is the first place to look in a later pass.

Not checked here: timing of either netlist beyond the unit estimates of the
RTL designers, which placement gives.
