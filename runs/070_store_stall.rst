=====================================================
Run 070: store stall, layout and sign-off
=====================================================

Run 070 lets a bank whose waiting posts are held off by its own lookups ask
for idle cycles at once, lays out the changed RTL and signs off the base
design and the headroom ECO. The testbench runs, the layout and both
sign-off runs were made in the main checkout (2026-12-27).

1 Cause
=======

Two waiting posts in any bank close the post pins for every bank. On the
RTL of run 069 a bank whose store found its macro taken by lookups and
write-backs waited for its 32-cycle count before it asked for idle cycles.
It then wrote posts until one was left, the pins let the next three in,
and the count started again, so posts for a busy macro passed at about
three in 37 cycles.

In ``posts_many_beside_contention`` port 1 misses in every cycle on 64
queues of macro 2 of bank 1, port 0 runs the workload's traffic alone on
bank 0 with its buffers posted again four ahead, and at cycle 1,000 one
post goes to each of 64 idle queues of the busy macro, ahead of port 0's
reposts. The last of them was taken 813 cycles after the offer, port 0's
four buffers ahead lasted about 670 cycles, and 344 of its next 8,000
descriptors were placed as drops, at four and at eight banks.

2 Change
========

Commit 1efdf67 changes ``fw_bank`` alone. A cycle stalls the store when
lookups or write-backs use the macro of every waiting post, or of the post
being stored. After eight stalled cycles in a row with two or more posts
waiting, the bank asks for idle cycles at once and keeps the write-back off
the store's macro. It holds the request until its table has been empty for
four cycles, which covers the way from the reopened pins to the table, and
for at most 64 cycles, so that a stream of posts cannot shut out its
lookups. The 32-cycle count stays as it was. Each bank gains a 4-bit stall
count, a 6-bit hold count and a request flop.

The threshold of eight is twice the longest run of stalled cycles with two
posts waiting that a scratch monitor, not in the tree, saw in the runs
without contention (four, in ``posts_in_turn`` at eight banks). A first
version that asked after four stalled cycles and held the request until
the table was empty, with no limit, failed ``posts_in_turn`` at eight banks
with 0.048 descriptors per cycle, because the posts in every cycle never
let the table empty.

Commit 55222ce adds ``posts_many_beside_contention`` and commit 9195dbc
``posts_busy_each_bank``, which runs the same case with each bank in turn
under contention. Besides the drops and the 48-cycle bound, it holds the
contended port to be granted again within 23 cycles of the last idle post,
its longest stop during the burst to 62 to 74 cycles, the length of one
request, and ``post_ready`` low runs to 24 cycles while the busy macro is
taken in every cycle. Commit c036f3f adds ``posts_slow_store``: the busy
macro is free once in eight or nine cycles, so that each store takes 17
cycles and no eight stalled cycles come in a row, and only the 32-cycle
count keeps the pins within 48 cycles (38 on the RTL). Commit 09ef087 runs
``posts_spread_four`` from start values 1 to 32, each after a core reset,
where it ran one start value.
Commits 107cfce, 2dbf4ff and 858cf5a document the stall count in
Fanworm-SRQ Specification, Sections 3, 3.2 and 6, Fanworm-SRQ Interface,
Section 6 and fault V6 of Fanworm-SRQ Design Review.

3 Before and after
==================

The tests ran on the RTL of commit 3d8e897 (run 069) and on that of commit
1efdf67, with the testbench of this run:

+--------------------------------------+-----------------------------+-----------------------------+
| Figure                               | Run 069 RTL, 4 / 8 banks    | Run 070 RTL, 4 / 8 banks    |
+======================================+=============================+=============================+
| posts_many_beside_contention: drops  | 344 / 344                   | 0 / 0                       |
| of port 0                            |                             |                             |
+--------------------------------------+-----------------------------+-----------------------------+
| last idle post after the offer       | 813 / 813 cycles            | 278 / 278 cycles            |
+--------------------------------------+-----------------------------+-----------------------------+
| post_ready low in the 8,000 cycles   | 1,239 / 1,071               | 690 / 506                   |
| after the offer                      |                             |                             |
+--------------------------------------+-----------------------------+-----------------------------+
| longest post_ready low run           | 43 / 43                     | 22 / 22                     |
+--------------------------------------+-----------------------------+-----------------------------+
| posts_busy_each_bank                 | fails in every round (344   | passes, 0 drops, 278        |
|                                      | drops, 43 cycles)           | cycles, restart 14          |
+--------------------------------------+-----------------------------+-----------------------------+
| posts_beside_contention, longest low | 37 / 37                     | 16 / 16                     |
| run                                  |                             |                             |
+--------------------------------------+-----------------------------+-----------------------------+
| posts_under_contention, longest low  | 43 / 43                     | 23 / 24                     |
| run                                  |                             |                             |
+--------------------------------------+-----------------------------+-----------------------------+

