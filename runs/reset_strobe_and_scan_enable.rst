Register access strobe and scan enable timing
=============================================

Access strobe
-------------

The register port performed an access with
``perform = decoded && !handshake_reset && !reset && !busy``. Both resets
come from local stages that their raw reset clears asynchronously, so
either term could fall at any point of a ``clk`` cycle. ``perform`` is data
to the 180 ``ENABLE`` copies, ``LIMIT``, the write strobes, the count clears
and the handshake state (``gathered``, ``captured``, ``decoded``), and
``reg_rst_n`` clears none of them. Copies could then disagree until the
next ``ENABLE`` write, and a core reset could leave ``gathered`` set with
``decoded`` kept, so that an access was acknowledged, performed again after
the reset and acknowledged a second time.

The core reset now reaches ``perform`` through a register of its own
(``reset_seen``), and the register reset through ``decoded``, which it
clears. A zero-delay simulation cannot show the fault, and the sign-off
command's crossing check does not judge reset-domain crossings (its help
says so), so the project's own reset path check stands in
(``make own-check-reset-paths``, ``tests/reset_paths/reset_paths.py``). It
reads the RTL in Yosys, takes the output of each of the 78 reset stages and
both reset ports, and proves for every flop whose data input the reset
reaches that the flop is cleared while the reset is asserted, or is a plain
register of it. Clock gates count as cleared when every flop behind them
is. Undecided flops fail.

.. list-table::
   :header-rows: 1

   * - RTL
     - Reset path check
     - Sign-off crossings
   * - before (``perform`` with both reset terms, the fault case
       ``tests/cases/reset_strobe_unregistered.py``)
     - FAIL, 854 violations: 180 ``ENABLE`` copies, 36 ``LIMIT`` bits, 576
       error count bits and 36 of their clock gates from the handshake
       reset, ``captured`` and ``decoded`` from the core reset, and the 12
       read-back slot gates from both
     - PASS, 8 of 8 items (83fe889's floorplan and SDC, with the
       destinations named)
   * - after (``reset_seen``)
     - PASS, 0 violations: 11,931 flop inputs reached, 11,855 proved
       cleared, 76 registers of a reset (the 75 local stages and
       ``reset_seen``), 1,008 of them by SAT queries, in about 4 minutes
     - PASS, 11 of 11 items (the floorplan of run mend-1)

The crossing entries of both resets now name their destinations, the clk
stages, and their reasons cover the assertion as well as the release.

Scan enable
-----------

The SDC held ``scan_en`` by case analysis in both modes, so no path from it
was timed at sign-off, and the flow's comment said that the shift mode timed
it. The shift constraints now leave ``scan_en`` free, with the 4 ns budget of
every port in that mode. On the scan-stitched placement of run mend-1 (ideal
clocks, placement parasitics, SS) the worst path from ``scan_en`` is::

   4000.00  input external delay
   4806.47  egress[11].dispatch.readable_pointer[1]$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L)
   9908.16  data required time
   5101.70  slack (MET)

and hold from it meets by 456.5 ps. With ``scan_en`` free, sign-off's
crossing check searches the shift mode too, where ``test_mode`` bypasses every
reset stage and both resets reach their flops' clears directly. A crossing
entry of scheme ``other`` for that mode says so. The flow still leaves the
setup paths of ``scan_en`` to the shift mode, since its own constraints are
the func mode's at the core clock's rate.

Not run: the whole sign-off run in shift mode with the new constraints; the
early sign-off run passed ``sdc`` (23 of 23), ``constrained`` and
``exceptions`` on mend-1's legalized global placement.
