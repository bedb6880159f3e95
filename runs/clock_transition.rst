Clock transition of the built tree
==================================

The trunk script and the tree stage up to its built-tree report were run on
a recent placed database of the design, with placement parasitics and the
trunk wire of ``flow/clock_tree.tcl``, at ``FLOW_THREADS`` 4. Figures are at
the slow corner. Of the stage's repairs only hold repair was tried.

On that database the worst clock pin was a ``reg_clk`` leaf buffer input::

   worst clock transition 56.1 ps at reg_clk_leaf_5/A, of 28316 clock pins

With its registers on a single leaf buffer, ``reg_clk`` had a trunk of no
levels, and in that case the script hung the leaf buffers over clock gates
straight on the root's repeater. That one ``BUFx12f`` net carried the tap
and five leaf buffers along the south edge (128.9 um of half perimeter). It
has no bound on its fanout, so a register port with more gates puts every
one of their leaf buffers on it. Route-7's register port held more gates,
and its database showed 38 ``reg_clk`` leaf buffer inputs at up to
168.7 ps, which fits that net, although the database was not read again
here. The short trunk now always ends
at taps of its own, and the main trunk is made deep enough for both to keep
``CLOCK_TAP_FANOUT``. A lone driver passes one buffer per level, so a
register is still clocked through the same number of cells on either trunk.

On ``clk`` the worst pins were on ``ICGx4`` gates over 15 registers and
about 20 um, up to 50.6 ps, and an ``ICGx8DC`` over 30 registers reached
44.7 ps. ``CLOCK_GATE_FANOUT`` is now 12, so a gate over 13 to 16 registers
takes ``ICGx8DC`` (447 of the gates against 17). ``CLOCK_GATE_MOST`` is now
32, the largest group that this design has, since the large gate at 48
registers would reach about 70 ps by scaling from 44.7 ps at 30.

.. list-table::
   :header-rows: 1

   * - Built tree
     - Worst, ``clk`` (ps)
     - Worst, ``reg_clk`` (ps)
     - Pins over 50 ps
     - ``clk`` latency (ps)
     - ``reg_clk`` latency (ps)
   * - before
     - 50.6
     - 56.1
     - 12
     - 314.8 to 387.4, spread 72.6
     - 115.7 to 141.1, spread 25.5
   * - after
     - 44.8
     - 30.7
     - 0
     - 310.2 to 387.4, spread 77.3
     - 125.8 to 159.3, spread 33.6

At the fast corner the ``clk`` spread went from 38.1 to 41.2 ps and the
``reg_clk`` spread from 13.8 to 14.4 ps. The ``reg_clk`` latency rises by one
trunk buffer.

Route-7 ended its tree stage at 112.2 ps on ``gnt_desc[191]``, behind a
clone of the grant gate of egress 5, after setup repair and 7,799 hold
buffers. Hold repair alone on the new built tree inserted 7,587 buffers,
and detailed placement then moved 7,173 cells by at most 5.94 um, which
left the worst clock transition at 44.8 ps with no pin over 50 ps. Hold
buffering therefore does not explain route-7's figure. Setup repair was not
run, so the cause is not established and the stage's final report must be
read again on the next run.