The 12 bench tests of ``design.json`` pass with the figures of run 069
(the workload at 3.253 descriptors per cycle and a latency of 8,
test=merger at 3.277 in step, 3.254 for 20 CQs and 0.731 for 256 CQs, the
single queue at 1.000), and test=merger over simulator seeds 1 to 12 gave
0.731 to 0.757 for 256 CQs. ``make bench-faults`` passes its 40 runs (20
tests at four and eight banks).

Scratch copies of the RTL with the sign-off's mutant survivors inserted by
hand ran the tests written for them. The stall ignoring the macros of
waiting posts in bank 0 fails ``posts_busy_each_bank`` with ``post_ready``
low for 43 cycles. The request that never ends on an empty table in bank 2
fails it with the contended port granted again after 32 cycles, and a hold
limit of 32 instead of 64 cycles in bank 1 fails it with a longest stop of
33 cycles. The pick register that never selects entry 9 after the first or
second option in bank 2 fails the widened ``posts_spread_four`` at start
value 28 at four banks and 3 and 10 at eight. ``posts_remain`` held at 0
in bank 1 fails ``posts_slow_store`` with ``post_ready`` low for 52
cycles, and no other test since the stall count. The macro compare of
``entry_clash`` held at 0 in bank 2 fails ``four_macros``. The old
single-start ``posts_spread_four`` passed on the copy with the pick fault
on the RTL of both runs 069 and 070.

4 Layout
========

Synthesis gave 119,869 cells, 35,029 of them registers (47,537 µm² at SS),
against 120,477 and 34,985 in run 069. ``make final`` at 8 threads reached
the GDS in about ten minutes. Global routing ended with an overflow of 705
tracks and detailed routing ended clean.

The first flow checks failed on setup at SS::

    FAIL   flow-wns-setup         -0.9  slow -0.9 ps, fast 148.7 ps

The path ran inside the merger, from ``u_merger.forward_stay[3]`` to
``u_merger.cleared_stay[0]``, with the capture clock 53 ps ahead of the
launch clock. The routed ECO stage had read the constraints with
``scan_en`` free, as the earlier stages do for its buffer tree and hold
repair, and timed that path 12 ps better than with ``scan_en`` held low,
so its setup repair left it alone. Two other tries gave nothing and were
not kept: letting that repair swap gate inputs changed no cell, and a
second pass of threshold swaps after the incremental route saw the same
12 ps too much. Commit 623698e reads the constraints in that stage with
``scan_en`` low, as sign-off times the functional mode. Its report then
gave -55.2 ps before the repair, +2.6 ps after it and +2.1 ps after the
incremental route, and the flow checks passed::

    PASS   flow-drc                  0  router violations in 5_eco_drc.rpt
    PASS   flow-wns-setup          2.2  slow 2.2 ps, fast 148.7 ps
    PASS   flow-wns-hold           8.8  slow 30.0 ps, fast 8.8 ps
    PASS   flow-sram-lead          3.1  lead 90.2 to 111.9 ps at 41 SRAMs
    PASS   flow-clock-tree         9.1  clk insertion 300.1 / 412.1 / 457.5 ps (least, mean, most) at 34948 registers, 98% from -23.4 to +30.9 ps of the mean; mgmt_clk 164.4 to 166.4 ps

``make eco-frozen-list`` on the base gave 452 removed cells and a cap of
4,654 changed cells, under 3% of the base's 155,145 (commit 66107ca). The
ECO's layout added 1,267 cells and resized none, and its flow checks gave
setup 2.4 ps and hold 8.8 ps.

