=====================================================
Runs 045 and 046: V2 netlist and the clock tree cells
=====================================================

Runs 045 and 046 are the first layouts of the RTL with the fix of fault V2
(commit 62e9404, run 041), a change made under the RTL freeze for a failing
test. Synthesis gave 109,103 cells, 35,232 of them registers, against
108,635 for the frozen RTL (+0.4%). Both ran at 8 threads.

Cause
=====

Run 045 (flow of commit 62e9404) closed the route with no router violation,
but two flow checks failed. The tree builder, left to pick its cells from
the libraries, built the clk tree from RVT buffers alone (9,309 of them),
as it had in runs 035 to 037 for another netlist 0.3% off run 030's:

::

    4_1_cts  Latency 442.9 - 553.5 ps, skew 110.7 ps
    FAIL   flow-wns-setup         -1.4  slow -1.4 ps, fast 141.5 ps
    FAIL   flow-clock-tree       -11.5  clk insertion 476.1 / 588.3 / 661.8 ps ... 98% from -30.8 to +51.5 ps of the mean

Why the builder picks RVT for one netlist and faster cells for another was
still not traced. Its pick is not a setting the flow needs to leave to it.

Fix
===

The tree is given its cells: the twelve BUFx sizes in LVT and SLVT
(``set_cts_config -buf_list`` in the tree stage's first hook, commit
f6ed139). A trial with LVT alone, on the same placement, built the tree at
326.6 to 436.1 ps, and the LVT and SLVT list at 282.6 to 382.8 ps, so run
046 takes the second.

Results
=======

The flow checks of both runs are compared below with run 042, the last
layout of the frozen RTL (SS setup and FF hold on extracted wires).

+--------------------------+---------------------+---------------------+---------------------+
| Flow check               | Run 042             | Run 045             | Run 046             |
+==========================+=====================+=====================+=====================+
| Setup, SS                | +2.1 ps             | -1.4 ps             | +28.6 ps            |
+--------------------------+---------------------+---------------------+---------------------+
| Hold, FF                 | +8.2 ps             | +0.9 ps             | +6.4 ps             |
+--------------------------+---------------------+---------------------+---------------------+
| SRAM lead                | 87.1 to 112.6 ps    | 87.5 to 112.2 ps    | 88.3 to 112.2 ps    |
+--------------------------+---------------------+---------------------+---------------------+
| clk insertion, least /   | 298.6 / 411.3 /     | 476.1 / 588.3 /     | 290.7 / 402.8 /     |
| mean / most              | 468.6 ps            | 661.8 ps            | 458.6 ps            |
+--------------------------+---------------------+---------------------+---------------------+
| 98% of registers from    | -20.6 to +34.8 ps   | -30.8 to +51.5 ps   | -20.3 to +32.7 ps   |
| the mean                 |                     |                     |                     |
+--------------------------+---------------------+---------------------+---------------------+
| Router violations        | 0                   | 0                   | 0                   |
+--------------------------+---------------------+---------------------+---------------------+
| Flow checks              | pass                | 2 fail              | pass                |
+--------------------------+---------------------+---------------------+---------------------+

Run 046 placed 869 hold buffers after the tree and 1,016 at global route,
at 67% utilization (52,301 um2 of cells and macros). The routed trim
delayed six SRAM clock pins whose lead was 114 to 115 ps.

Not checked
===========

The hold margin at FF (6.4 ps) is below that of runs 026 and 030 (12.0 ps);
its sign-off figure is in run 047. The leakage and IR drop of the SLVT
share of the tree are judged there too.
