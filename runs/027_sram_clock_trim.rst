=============================
Run 027: SRAM clock trim
=============================

Run 027 is run 026 with a stage after routing (commit f7a039b) that trims
the SRAM clocks that the routed tree leaves early. It times the routed
design on extracted wires, and each SRAM whose lead exceeds 113 ps gets a
buffer in the row beside its clock pin, sized for the lead nearest 100 ps
and routed incrementally. A BUFx2 was tried first: the SRAM clock pin
loads about 22 fF, so it took over 100 ps and left leads of 12 to 25 ps.
Routed, the fastest size (BUFx12f) still takes 21 to 26 ps, so a bound of
8 ps over the aim gave leads down to 82.5 ps, and 13 ps was kept.

+-----------------------------------+-------------------+-------------------+
| Figure (flow checks, extracted)   | Run 026           | Run 027           |
+===================================+===================+===================+
| SRAM clock lead at SS             | 94.6 to 121.2 ps  | 87.4 to 112.4 ps  |
+-----------------------------------+-------------------+-------------------+
| SRAMs trimmed                     | --                | 11                |
+-----------------------------------+-------------------+-------------------+
| Setup at SS                       | +22.0 ps          | +22.0 ps          |
+-----------------------------------+-------------------+-------------------+
| Hold at FF                        | +12.0 ps          | +12.0 ps          |
+-----------------------------------+-------------------+-------------------+
| Hold at the SRAM inputs at FF     | --                | +32.6 ps          |
+-----------------------------------+-------------------+-------------------+
| Router violations                 | 0                 | 0                 |
+-----------------------------------+-------------------+-------------------+

The flow checks gained an item for the clock tree in the same round
(commit 6cf5f42). On this layout the clk registers see an insertion delay
of 331.6 ps at least, 444.0 ps on average and 498.4 ps at most, and 98% of
them lie from -20.4 to +33.2 ps of the mean.

A whole sign-off run on this layout (``signoff run ... --record``) passed
every check up to the ones below before it was superseded. Its electrical
check failed on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst
           u_merger.line[15].slot[0].u_slot_gate.u_icg/ENA 0.333 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed

The slew had been repaired on estimated wires with no margin. Runs 028
and 029 tried two repairs that did not hold, and run 030 sizes the driver
in the stage after routing.
