=====================================================
Run 071: store lag, layout and sign-off
=====================================================

Run 071 has a bank ask for idle cycles whenever its post store falls
behind one post in four cycles, lays out the changed RTL and signs off the
base design and the headroom ECO. The testbench runs, the layout and both
sign-off runs were made in the main checkout (2026-12-27 and 2026-12-28).

1 Cause
=======

Two waiting posts in any bank close the post pins for every bank, and the
pins take posts in the order offered. On the RTL of run 070 a bank asked
for idle cycles after eight stalled cycles in a row, a stalled cycle being
one in which lookups or write-backs held the macro of every waiting post.
When the contended port offers descriptors in only three cycles of every
nine, its misses read macro 2 of bank 1 in three cycles and write it back
in the next three, so the macro is free in three cycles of every nine. The
count then never passed six, and the 32-cycle count restarted every few
posts. Each free gap let one post through (a read, a held cycle and a
write), so 64 posts to idle queues of that macro took about 520 cycles,
the lone port's reposts waited behind them at the pins, and its four
buffers ahead ran out.

2 Change
========

A first change (commit bfcfacc) let the stall count run over the whole
wait, less two for each post that left the table, and restart when the
table emptied. It mended the case above, but a probe over other offer
patterns, with the contended port holding its descriptor valid between
offers, still dropped 16 packets at two offers in six cycles. The stall
count missed the cycles that a store spends without a stall (the held
cycle, a read that waits for the hold), and the table emptied every few
posts whenever the pins let the next ones in, which restarted it.

Commit 22d7b4b replaces the stall count by a lag count. It adds each cycle
in which two or more posts wait, takes four off for each post that leaves
the table, and restarts only once the table has been empty for four
cycles. At 12 the bank asks for idle cycles, as the stall count did at
eight, until the table has been empty for four cycles and for at most 64.
The count grows only while the store writes fewer than one post in four
cycles, however the lookups share the macro with it. In the runs without
contention (``posts_full``, ``posts_hot``, ``posts_spread``,
``posts_in_turn``, ``posts_dense`` and ``posts_half`` at four banks, the
first four at eight) a scratch monitor, not in the tree, saw the count
reach at most 6. Commit 7a05333 corrects the empty-table count, which
stepped by seven because a cast widened ``~refill_done`` before inverting
it. Its first ``refill_done`` came in the fifth empty cycle as intended,
and the figures of every run below are the same before and after it.

Commit db640cc adds ``posts_gapped_contention``, which runs the case of
``posts_busy_each_bank`` with the contended port offering in only the
first cycles of each period, and commit ff5f23a adds a held-descriptor
mode and derives the bounds of ``posts_busy_each_bank`` from the lag count
(``post_ready`` low for at most 28 cycles with the busy macro taken in
every cycle, a stop of at most 78). ``make bench-faults`` holds seven runs
of it at four and eight banks.

3 Before and after
==================

The new runs of ``posts_gapped_contention`` (96 idle posts unless given)
on the RTL of run 070 (commit 3759011), of the first change (bfcfacc) and
of this run, at four banks, are listed below. Drops are among the lone
port's 8,000 descriptors after the offer, and every round gave the same
figures at eight banks except the cycles with ``post_ready`` low.

+-----------------------------+-----------------------+-----------------------+-----------------------+
| Run                         | Run 070 RTL           | Commit bfcfacc        | Run 071 RTL           |
+=============================+=======================+=======================+=======================+
| 64 posts, 3 offers in 9     | 36 drops, last post   | 0 drops, 271 cycles   | 0 drops, 283 cycles   |
|                             | 517 cycles after the  |                       |                       |
|                             | offer                 |                       |                       |
+-----------------------------+-----------------------+-----------------------+-----------------------+
| 72 posts, 3 in 8            | 46 drops, 541 cycles  | 0 drops, 307 cycles   | 0 drops, 306 cycles   |
+-----------------------------+-----------------------+-----------------------+-----------------------+
| 3 in 8                      | 226 drops, 725 cycles | 0 drops, 412 cycles   | 0 drops, 413 cycles   |
+-----------------------------+-----------------------+-----------------------+-----------------------+
| 3 in 10                     | 102 drops, 604 cycles | 0 drops, 445 cycles   | 0 drops, 437 cycles   |
+-----------------------------+-----------------------+-----------------------+-----------------------+
| 3 in 10, held               | 102 drops, 604 cycles | 0 drops, 447 cycles   | 0 drops, 440 cycles   |
+-----------------------------+-----------------------+-----------------------+-----------------------+
| 2 in 6, held                | 58 drops, 561 cycles  | 16 drops, 506 cycles  | 0 drops, 468 cycles   |
+-----------------------------+-----------------------+-----------------------+-----------------------+
| 2 in 8, held                | 0 drops, 486 cycles   | 0 drops, 486 cycles   | 0 drops, 486 cycles   |
+-----------------------------+-----------------------+-----------------------+-----------------------+