5 Sign-off
==========

The base design's own checks (``make own-checks``) passed 7 of 7, with
SLVT at 16.61% of the standard cells, 16 chains flushed and the layout
netlist EQUIVALENT to the RTL. The ECO's own checks passed 11 of 11 (SLVT
17.09%, frozen placement with 0 differences, EQUIVALENT to the patched
RTL). Both sets of hand-off views were written beside the ECO's sign-off
run.

The base design's sign-off run (``make signoff-run SIGNOFF_JOBS=8``)
started at 15:56 at commit 623698e, with the own checks of both designs
and ``make eco-frozen-list`` beside it, took 4,556 s and ended::

    SIGNOFF OPEN fanworm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of it::

    PASS  bench        16 of 16 items passed, 156 s
    PASS  slack        36 of 36 items passed, 1422 s
    PASS  gatesim      24 of 24 items passed, 1692 s
    PASS  ir           2 of 2 items passed, 2123 s
    PASS  drc          3 of 3 items passed, 2897 s
    PASS  mutants      2 of 2 items passed, 3130 s
    PASS  exceptions   3 of 3 items passed, 4554 s
    OPEN  goals        4 of 6 items passed, 0 s
    figures: ... synth_cells=1.1983e+05 ... power_mw=324 period_ns=0.9 setup_slack_ns=0.009134 hold_slack_ns=0.008241 timed_endpoints=1.8382e+05 exceptions=18 excepted_endpoints=72061

Setup was 9.1 ps at SS, inside the block from ``u_ingress.grant_port[7]``
to ``bank[3].u_bank.write_back_spare[1]``, and 20.2 ps at the input
``p0_desc_data[4]``, against 40.2 ps and 47.1 ps in run 069. Hold was
8.2 ps at FF at the input ``reg_wdata[7]`` and 14.9 ps inside the block.
Static IR drop was 0.94% on VDD and 0.91% on VSS, coverage 99.30% of lines
and 98.23% of branches, power 324.0 mW, and mutants 26 of 30 (all) and 17
of 20 (control). The survivors are 1, 25, 26 and 30 (all) and 93, 94 and
97 (control). Section 3 gives the tests that kill the six in the bank.

The ECO's run (``make eco-signoff-run SIGNOFF_JOBS=8``) followed at
17:19 at commit 2907d7a, took 4,090 s and ended::

    SIGNOFF OPEN fanworm_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

with frozen 7 of 7 (1,267 cells added, 452 removed, 0 resized, 1,719
changed against the cap of 4,654), setup 9.4 ps at SS (19.8 ps at the
inputs), hold 8.2 ps at FF (14.8 ps inside), coverage 99.30% and 98.38%,
mutants 26 of 30 and 17 of 20 with the same survivors, goals 9 of 11, and
the headroom workload at 3.349 descriptors per cycle with a latency of 8.
Both runs wrote their rows of ``runs/signoff.csv``.

6 Not done
==========

* The sign-off's mutant check runs the twelve bench runs of
  ``design.json``, which are at the sign-off's limit, so the tests that
  kill survivors 1, 25, 26, 30, 93 and 97 in ``make bench-faults`` do not
  count there. Survivor 94 was not run against a monitor again.
* ``posts_slow_store`` separates a fault of the 32-cycle count from the RTL
  by 4 cycles (52 against 48), and only on 4 of its 17 burst offsets.
  ``posts_spread_four`` misses the pick fault at eight banks when only the
  second option's load is changed.
* The bound of 48 cycles comes from the sum in Fanworm-SRQ Specification,
  Section 3.2 and from the runs above, not from a proof.
* ``posts_many_beside_contention``, ``posts_busy_each_bank``,
  ``posts_slow_store`` and the widened ``posts_spread_four`` passed on the
  ECO's patched sources at four banks, outside make. ``make eco-bench`` does
  not hold them.
* The first edge of each step and the sweep position at step 7 in
  Fanworm-SRQ Specification, Section 6.2 were read from a probe copy of the
  testbench, not in the tree. The rates and the cycle count of test=merger
  (73,002 cycles, 8,519 CQEs) are the same on the RTL of runs 069 and 070.
* ``make release`` was not run.
