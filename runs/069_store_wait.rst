=====================================================
Run 069: store wait, layout and sign-off
=====================================================

Run 069 bounds the wait of the post store, lays out the changed RTL and
signs off the base design and the headroom ECO. The testbench runs, the
layout and both sign-off runs were made in the main checkout (2026-12-27).

1 Cause
=======

On the RTL of run 068 the post store read and wrote a macro only in a cycle
in which no lookup read it and no write-back wrote it, and it always tried
the lowest waiting slot of the post table. A macro under contention is read
by a miss or written back in nearly every cycle, so a post for it could
wait thousands of cycles, and it held back the bank's posts for idle
macros too. Two such posts in one bank lowered ``post_ready`` for every
bank, and the bank never asked for the idle cycles that would have ended
the wait.

In ``posts_beside_contention`` port 1 misses in every cycle on 64 queues of
macro 2 of bank 1, and port 0 runs the workload's traffic alone on bank 0
with each retired buffer posted again. After two posts to idle queues of
the busy macro, ``post_ready`` stayed low for 2,970 cycles, port 0's
reposts waited at the pins, and 2,468 of its next 9,000 descriptors were
placed as drops, at four and at eight banks.

2 Change
========

Commit e6e4c5b changes ``fw_bank`` alone:

* Each bank counts the cycles since its post table was last empty or a
  post last left it with fewer than two behind. At 32 it asks for idle
  cycles, and its write-backs keep off the store's macro, until the next
  restart of the count. The count runs on through each store while two or
  more posts wait, so the pin stop that they cause ends within a bound.
* The store passes over a waiting post whose macro a lookup reads and tries
  the next slot in the following cycle, so a busy macro no longer holds
  back the posts for other macros.

The idle request and the write-back's keep-off were there already, for the
free-entry reserve and for the store while six entries are free. The
change adds a 6-bit count, a request flop and a 4-bit turn register to
each bank.

Commit 5346b2a adds ``posts_beside_contention`` to the testbench and to
``make bench-faults``. Commit 1e6b9a2 holds its ``post_ready`` low runs to
48 cycles, the bound that Fanworm-SRQ Interface, Section 3.1 now gives, and
commit 3080cfb adds ``posts_under_contention``: every port misses in every
cycle on 64 queues of one macro of its bank, a post is offered in every
cycle to one of 32 idle queues per bank, in the busy macro in the first
round and spread over the bank's macros in the second, and every idle
context must read back its last posted producer index. Commits f7ec0e9 and
c00f619 document the count and the bound, and commit 7d0d26a carries the
headroom ECO's patches onto the new sources.

3 Before and after
==================

