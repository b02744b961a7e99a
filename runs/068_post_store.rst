=====================================================
Run 068: post store, layout and sign-off
=====================================================

Run 068 takes posts out of bank contention, lays out the changed RTL and
signs off the base design and the headroom ECO. The testbench runs were
made in a worktree of commit a24cd42 with the changed files and then in
the main checkout, and the layout and both sign-off runs in the main
checkout at commit 296cd9b (2026-12-27).

1 Cause
=======

On the RTL of run 067 a post to an uncached queue waited in the bank's
post table until a merge could read its context into a free cache entry,
in a cycle whose lookup read no macro and with five entries free. A post
to a clean cached entry took that entry when six were free. Three cases
followed:

* Posts at one in two cycles beside a port that hits four queues of its
  bank: two merges in a row took the free count below the reserve, and the
  bank asked for an idle cycle (``posts_half``, 9 cycles, the listed miss
  of run 067).
* A post in every cycle beside a port whose misses spread over its bank's
  macros: the lookups read a macro in almost every cycle, no merge found a
  cycle, and after four cycles the table asked for idle ones
  (``posts_spread``, up to 13 and 14 cycles).
* Posts in every cycle to queues of the macro that the port keeps hitting:
  the same, on one macro (``posts_hot``, up to 17 cycles).

2 Change
========

Commits 0dd4dc1, 551c487 and 53e1cc9 change ``fw_bank`` alone:

* The post store writes each waiting post-table entry into its macro: it
  reads the row in a cycle in which no lookup reads that macro and no
  write-back writes it, holds the word a cycle and writes it back with the
  slot's newest producer index in the next such cycle, on an address and
  data path of its own that is selected ahead of the late read decision. A
  miss of the same queue takes the slot over and ends the store.
* While six or more entries are free, write-backs leave the macro of the
  store alone, so that hot write-backs cannot starve it.
* Posts take no free entry. A post on a dirty entry, on an entry in use or
  on the entry of this or the next lookup updates it; on the entry being
  copied for write-back it goes into the copy, and the entry stays clean;
  on another clean idle entry it evicts that entry and waits in the table.
* Merges, their reserves and the idle request of the post table are gone.
  A bank asks for idle cycles only while fewer than four entries are free.
* The write-back's pick candidates are the dirty entries and the E5 result
  alone (commit 53e1cc9). Before it, the entry of a staged post counted as
  dirty already, which after the post store also made a pick of an entry
  that the post evicted. A probe of the post store (port 2 taking four
  macros of its bank in turn with a post in every cycle) found it: the
  pick named an entry that was no longer cached, no copy went, and with a
  miss in every cycle the lost copies took the free count below the
  reserve, with placements in cycle t + 11 in 13 of 60 runs (start values
  1 to 10, four to six macros, both bank counts). With the fix the 60 runs
  pass.

The testbench (commit 5980c6a) adds ``posts_full``, ``posts_spread`` and
``posts_hot`` and runs them with ``posts_half`` in ``make bench-faults``,
and the list of misses is empty. Commit 4c30253 adds ``four_macros``, the
round that kills mutant survivor 25 (Section 6), and commit 4f8e23a adds
``posts_in_turn``, the probe's case. Commits ba77b64 and 296cd9b carry the
ECO's patches onto the new sources. Commit 9ba69cc, after the sign-off
runs, adds ``posts_spread_four``, which kills mutant survivor 1 (Section
6).

3 Before and after
==================

The new tests ran on the RTL of commit a24cd42 with the testbench of
commit 4f8e23a, and on the RTL of that commit (longest placement latency,
posts accepted per cycle, and the descriptors per cycle of the port where
the test measures them):

