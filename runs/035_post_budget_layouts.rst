================================================================
Runs 035 to 039: post pins at 405 ps, scan output drivers, leads
================================================================

The specification's limits now give the post pins their own budget of
405 ps, where the descriptor budget of 585 ps had bound them before. Runs
035 to 039 rebuilt the layout for that and for two findings on run 030: the
scan outputs were driven over up to 270 µm (``scan_out[5]`` at 392 ps of
slew at SS), and ``scan_en`` was timed in no mode. All ran at 8 threads on
the RTL of commit 1a1e4a9.

Cause
=====

Run 035 took the 405 ps budget, a buffer at each ``scan_out`` pin (placed
by the scan restitch after the tree) and a 320 ps limit on the scan outputs
in both SDCs. Synthesis read the new budget and gave 108,928 cells instead
of 108,635. From that netlist the tree builder aimed its leaves at 37.5 ps
instead of 33.1 ps and built the clk tree from RVT buffers only, where run
030's tree had mostly LVT and SLVT ones. The clk insertion delay rose by
about 140 ps, the SRAM leads fell below their band and the spread of the
register arrivals broke the flow's own 40 ps bound:

::

    4_1_cts (run 030 netlist)  Latency 309.1 - 421.9 ps, skew 112.9 ps
    4_1_cts (run 035 netlist)  Latency 437.0 - 545.3 ps, skew 108.2 ps

Run 036 took the scan output limit out of the functional SDC, which
synthesis also reads: the netlist stayed at 108,928 cells, so the limit was
not the cause. Run 037 set the leaf slew to 33 ps by hand and gave a tree
still slower (508.7 to 615.1 ps) and was stopped after the tree. A rebuild
of commit 1a82d2f in a separate folder reproduced run 030's tree to the
picosecond, so the flow repeats and the netlist is what moved.

Fix
===

Synthesis is given the post pins at 585 ps (the tighter figure) and gives
the netlist of run 030 again, while the layout and sign-off keep 405 ps
(run 038). The tree is back at 298.2 to 483.5 ps, but the routed leads of
bank 3's context macros 0 and 1 were 84.2 and 81.5 ps. The routed trim
stage only delayed early SRAMs, so it now also swaps the clock driver of a
late SRAM to a faster threshold voltage, keeping its footprint and wires
(run 039).

::

    bank[3].u_bank.ctx_macro[0]   clkbuf_leaf_111_clk BUFx12_ASAP7_75t_SL
    bank[3].u_bank.ctx_macro[1]   clkbuf_leaf_113_clk BUFx12_ASAP7_75t_SL
    lead from 87.5 to 112.8 ps

Results
=======

The flow checks of each run are compared below (SS setup and FF hold on
extracted wires, leads at SS, clk insertion as least, mean and most).

+-----+---------------------+--------+-------+----------------+---------------------+-----------+
| Run | Change              | Setup  | Hold  | SRAM lead (ps) | clk insertion (ps)  | Flow      |
|     |                     | (ps)   | (ps)  |                |                     | checks    |
+=====+=====================+========+=======+================+=====================+===========+
| 030 | before              | +25.7  | +12.0 | 87.4 to 112.4  | 331.6 / 444.0 /     | pass      |
|     |                     |        |       |                | 498.3               |           |
+-----+---------------------+--------+-------+----------------+---------------------+-----------+
| 035 | 405 ps, scan output | +13.7  | -3.2  | 83.8 to 113.0  | 470.5 / 583.6 /     | 3 fail    |
|     | buffers             |        |       |                | 651.8               |           |
+-----+---------------------+--------+-------+----------------+---------------------+-----------+
| 036 | as 035, no output   | +5.1   | +1.3  | 74.7 to 113.0  | 475.6 / 588.6 /     | 2 fail    |
|     | limit in func       |        |       |                | 665.2               |           |
+-----+---------------------+--------+-------+----------------+---------------------+-----------+
| 037 | as 036, leaf slew   | --     | --    | --             | 508.7 to 615.1 at   | stopped   |
|     | 33 ps               |        |       |                | the tree            |           |
+-----+---------------------+--------+-------+----------------+---------------------+-----------+
| 038 | as 036, synthesis   | +19.5  | +11.2 | 81.5 to 112.8  | 298.2 / 411.0 /     | 1 fail    |
|     | at 585 ps           |        |       |                | 483.5               |           |
+-----+---------------------+--------+-------+----------------+---------------------+-----------+
| 039 | as 038, late SRAM   | +19.5  | +11.2 | 87.5 to 112.8  | 298.2 / 411.0 /     | pass      |
|     | drivers faster      |        |       |                | 483.5               |           |
+-----+---------------------+--------+-------+----------------+---------------------+-----------+

Run 039 placed 1,156 hold buffers after the tree and 1,496 at global
route, at 67.1% utilization, with no router violation. Its sign-off is
run 040.

Not checked
===========

Why the tree builder chooses RVT leaves for one netlist and faster ones for
a netlist 0.3% different was not traced. A later RTL change can move the
tree again, so the flow checks of the next layout must be read for it.