The two new tests ran on the RTL of commit a53515f and on that of commit
e6e4c5b, with the testbench of commit 3080cfb (longest run of
``post_ready`` low, in cycles, and port 0's drops):

+-----------------------------------+---------------------+---------------------+---------------------+---------------------+
| Test                              | a53515f, 4 banks    | a53515f, 8 banks    | Run 069, 4 banks    | Run 069, 8 banks    |
+===================================+=====================+=====================+=====================+=====================+
| posts_beside_contention           | 2,970; 2,468 drops  | 2,970; 2,468 drops  | 37; 0 drops         | 37; 0 drops         |
|                                   | (fail)              | (fail)              |                     |                     |
+-----------------------------------+---------------------+---------------------+---------------------+---------------------+
| posts_under_contention            | 7,131 (fail)        | 7,131 (fail)        | 43                  | 43                  |
+-----------------------------------+---------------------+---------------------+---------------------+---------------------+

On the old RTL ``posts_under_contention`` took 10 and 37 posts in its two
rounds of 10,000 cycles, against 973 and 2,415 on the new one. With the
bound set to 30 in a scratch copy of the testbench it fails on the new RTL
with runs of 43 and 41 cycles, and a scratch copy of the bank that drops a
post to a queue with a post already waiting fails its read-back of the
idle contexts. A scratch stress test, not in the tree, with posts to one,
two or four contended banks and five draw seeds gave at most 44 cycles.

The 12 bench tests of ``design.json`` and the 30 runs of ``make
bench-faults`` of run 068 pass on the new RTL at four and eight banks with
the figures of run 068: the workload at 3.253 descriptors per cycle with a
latency of 8, test=merger at 3.277 in step, 3.254 for 20 CQs and 0.731 for
256 CQs, and posts taken at 0.291 per cycle on one bank and 0.700 on four
in ``posts_full``, where every placement keeps 8 cycles.

4 Layout
========

Synthesis gave 120,477 cells, 34,985 of them registers (47,591 µm² at SS),
against 120,343 and 34,941 in run 068, and the four banks grow from 40,064
to 40,223 cells (make unit-cells). ``make final`` at 8 threads, with the
settings of run 068, reached the GDS in 10 minutes. Global routing ended
with an overflow of 824, detailed routing ended clean, and the routed ECO
stage found no setup miss on extracted wires (25.4 ps before and after its
repair). The flow checks on the final database gave::

    PASS   flow-drc                  0  router violations in 5_eco_drc.rpt
    PASS   flow-wns-setup         25.4  slow 25.4 ps, fast 158.9 ps
    PASS   flow-wns-hold           6.6  slow 20.5 ps, fast 6.6 ps
    PASS   flow-sram-lead          2.1  lead 90.1 to 112.9 ps at 41 SRAMs
    PASS   flow-clock-tree         9.8  clk insertion 332.7 / 445.6 / 493.8 ps (least, mean, most) at 34904 registers, 98% from -21.5 to +30.2 ps of the mean; mgmt_clk 159.4 to 161.6 ps

A first build from the working tree before the RTL's comments were settled
gave the same figures. ``make eco-frozen-list`` on the base gave 435
removed cells and a cap of 4,593 changed cells, under 3% of the base's
153,117 (commit 467a627). The ECO's layout added 1,313 cells and resized
none, and its flow checks gave setup 25.4 ps and hold 6.0 ps.

5 Sign-off
==========

The base design's own checks (``make own-checks``) passed 7 of 7, with
SLVT at 17.70% of the standard cells, 16 chains flushed and the layout
netlist EQUIVALENT to the RTL. The base design's sign-off run (``make
signoff-run SIGNOFF_JOBS=8``) started at 09:16 at commit 467a627, and
beside its first half hour the ECO's own checks passed 11 of 11 (SLVT
18.13%, frozen placement with 0 differences, EQUIVALENT to the patched
RTL) and both sets of hand-off views were written. The base run took
8,119 s and ended::

    SIGNOFF OPEN fanworm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of it::

    PASS  bench        16 of 16 items passed, 262 s
    PASS  slack        36 of 36 items passed, 2302 s
    PASS  gatesim      24 of 24 items passed, 2961 s
    PASS  ir           2 of 2 items passed, 3419 s
    PASS  drc          3 of 3 items passed, 4220 s
    PASS  mutants      2 of 2 items passed, 4381 s
    PASS  exceptions   3 of 3 items passed, 8114 s
    OPEN  goals        4 of 6 items passed, 0 s
    figures: ... synth_cells=1.2044e+05 ... power_mw=323.13 period_ns=0.9 setup_slack_ns=0.040219 hold_slack_ns=0.004753 timed_endpoints=1.836e+05 exceptions=18 excepted_endpoints=71973

Setup was 40.2 ps at SS, inside the block from ``u_ingress.hold[2]`` to
``bank[3].u_bank.write_back_spare[1]``, and 47.1 ps at the input
``p1_desc_data[18]``. Hold was 4.8 ps at FF, at the input
``p3_desc_data[11]``, and 13.5 ps inside the block, against 9.0 ps in run
068. Static IR drop was 0.87% on VDD and 0.82% on VSS, coverage 99.30% of
lines and 98.20% of branches, and mutants 28 of 30 (all) and 18 of 20
(control). The survivors are 1 and 25 in bank 2, as in run 068, 93
(``posts_remain`` of bank 1 held at 0) and 94 in the merger's
``victim_blocked``. A copy of the RTL with survivor 93 fails
``posts_under_contention`` at four and eight banks, with ``post_ready`` low
for 90 cycles, and passes ``posts_beside_contention``, whose two posts
never fill the table past two.

The ECO's run (``make eco-signoff-run SIGNOFF_JOBS=8``) followed at
11:35 at commit 465c313, took 7,769 s and ended::

    SIGNOFF OPEN fanworm_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

with frozen 7 of 7 (1,313 cells added, 435 removed, 0 resized, 1,748
changed against the cap of 4,593), setup 39.6 ps at SS (47.3 ps at the
inputs), hold 4.3 ps at FF (13.5 ps inside), coverage 99.30% and 98.35%,
mutants 28 of 30 and 18 of 20 with the same survivors, goals 9 of 11, and
the headroom workload at 3.349 descriptors per cycle with a latency of 8.
Both runs wrote their rows of ``runs/signoff.csv``.

6 Not done
==========

* The sign-off's mutant check runs the twelve bench runs of
  ``design.json``, which are at the sign-off's limit, so the tests that
  kill survivors 25, 1 and 93 (``four_macros``, ``posts_spread_four`` and
  ``posts_under_contention`` in ``make bench-faults``) do not count there.
  Survivor 94 was not run against a monitor again.
* The bound of 48 cycles comes from the sum in Fanworm-SRQ Specification,
  Section 3.2 and from the runs above, not from a proof.
* The two new tests ran on the ECO's patched sources outside make, and
  ``make eco-bench`` does not hold them.
* The memory in use was not sampled in this run.
* ``make release`` was not run.