+--------------------------------+-----------------------+-----------------------+-----------------------+-----------------------+
| Test                           | a24cd42, 4 banks      | a24cd42, 8 banks      | Run 068, 4 banks      | Run 068, 8 banks      |
+================================+=======================+=======================+=======================+=======================+
| posts_half, 1 post in 2 cycles | 9 (fail); 0.425       | 9 (fail); 0.416       | 8; 0.291              | 8; 0.291              |
+--------------------------------+-----------------------+-----------------------+-----------------------+-----------------------+
| posts_spread, a post a cycle   | 13 (fail); 0.308;     | 14 (fail); 0.295;     | 8; 0.337; 1.000       | 8; 0.318; 1.000       |
|                                | 0.881                 | 0.872                 |                       |                       |
+--------------------------------+-----------------------+-----------------------+-----------------------+-----------------------+
| posts_hot, a post a cycle to   | 17 (fail); 0.202      | 17 (fail); 0.202      | 8; 0.286              | 8; 0.286              |
| macro 0                        |                       |                       |                       |                       |
+--------------------------------+-----------------------+-----------------------+-----------------------+-----------------------+
| posts_full, port 0's bank      | 8; 0.427              | 8; 0.418              | 8; 0.291              | 8; 0.291              |
+--------------------------------+-----------------------+-----------------------+-----------------------+-----------------------+
| posts_full, four banks         | 8; 0.981              | 8; 0.965              | 8; 0.700              | 8; 0.700              |
+--------------------------------+-----------------------+-----------------------+-----------------------+-----------------------+
| posts_dense, 1 post in 4       | 8; 0.247              | 8; 0.247              | 8; 0.247              | 8; 0.247              |
+--------------------------------+-----------------------+-----------------------+-----------------------+-----------------------+
| posts_in_turn, four macros in  | 14 (fail); 0.281;     | 15 (fail); 0.287;     | 8; 0.331; 1.000       | 8; 0.312; 1.000       |
| turn, a post a cycle           | 0.812                 | 0.789                 |                       |                       |
+--------------------------------+-----------------------+-----------------------+-----------------------+-----------------------+
| four_macros, one port and four | 8; 1.000              | 8; 1.000              | 8; 1.000              | 8; 1.000              |
+--------------------------------+-----------------------+-----------------------+-----------------------+-----------------------+

Copies of the RTL of commit 9af8e0b with the sign-off's mutant survivors
in bank 2 ran the two tests that were written for them, at four and eight
banks. With survivor 25 (the macro compare of ``entry_clash`` held at 0),
``four_macros`` fails with ``port 2 latency 13 cycles`` in cycle 2,487.
With survivor 1 (bit 9 of ``write_back_pick`` cleared after a copy of the
second pick), ``posts_spread_four`` fails with ``port 2 latency 11
cycles`` in cycles 3,034 and 3,724. The real RTL passes both, and its
random spread over four macros with a post in every cycle passed start
values 1 to 100 at both bank counts, where the copy with survivor 1 failed
start value 3 at four banks and 51 at eight.

The first round of posts_in_turn on the RTL of commit 4c30253, with the
store but before the pick fix, gave 11 cycles at both bank counts (0.997
and 0.999 descriptors per cycle). On the RTL of commit 4f8e23a all 27
top-level runs (the 26 tests and timer_load at 13%) passed at four and
eight banks, with the workload at 3.253 descriptors per cycle and a
latency of 8. A scratch copy of the testbench, which is not in the tree,
took the draw seed from a plusarg: posts_spread with seeds 1 to 40,
posts_hot, posts_full and posts_half with seeds 1 to 8, and
lone_port_fresh with start values 1 to 16, each at four and eight banks.
All 160 runs passed. Beside them, 300 further runs of port 2 over four
macros of its bank with a post in every cycle passed at four and eight
banks (taken in turn from start values 11 to 60, and at random as a
second round after start value 9, from start values 100 to 199). The
ECO's model test and its 14 bench runs passed on the carried patches.

The store costs the post rate to uncached queues: one bank takes such
posts at up to one in three cycles (0.291 measured), and since the pins
stop while any bank holds two waiting posts, four banks took 0.700 posts
a cycle against 0.981 before. Posts to cached queues are not limited.

4 Layout
========

Synthesis of the post store gave 120,479 cells, and with the pick fix
120,343, 34,941 of them registers (47,493 µm² at SS), against 114,861 and
34,697 in run 067; the banks grow from 33,682 to 40,064 cells (make
unit-cells). The layout of the post store before the pick fix (commit
cb380bc) passed the flow checks with setup at +13.2 ps. The layout of the
pick fix (commit 4f8e23a) reached the GDS in 10 minutes at 8 threads with
the settings of run 067, global routing ended with an overflow of 426 on
edges with free tracks, and detailed routing ended clean, but the flow
checks read setup at -11.0 ps, from ``u_ingress.grant_port[4]`` to
``bank[2].u_bank.write_back_spare[6]``: 830 ps of logic, with the capture
flop clocked 46 ps ahead of the launch flop.

