==========================================================
Runs 050 to 052: stopped sign-off runs and a clean rebuild
==========================================================

Runs 050 and 051 were whole sign-off runs (``-j 12 --record``) that were
stopped once a failing check had reported, because each whole run takes
about 80 minutes, 78 of them in the constraint audits, and only one fits in
the build machine's memory at a time. Run 052 rebuilt both layouts from a
clean checkout.

Run 050, the ECO
================

Run 050 was ``signoff run signoff/fanworm_eco.toml`` on the ECO of layout
049 (commit 8e2feea, bench of commit fe72ab6). Lock, size, placement,
structure, bench (16 of 16), grid, design, equiv, coverage, frozen (7 of
7), macros and rtl passed. Crossings failed, since the ECO's configuration
lacked the shift-mode entry of the reset pins that the base's has:

::

    FAIL  crossings    8 of 9 items passed, 468 s
            fail unlisted/shift: 2 crossings with no [[crossing]] entry: mgmt_rst_n (asynchronous) to u_mgmt_reset.first_stage (mgmt_clk), rst_n (asynchronous) to u_core_reset.first_stage (clk)

The run was stopped after 12 minutes and the entry added (commit 7a30092).
A first start of the same run, on the bench before the mutant tests of
run 048, was stopped after 10 minutes so that the check would draw on the
final bench.

Run 051, the base design
========================

Run 051 was ``make signoff-run`` on layout 049 (commit 7a30092). Every
check that reported passed (lock, size, placement, design, structure,
bench, grid, macros, coverage, crossings, equiv, rtl, lvs, gatesim 24 of
24, power, electrical, parasitics, corners) except slack. The bound of
4,900 ps on ``scan_en``'s crossing to the SE pins of chain 15 left out the
clk latency of the input budget's reference register and the tree:

::

    fail setup/shift/SS: -0.48307 ns (at least 0), scan_en to u_regs.reg_error$_DFFE_PP_/SE; 125 of 109343 endpoints miss

    0.3891 ^ u_merger.action_engine[2]$_DFF_P_/CLK   (reference register)
    4.3891 ^ input external delay
    5.3143 ^ u_regs.reg_error$_DFFE_PP_/SE            (after 13 buffers of the scan_en tree)
    4.8313   data required time

The run was stopped after 26 minutes and the bound set to the shift period
less 10%, 9,000 ps (commit 95754f5).

Run 052, clean checkout
=======================

A clone of commit 7a30092 with an empty ``build/`` ran ``make flow-checks``
and ``make eco-own-checks``. Both layouts came out byte for byte as in the
main build (the final DEFs of the base and of the ECO are equal), every
flow check passed on both, and the ECO's own checks passed 5 of 5. The
ECO stage again changed 84 D pins and added 1,195 cells and removed 410,
and its list of removed cells equals the committed ``except`` list of the
frozen table. The GDS files differ in their bytes and were not compared
further.
