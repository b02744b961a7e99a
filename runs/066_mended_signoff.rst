=====================================================
Run 066: layout and sign-off of the mended bank RTL
=====================================================

Run 066 lays out the RTL of run 065 (110,991 cells) and signs off the base
design and the headroom ECO. The layout was first built in the main
checkout, and ``make signoff SIGNOFF_JOBS=8`` then ran in a fresh clone of
commit 7559293 (2026-12-26), which rebuilt the base design's DEF byte for
byte equal to the main build's and the ECO stage's report equal to it.

1 Placement
===========

At the placement density of 0.50 used since run 014, the mended RTL placed
1,600 of the merger's line registers into the east end of the street, and
the sweep and row-select registers (about 3,300) into the south of the
merger channel (11,721 of the 13,032 line cells lay in the channel on
release 1.1). Global routing ended with 14,708 tracks over capacity,
against 1,198 to 1,667 on the three layouts before, all of it between x =
180 and 270 um in the street, and detailed routing stood at about 200
violations after 24 iterations, so it was stopped. The rows outside the
macros are 48% filled, so at 0.50 the placer has almost no slack and the
merger's blocks take turns at the channel. Three placements were judged at
global routing:

+------------------------------------------+----------------+-----------+----------------------------+
| Setting                                  | Wire length    | Overflow  | Line cells (registers and  |
|                                          | (um)           | (tracks)  | clock gates) in the channel|
+==========================================+================+===========+============================+
| density 0.50                             | 1,443,603      | 14,708    | 3,385 of 13,032            |
+------------------------------------------+----------------+-----------+----------------------------+
| density 0.50, line registers fenced to   | 2,552,760      | not run   | all 11,712 registers       |
| the channel                              |                |           |                            |
+------------------------------------------+----------------+-----------+----------------------------+
| density 0.50, no register spreading      | 1,443,603      | not run   | as at 0.50                 |
+------------------------------------------+----------------+-----------+----------------------------+
| density 0.55                             | 1,410,300      | 2,110     | 10,668 of 13,032           |
+------------------------------------------+----------------+-----------+----------------------------+

The fence kept every other cell out of the channel, the line logic too, so
wire length nearly doubled. Without register spreading the placer gave the
same placement to the last digit, so spreading was not the cause. At 0.55
the lines keep to the channel, and the flow settles on it (commit 1b0c2ea).

2 Layout
========

The flow reached the GDS in 10.5 minutes at 8 threads. Its checks on the
final database gave::

    PASS   flow-drc                  0  router violations in 5_eco_drc.rpt
    PASS   flow-wns-setup          5.4  slow 5.4 ps, fast 154.1 ps
    PASS   flow-wns-hold          11.7  slow 42.8 ps, fast 11.7 ps
    PASS   flow-sram-lead          3.8  lead 95.9 to 111.2 ps at 41 SRAMs
    PASS   flow-clock-tree         7.5  clk insertion 312.8 / 423.9 / 473.9 ps (least, mean, most) at 33940 registers, 98% from -18.9 to +32.5 ps of the mean; mgmt_clk 200.8 to 202.7 ps

and on the ECO's::

    PASS   flow-wns-setup          5.3  slow 5.3 ps, fast 154.2 ps
    PASS   flow-wns-hold          11.5  slow 42.8 ps, fast 11.5 ps
    PASS   flow-sram-lead          3.6  lead 95.4 to 111.4 ps at 41 SRAMs
    PASS   flow-clock-tree         7.6  clk insertion 312.9 / 424.3 / 474.0 ps (least, mean, most) at 33940 registers, 98% from -19.1 to +32.4 ps of the mean; mgmt_clk 200.8 to 202.7 ps

The layout holds 52,434 um2 of cells and macros (67% of the core), with
1,567 hold buffers from the tree and global-routing stages. The ECO stage
counted 144,515 base cells and changed 1,714 of them (1,255 added, 459
removed), against a cap of 4,335.

3 Sign-off
==========

``make signoff`` started at 14:14 in the clone. The layout stages were
those of the clone's own first build of the same commit's flow (the
stages rerun only when their inputs' content changes), the project's own
checks of both designs passed (7 of 7 and 11 of 11), and the hand-off
views were written by 14:26. The base design's sign-off run took 5,560 s
and ended::

    SIGNOFF OPEN fanworm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of it::

    PASS  bench        16 of 16 items passed, 188 s
    PASS  slack        36 of 36 items passed, 1748 s
    PASS  gatesim      24 of 24 items passed, 2189 s
    PASS  ir           2 of 2 items passed, 2418 s
    PASS  drc          3 of 3 items passed, 3295 s
    PASS  mutants      2 of 2 items passed, 3471 s
    OPEN  goals        4 of 6 items passed, 0 s
    figures: ... synth_cells=1.1095e+05 ... cell_area_um2=23685 wire_length_um=2.1281e+06 power_mw=323.15 period_ns=0.9 setup_slack_ns=0.027142 hold_slack_ns=0.012053 ... excepted_endpoints=69981

Setup was 27.1 ps at SS (from ``u_merger.d2_select[7]`` to pending macro
4's write data) and hold 12.1 ps at FF. Static IR drop was 1.06% on VDD
and 0.83% on VSS, at a clock leaf buffer, coverage 99.39% of lines and
98.31% of branches, and mutants 28 of 30 (all) and 18 of 20 (control).
The two timing audits of the exceptions took about an hour each, single
threaded, which made the run 33 minutes longer than that of run 064.

``make signoff`` would have run the ECO's sign-off after the base's. To
save time it was stopped there, and the ECO's run was started by hand at
15:58 with ``-j 4`` and its own ``--out``, while the base design's run
finished its audits with about 15 GB in use. By 17:00 it had passed::

    PASS  frozen       7 of 7 items passed, 597 s
            note: placement: frozen.except allows 459 changes
    PASS  bench        16 of 16 items passed, 1250 s
    PASS  slack        36 of 36 items passed, 1827 s
    PASS  power        4 of 4 items passed, 3423 s

with lock, size, placement, structure, design, grid, equiv, crossings,
lvs, macros, coverage, electrical, parasitics and corners, setup 27.1 ps at
SS and hold 11.6 ps at FF. Its bench gave ``headroom_desc_per_cycle``
3.349, ``headroom_placement_latency_max`` 8 and ``timer_late_max`` 0 in
every run.

A second ECO sign-off run of the same build (``signoff run
signoff/fanworm_eco.toml -j 8``, in the clone, started at 18:25 the same
day) passed the same checks and, beyond them, gatesim (24 of 24), ir (2 of
2, 1.06% on VDD and 0.83% on VSS) and routing (6 of 6) by 3,604 s. It was
stopped soon after, before drc, mutants, the exception audits and goals had
ended, because run 067 replaced the layout.

4 Not run or left open
======================

* The ECO's drc, mutants, exception audits and goals never ended in either
  of its runs.
* The throughput goals of both designs stay open (3.253 and 3.277 against
  4.0), on the pending list.
* ``make release`` was not run on this commit.
* The memory in use, sampled every 30 s, peaked at 36.1 GB in the first
  minutes of the base design's run.