The routed ECO stage now resizes the last setup misses on the extracted
wires, with upsizing and threshold swaps only (commit 9af8e0b). A first
try left -1.6 ps at ``p3_desc_data[10]``, which the stage had timed with
the port budget of the estimated wires. The SDC's budgets follow the mean
clock arrival that it finds when it is read (401.8 ps extracted), so the
stage reads the SDC again ahead of the repair. The stage then resized 26
cells (7 up, 19 to a faster threshold voltage) and took 30 s. The flow
checks on the final database gave::

    PASS   flow-drc                  0  router violations in 5_eco_drc.rpt
    PASS   flow-wns-setup          9.8  slow 9.8 ps, fast 136.6 ps
    PASS   flow-wns-hold           9.6  slow 30.2 ps, fast 9.6 ps
    PASS   flow-sram-lead          1.5  lead 86.5 to 112.5 ps at 41 SRAMs
    PASS   flow-clock-tree         3.8  clk insertion 289.3 / 401.8 / 452.9 ps (least, mean, most) at 34860 registers, 98% from -21.0 to +36.2 ps of the mean; mgmt_clk 145.6 to 155.2 ps

``make eco-frozen-list`` on that base gave 448 removed cells and a cap of
4,637 changed cells, under 3% of the base's 154,598 (commit d6b45aa).

5 Sign-off
==========

The steps of ``make signoff`` ran as their targets in the main checkout:
the base design's sign-off run (``make signoff-run SIGNOFF_JOBS=8``) from
02:40 at commit 9af8e0b, and beside its first 18 minutes the project's own
checks of both designs and their hand-off views at commit d6b45aa, which
passed (7 of 7 and 11 of 11: SLVT 17.99% and 18.46%, 16 chains flushed,
both netlists EQUIVALENT to their RTL, the ECO's frozen placement with 0
differences). The base design's run took 7,276 s and ended::

    SIGNOFF OPEN fanworm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of it::

    PASS  bench        16 of 16 items passed, 241 s
    PASS  slack        36 of 36 items passed, 2331 s
    PASS  gatesim      24 of 24 items passed, 2702 s
    PASS  drc          3 of 3 items passed, 3955 s
    PASS  ir           2 of 2 items passed, 4067 s
    PASS  mutants      2 of 2 items passed, 4122 s
    PASS  exceptions   3 of 3 items passed, 7272 s
    OPEN  goals        4 of 6 items passed, 0 s
    figures: ... synth_cells=1.203e+05 ... cell_area_um2=24979 wire_length_um=2.0953e+06 power_mw=324.04 period_ns=0.9 setup_slack_ns=0.009182 hold_slack_ns=0.008961 ... excepted_endpoints=71885

Setup was 9.2 ps at SS, from the input ``p3_desc_data[10]`` to the port's
skid, and 17.8 ps inside the block (``u_merger.forward_row[3]`` to
``free_read[2]``). Hold was 9.0 ps at FF, at the input ``reg_wdata[27]``,
and 15.7 ps inside the block. Static IR drop was 0.97% on VDD and 1.08% on
VSS, coverage 99.29% of lines and 98.18% of branches, and mutants 28 of 30
(all) and 18 of 20 (control), with survivors 1 and 25 in the banks and 93
and 109 in the merger. The memory in use peaked at 36.2 GB, while the own
checks ran beside the run.

The ECO's run followed at commit d6b45aa, took 7,483 s and ended::

    SIGNOFF OPEN fanworm_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

with frozen 7 of 7, setup 9.1 ps at SS (17.5 ps inside the block), hold
9.0 ps at FF (15.4 ps inside), goals 9 of 11, and the headroom workload at
3.349 descriptors per cycle with a latency of 8. Both runs wrote their rows
of ``runs/signoff.csv``.

6 Not done
==========

* The sign-off's mutant check runs the twelve bench runs of
  ``design.json``, which are at the sign-off's limit, so the tests that
  kill survivors 25 and 1 (``four_macros`` and ``posts_spread_four`` in
  ``make bench-faults``) do not count there. Survivors 93 and 109 were
  judged equivalent by reasoning and a scratch monitor, not proved.
* Uncached posts are taken at up to one in three cycles per bank, and the
  pins stop while any bank holds two waiting posts. The specification sets
  no post rate, and this was not measured against a host's needs.
* ``make release`` was not run.