The run of 2 offers in 8 passes on every RTL, because each descriptor is
taken at once and the bank never asks for idle cycles there. It is the
slowest pattern that the probe found on the RTL of this run: every pattern
of 1 to 11 offers in periods of 3 to 12 cycles with 96 idle posts, with
the descriptor withdrawn or held between offers, passed at four banks (130
runs of a scratch copy of the testbench). ``post_ready`` stayed low for at
most 27 cycles in ``make bench-faults`` (``posts_under_contention`` at
eight banks and ``posts_slow_store``), against the bound of 48. With the
busy macro taken in every cycle it stays low for 26 cycles
(``posts_many_beside_contention`` and ``posts_busy_each_bank``), against
22 on the stall count of run 070, because the lag count reaches 12 where
the stall count reached eight. ``make bench-faults`` passes its 54 runs
(27 at each bank count).

The store of ``posts_slow_store`` now ends on the lag count, in 13 to 17
cycles after each burst, and the 32-cycle count no longer fires there.
The test therefore no longer separates a fault of the 32-cycle count
(``posts_remain`` held at 0 passes it), which it did by 4 cycles on the
RTL of run 070.

4 Layout
========

Synthesis gave 120,062 cells, 35,041 of them registers (47,541 µm² at
SS), against 119,869 and 35,029 in run 070. ``make final`` at 8 threads
reached the GDS in about nine minutes, with a global-route overflow of 771
tracks and a clean detailed route. The first flow checks gave setup
+11.0 ps and hold +1.7 ps at FF, at the input ``p3_desc_data[25]`` into
a port entry: the last hold repair had run on estimated wires. Commit
bd60eb2 repairs hold again in the routed ECO stage, after its setup
sizing, with the flow's margin of 10 ps. The stage reported::

    setup on extracted wires after the incremental route: worst slack max 11.2
    hold on extracted wires before repair: worst slack min 1.7
    hold on extracted wires after repair, before the incremental route: worst slack min 13.7
    hold on extracted wires after the incremental route: worst slack min 13.7

and the flow checks passed::

    PASS   flow-drc                  0  router violations in 5_eco_drc.rpt
    PASS   flow-wns-setup         11.0  slow 11.0 ps, fast 151.2 ps
    PASS   flow-wns-hold          13.7  slow 40.2 ps, fast 13.7 ps
    PASS   flow-sram-lead          2.3  lead 87.3 to 112.6 ps at 41 SRAMs
    PASS   flow-clock-tree         5.7  clk insertion 288.8 / 401.4 / 453.2 ps (least, mean, most) at 34960 registers, 98% from -22.0 to +34.3 ps of the mean; mgmt_clk 166.5 to 169.2 ps

Two earlier layouts were not kept: that of bfcfacc, whose sign-off run was
stopped in its first minutes when the probe found its drops, and that of
22d7b4b before the correction of the empty-table count (setup +0.5 ps and
hold +9.7 ps by the flow), whose sign-off run was stopped after about
20 minutes.

``make eco-frozen-list`` on the base gave 426 removed cells and a cap of
4,600 changed cells, under 3% of the base's 153,339 (commit d656d9c). The
ECO's layout added 1,318 cells and resized none, and its flow checks gave
setup 11.1 ps and hold 13.7 ps.

