=====================================================
Run 067: ten-entry bank caches, layout and sign-off
=====================================================

Run 067 mends the two port cases that run 065 left open, lays out the
mended RTL and signs off the base design and the headroom ECO. The layout
and both sign-off runs were built in the main checkout at commit
970fb84 (2026-12-26) with ``make signoff SIGNOFF_JOBS=8``.

1 Cause
=======

Both cases were traced cycle by cycle in bank 0 on the RTL of run 066.

Posts beside a port that hits four queues of its bank. The four hot
entries are always busy or dirty, because each hit dirties its entry again
and the write-back copies it in the one cycle in which it is idle. Of the
eight entries that left four free, which is the reserve, while a merge
needs five. Merges therefore went only in the rare cycle in which a hot
entry was clean, the posts stayed in the table, and the table asked for an
idle cycle after one cycle without a merge. When a merge did go, it took
the fifth entry in the same cycle as a staged post that dirtied a clean
cached context, and the count fell below the reserve, which asked for idle
cycles too.

A port alone at eight banks, over 16 queues spread over its four macros.
The port takes the four macros in turn, so a miss's write-back falls due
in the cycle in which the next read of the same macro comes. The write
waits a cycle, and every miss holds its entry a cycle longer. With two
entries in the pipeline and four in the reserve, the eight entries left
one cycle of slack, and a cycle in which both write-back picks sat in the
macro of the next lookup (for example entries 3 and 4 in macro 0 at cycle
2,486, start value 3) took the count below the reserve. The lines below
come from a display block in a scratch copy of the RTL, which is not in the
tree, with fields left out::

    T 2486 e3=1 hit=1 m=1 free=01100010 dirty=00011000 wbgo=0 pick=00001000 spare=00010000 clash=00011000 idle=0
    T 2487 e3=1 hit=0 m=0 free=01100010 dirty=00011001 wbgo=1 idle=1

2 Change
========

Commits ce116b6 and f4fbcb4 change ``fw_bank`` alone:

* Each bank's cache holds ten entries at both bank counts: the four hot
  entries, the reserve of four, and room for a merge and a post beside the
  hits. The free count becomes a count of ten bits in place of the
  eight-input sorting network.
* A post takes a clean cached entry only with six entries free (was five),
  since a merge is let in from the same count. With fewer it evicts that
  entry and waits in the table, as before.
* A busy post table asks for idle cycles after four cycles without a merge
  (was one). The pins take no post while it is busy.
* The cached context of E4 is selected by entry compare, since an indexed
  read of the ten-entry arrays passed their end for the six unused entry
  numbers, which synthesis flags as an undefined select.

The testbench (commit 4ecca01) posts at one in four cycles in test=cache,
beside one port and beside four, runs the four-port spread at random at
eight banks as well, and adds ``lone_port_fresh`` and ``posts_dense`` to
``make bench-faults``. ``posts_half``, one post in two cycles, is the
listed miss.

3 Before and after
==================

The longest latency of one port alone hitting four queues of macro 0, with
posts to 64 queues of its bank's other macros (``posts_dense`` with the post
rate overridden), and the eight-bank spread from reset
(``lone_port_fresh``) were run on the RTL of run 066 and on the mended RTL:

+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Run                              | Run 066, 4 banks     | Run 066, 8 banks     | Run 067, 4 banks     | Run 067, 8 banks     |
+==================================+======================+======================+======================+======================+
| Posts at 1 in 100 cycles         | 8                    | 8                    | 8                    | 8                    |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Posts at 1 in 50                 | 9                    | 9                    | 8                    | 8                    |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Posts at 1 in 20                 | 11                   | 11                   | 8                    | 8                    |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Posts at 1 in 10                 | 12                   | 12                   | 8                    | 8                    |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Posts at 1 in 4                  | 13                   | 13                   | 8                    | 8                    |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Posts at 1 in 2, seed 5          | 13                   | 14                   | 8                    | 9                    |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+
| Spread from reset, start value 3 | 8, 1.000 per cycle   | 11, 0.994 per cycle  | 8, 1.000 per cycle   | 8, 1.000 per cycle   |
+----------------------------------+----------------------+----------------------+----------------------+----------------------+

At one post in two cycles, draw seeds 1 to 6 gave a longest latency of 9 for
seed 4 at four banks and for seeds 3, 4 and 5 at eight banks, and 8 for the
others. The spread from reset gave 8 cycles and 1.000 per cycle for start
values 1 to 16 at eight banks. The other rates of the testbench are
unchanged except for one port over 16 and over 64 queues of one macro,
which rose from 0.536 to 0.627 and from 0.509 to 0.525. Every bench run
of the sign-off list passed at four and eight banks.

4 Layout
========