5 Sign-off
==========

The base design's own checks (``make own-checks``) passed 7 of 7, with
SLVT at 15.78% of the standard cells, 16 chains flushed and the layout
netlist EQUIVALENT to the RTL. The ECO's own checks passed 11 of 11 (SLVT
16.20%, frozen placement with 0 differences, EQUIVALENT to the patched
RTL). Both sets of hand-off views were written beside the sign-off runs.

The base design's sign-off run (``make signoff-run SIGNOFF_JOBS=8``)
started at 00:17 at commit 160e495, with the own checks of both designs,
``make eco-frozen-list`` and the views beside it, took 6,368 s and
ended::

    SIGNOFF OPEN fanworm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of it::

    PASS  bench        16 of 16 items passed, 212 s
    PASS  slack        36 of 36 items passed, 2258 s
    PASS  ir           2 of 2 items passed, 2419 s
    PASS  drc          3 of 3 items passed, 3450 s
    PASS  mutants      2 of 2 items passed, 3640 s
    PASS  exceptions   3 of 3 items passed, 6368 s
    OPEN  goals        4 of 6 items passed, 0 s
    figures: ... synth_cells=1.2002e+05 ... power_mw=323.02 period_ns=0.9 setup_slack_ns=0.011219 hold_slack_ns=0.013238 timed_endpoints=1.8388e+05 exceptions=18 excepted_endpoints=72085

Setup was 11.2 ps at SS at the input ``p3_desc_data[24]`` and 21.1 ps
inside the block, from ``u_ingress.grant_port[7]`` to
``bank[3].u_bank.write_back_spare[5]``, against 20.2 ps and 9.1 ps in run
070. Hold was 13.2 ps at FF at the input ``reg_wdata[6]`` and 16.2 ps
inside the block. Static IR drop was 0.81% on VDD and 0.79% on VSS,
coverage 99.30% of lines and 98.25% of branches, power 323.0 mW, and
mutants 28 of 30 (all) and 17 of 20 (control). The survivors are 1 and 25
(all) and 93, 94 and 97 (control). Copies of the RTL with 1, 25 and 97
inserted by hand fail ``posts_spread_four``, ``four_macros`` and
``posts_busy_each_bank`` at four banks. The exceptions check, whose audits
of the functional and shift modes at SS ran last, ended 45 minutes after
the mutants, against 24 in run 070.

The ECO's run (``make eco-signoff-run SIGNOFF_JOBS=8``) started at 02:01
at commit d656d9c, two minutes before the base design's run ended, took
5,419 s and ended::

    SIGNOFF OPEN fanworm_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

with frozen 7 of 7 (1,318 cells added, 426 removed, 0 resized, 1,744
changed against the cap of 4,600), setup 10.9 ps at SS at the same input
(20.4 ps inside), hold 13.2 ps at FF (16.2 ps inside), coverage 99.30%
and 98.39%, mutants 28 of 30 and 17 of 20 with the same survivors, goals
9 of 11, and the headroom workload at 3.349 descriptors per cycle with a
latency of 8. Both runs wrote their rows of ``runs/signoff.csv``.

6 Not done
==========

* The sign-off's mutant check runs the twelve bench runs of
  ``design.json``, which are at the sign-off's limit, so the tests that
  kill survivors 1, 25 and 97 in ``make bench-faults`` do not count there.
  No test kills survivor 93 (``posts_remain`` held at 0), which passes all
  54 runs of ``make bench-faults``, and whether the lag count makes it
  unobservable is not proved. Survivor 94 was not run against a monitor
  again.
* The probe of offer patterns ran at four banks only, with 96 idle posts.
  By reasoning on its slowest pattern, somewhat more posts to a contended
  macro offered at once ahead of a lone port's reposts would make it drop.
* The bound of 48 cycles comes from the sum in Fanworm-SRQ Specification,
  Section 3.2 and from the runs above, not from a proof.
* All 54 runs of ``make bench-faults`` passed on the ECO's patched sources
  at four and eight banks, run outside make. ``make eco-bench`` does not
  hold them.
* ``make release`` was not run.