Synthesis gave 114,861 cells, 34,697 of them registers (46,920 µm² at
SS), against 110,991 and 34,021. The flow reached the GDS in 12 minutes at
8 threads with the settings of run 066. Global routing started with 1,363
tracks over capacity and ended with 2,403, all on edges with free tracks
(2,110 and 3,965 in run 066), and detailed routing ended clean. The flow
checks on the final database gave::

    PASS   flow-drc                  0  router violations in 5_eco_drc.rpt
    PASS   flow-wns-setup         20.1  slow 20.1 ps, fast 150.2 ps
    PASS   flow-wns-hold          10.0  slow 32.5 ps, fast 10.0 ps
    PASS   flow-sram-lead          2.5  lead 88.0 to 112.5 ps at 41 SRAMs
    PASS   flow-clock-tree         7.3  clk insertion 253.8 / 366.3 / 411.6 ps (least, mean, most) at 34616 registers, 98% from -19.3 to +32.7 ps of the mean; mgmt_clk 131.2 to 133.0 ps

and on the ECO's::

    PASS   flow-wns-setup         20.9  slow 20.9 ps, fast 151.5 ps
    PASS   flow-wns-hold          10.0  slow 32.5 ps, fast 10.0 ps
    PASS   flow-sram-lead          2.3  lead 88.2 to 112.7 ps at 41 SRAMs

The ECO stage removed 436 cells of the new base, and ``make
eco-frozen-list`` set the cap on changed cells to 4,453, under 3% of the
base's 148,446 (commit 3bce37a).

5 Sign-off
==========

``make signoff`` started at 19:31 in the main checkout. The layout stages
were those that the flow had built there from the same inputs, the
project's own checks of both designs passed (7 of 7 and 11 of 11: SLVT
17.56% and 17.98%, 16 chains flushed, both netlists EQUIVALENT to their
RTL), and the hand-off views were written. The base design's sign-off run
took 6,069 s and ended::

    SIGNOFF OPEN fanworm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of it::

    PASS  bench        16 of 16 items passed, 201 s
    PASS  slack        36 of 36 items passed, 1778 s
    PASS  ir           2 of 2 items passed, 2208 s
    PASS  gatesim      24 of 24 items passed, 2800 s
    PASS  drc          3 of 3 items passed, 3892 s
    PASS  mutants      2 of 2 items passed, 4042 s
    PASS  exceptions   3 of 3 items passed, 6043 s
    OPEN  goals        4 of 6 items passed, 0 s
    figures: ... synth_cells=1.1482e+05 ... cell_area_um2=24268 wire_length_um=2.0308e+06 power_mw=322.96 period_ns=0.9 setup_slack_ns=0.016942 hold_slack_ns=0.00931 ... excepted_endpoints=71381

Setup was 16.9 ps at SS, from the input ``p3_desc_data[26]`` to the
port's skid, and 32.6 ps inside the block (from the ingress hold
registers to ``write_back_spare`` of bank 2). Hold was 9.3 ps at FF, at
the input ``reg_wdata[9]``, and 14.5 ps inside the block. Static IR drop
was 1.15% on VDD and 0.96% on VSS, coverage 99.45% of lines and 98.47% of
branches, and mutants 27 of 30 (all) and 18 of 20 (control), with
survivors 1, 23 and 25 in the banks and 93 and 109 as before.

The ECO's run followed, took 5,819 s and ended::

    SIGNOFF OPEN fanworm_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

with frozen 7 of 7 (1,721 cells changed, cap 4,453), setup 18.2 ps, hold
9.3 ps, IR 1.15%, coverage 99.45% and 98.62%, mutants 27 of 30 and 18 of
20, and the headroom workload at 3.349 descriptors per cycle with a
latency of 8. Both runs wrote their rows of ``runs/signoff.csv``. The
memory in use peaked at 39.5 GB, early in the ECO's run, while the ECO's
testbench runs of the rounds of commit 29fe411 ran beside it in another
worktree.

6 Not done
==========

* Posts at one in two cycles beside such a port, and posts to a bank whose
  lookups read a macro in every cycle, can still hold the table for four
  cycles without a merge and delay a placement. The first is the listed
  miss ``posts_half``, the second was reasoned from the rules and not run.
* Mutant survivors 1, 23 and 25 in the banks, and 93 and 109, stay. Two
  rounds for test=cache that made copies of the RTL with survivors 25 and
  23 fail (commit 29fe411) were taken out again (commit abb23e2), because
  with them the sign-off's compiled testbench took 12 minutes to build.
  Survivors 1 and 109 change no placement or context at the ports.
* At one post in two cycles (``posts_half``, four banks, seed 4), bank 0
  merged in two cycles in a row, each let in with five entries free, while
  the port's hits took back hot entries that the write-back had just
  copied. Three entries were left free, below the reserve, and the bank
  asked for one idle cycle (cycles 4,102 to 4,104 of that run). The
  merge is let in a cycle ahead, from a count that does not include the
  next lookup's take. This was traced and not mended.
