=========================================
Run 033: cycle model of the close path
=========================================

Run 033 is a model run, with no RTL or layout change: ``python3 -m
model.close_path`` at commit 8e722a7 (about 11 s), checked by ``make
model-test``. It models today's merger and two candidate close paths on
the same front end and CQE port.

Cause
=====

With the ports in step and aligned buffers, up to four batches close in a
cycle. Every 32 cycles the sixteen CQs close full batches within eight
cycles, and every 168 cycles the fillers give 32 closes within about
sixteen cycles, half of them two-slot batches. The CQE port takes one batch
a cycle. Today a closed batch waits in its line until the port takes it, so
the 24 lines must hold 16 open batches and the backlog. The model's backlog
peaks at 11 closed lines with 23 lines taken. The merger then stops taking
entries, and the rate is 3.253. At 4.0 (candidate B below) the close queue
peaks at 33 closed batches, the backlog that Run 002 found.

Model
=====

The close-path model (``python3 -m model.close_path``) runs cycle by cycle:

* Front end: four ports on the bench's streams, 12 collector credits per
  port with the registered allow of ``fw_cpl_collect``, an 8-entry LRU
  context cache per bank (a miss holds the bank for a second cycle). Entries
  reach the collector head 8 cycles after acceptance and the grant 2 cycles
  later. The context rule is ``model.fanworm.place``, with buffers posted
  four ahead.
* Merger stage: row, spare and stage of four lanes, one entry per CQ per
  cycle, and a grant as a prefix within the lines, closes and spills of the
  cycle.
* CQE port: the three-place ring. A drain at cycle d leaves at d + 2.
  ``cqe_ready`` is always high, or random as in the bench (stays high
  with 97%, rises with 5%).
* Checks on every run (``check_cqes``): at most one CQE a cycle, every
  mini-CQE once and in its CQ's order, the close reason rules, no timer
  close before its deadline, and at most one access per pending macro per
  cycle.

Old24 models today's merger: closed batches in their lines, the close
FIFO, one engine that drains or else evicts, a drain blocked by an overlapping
eviction write, spills by CQ, the round-robin line deadline check, the
sweep through the batch-state macro and the one request register.

Candidate A (``CANDIDATE_A``): lines hold open batches only. A closed batch
leaves its line in the cycle after its close, to the skid when it is
drained, or else into a free row of the pending array. Rows come from a
256-bit free map, and slot k of row r sits in macro (r + k) mod 8. A CQ with
no line, when no line is free, writes through to its own row. Drains take a
closed batch still in a line first, unless its CQ has an older batch in the
array. The timer is a coarse expiry per CQ in flops, in 64-cycle epochs. A has
20 lines and two line read ports of 480 bits, one for the skid and one for a
flush.

Candidate B (``CANDIDATE_B``): A with 24 lines and two more flush ports
that read slots 0 and 1 of a line only, for the filler bursts' short
batches.

Calibration
===========

The testbench run on the RTL of commit 1a82d2f in the simulator (test=workload
and test=merger) gave 3.253, 3.277, 3.254 for 20 CQs and 0.626 for 256
CQs, with timer_late_max 547. Run 031 had 325. Old24 gives 3.253, 3.260 and
3.254, so the model is calibrated on the three rate figures that the lines
limit. It is **not** calibrated for 256 CQs. It gives 0.871 against 0.626,
and no late timer close against 325 to 547. The bank cache and the
eviction and sweep timing of that case are simpler than the RTL. The
candidates' figures for 256 CQs therefore rest on the timer's bound
(below), not on a matched model.

Figures
=======

Rate is accepted descriptors per cycle over the bench's window. Lines is
the peak of lines taken, with the peaks of open and of closed lines. Rows is
the peak of pending rows in use, and queue the peak of closed batches not yet
in the skid. Array is pending-macro accesses per cycle summed over the eight
macros (at most 8), averaged over the whole run. Late is timer_late_max,
with late closes over timer closes.

+---------------------+-------+-------+------------+------+-------+-------+-----------+
| Stream              | Arch  | Rate  | Lines      | Rows | Queue | Array | Late      |
|                     |       |       | (open,     |      |       |       |           |
|                     |       |       | closed)    |      |       |       |           |
+=====================+=======+=======+============+======+=======+=======+===========+
| workload            | old24 | 3.253 | 23 (16,11) | 0    | 11    | 0.00  | 0 (0/16)  |
|                     | A     | 3.748 | 20 (16, 8) | 22   | 22    | 3.47  | 0         |
|                     | B     | 4.000 | 22 (16, 8) | 32   | 33    | 3.88  | 0         |
+---------------------+-------+-------+------------+------+-------+-------+-----------+
| in step (test=      | old24 | 3.260 | 23 (16,11) | 0    | 11    | 0.00  | 0         |
| merger)             | A     | 3.774 | 20 (16, 8) | 22   | 22    | 1.58  | 0         |
|                     | B     | 4.000 | 22 (16, 8) | 32   | 33    | 1.68  | 0         |
+---------------------+-------+-------+------------+------+-------+-------+-----------+
| 20 CQs              | old24 | 3.254 | 23 (20,17) | 0    | 17    | 0.00  | 0         |
|                     | A     | 3.806 | 20 (20,12) | 14   | 16    | 1.74  | 0         |
|                     | B     | 4.000 | 22 (20,12) | 10   | 16    | 2.00  | 0         |
+---------------------+-------+-------+------------+------+-------+-------+-----------+
| 256 CQs             | old24 | 0.871 | 24 (24, 3) | 235  | 3     | 0.98  | 0         |
| (not calibrated)    | A     | 1.643 | 20 (20, 1) | 238  | 1     | 2.62  | 0 (0/2304)|
|                     | B     | 1.631 | 24 (24, 1) | 233  | 1     | 2.56  | 0 (0/2304)|
+---------------------+-------+-------+------------+------+-------+-------+-----------+
| workload, CQE       | old24 | 2.653 | 24 (16,20) | 16   | 20    | 0.46  | 0         |
| stalls              | A     | 3.397 | 20 (16,15) | 51   | 48    | 3.77  | 0         |
|                     | B     | 3.571 | 24 (16,17) | 50   | 48    | 4.28  | 0         |
+---------------------+-------+-------+------------+------+-------+-------+-----------+
| in step, CQE stalls | old24 | 2.440 | 24 (16,20) | 16   | 20    | 0.28  | 0         |
|                     | A     | 3.351 | 20 (16,14) | 51   | 48    | 1.98  | 0         |
|                     | B     | 3.429 | 24 (16,16) | 50   | 48    | 2.22  | 0         |
+---------------------+-------+-------+------------+------+-------+-------+-----------+
| 20 CQs, CQE stalls  | old24 | 2.737 | 24 (20,24) | 14   | 24    | 0.14  | 0         |
|                     | A     | 3.640 | 20 (20,18) | 36   | 38    | 2.30  | 0         |
|                     | B     | 3.743 | 24 (20,20) | 49   | 48    | 2.51  | 0         |
+---------------------+-------+-------+------------+------+-------+-------+-----------+
| 256 CQs, CQE stalls | old24 | 0.691 | 24 (24,24) | 253  | 24    | 0.84  | 0         |
|                     | A     | 1.297 | 20 (20, 1) | 256  | 48    | 2.08  | 0         |
|                     | B     | 1.314 | 24 (24, 2) | 256  | 48    | 2.18  | 0         |
+---------------------+-------+-------+------------+------+-------+-------+-----------+

In the throughput runs, B's array accesses are flushes and drains in
equal parts (1.94 and 1.94 slots a cycle on the workload), and 42% of
cycles use all eight macros, almost all for full batches. Write-through
entries are below 0.01 a cycle. For 256 CQs the accesses are write-through
entries and drains (1.28 and 1.28). No run used a macro twice in a cycle.
Under CQE stalls the rate is bounded by the port. It is ready about 62% of
cycles, and the workload needs 0.67 CQEs a cycle (6.3 mini-CQEs each) at 4.0.

Variations of B on the workload and in step (rate):

+---------------------------------------------------+-------------+-------------+
| Variation                                         | Workload    | In step     |
+===================================================+=============+=============+
| B as above (24 lines, 2 ports + 2 short ports)    | 4.000       | 4.000       |
+---------------------------------------------------+-------------+-------------+
| 23 lines                                          | 4.000       | 4.000       |
+---------------------------------------------------+-------------+-------------+
| 21 or 22 lines                                    | 3.976       | 3.974       |
+---------------------------------------------------+-------------+-------------+
| one short port                                    | 3.952       | 3.951       |
+---------------------------------------------------+-------------+-------------+
| drains in close order (not lines first)           | 3.793       | 3.814       |
+---------------------------------------------------+-------------+-------------+
| a closed batch leaves two cycles after its close  | 3.928       | 3.929       |
+---------------------------------------------------+-------------+-------------+
| A with 24 lines, or 3 full ports at 20 lines      | 3.862,      |             |
|                                                   | 3.904       |             |
+---------------------------------------------------+-------------+-------------+
| 24 lines, 4 full ports                            | 4.000       |             |
+---------------------------------------------------+-------------+-------------+

Result
======

Candidate A misses the goal at 3.748 and 3.774. A full batch costs eight
macro accesses to flush and eight to drain, so a full-row drain leaves no
macro for a flush in that cycle. Closed batches then wait in their lines,
and 20 lines with one flush port cannot free them as fast as the filler
bursts close them.

Candidate B reaches 4.000 on both goals and on 20 CQs. It depends on the
close leaving its line in the cycle after the close (3.928 with one more
cycle) and on lines-first drains. B keeps 24 lines and adds three line
read ports' worth of multiplexers (one full, two short), the pool, the close
queue and the per-CQ timer. The size estimate of the draft revision (Completion merger, draft
revision, Section 5.9) puts
it at about +19,800 cells, a merger of about 74,000 and a block of about
128,400. That is beyond the budget of 110,000, so B is not yet a
candidate for the RTL. A is about +10,300 cells (block about 118,900),
also over the budget.

The timer: with a coarse expiry per CQ, a batch is found due within one
epoch (64 cycles) of its deadline, and a timer close waits for at most the
due CQs ahead of it (one a cycle) and the close queue (48). No run had a
late close. The model's 256-CQ case is not calibrated, so this figure
stands on that bound and not on a reproduction of today's 325.

Not modelled
============

* Bank contention beyond the per-bank LRU cache, posts and the post table,
  and register accesses. The 256-CQ front end is simpler than the RTL.
* The row/spare/stage forwarding of the RTL in detail. The grant sees the
  state of the previous cycle's grants at once.
* MOD_PERIOD beyond 30 epochs (the far path through the batch-state macro
  in the draft revision, Section 5.5), and a MOD_PERIOD changed while batches are
  open.
* Reset in the middle of traffic.
* Timing: every per-cycle decision of the model (row choice by residue,
  lines-first eligibility, macro budget in grant order) is taken in one
  cycle. Pipelining it in RTL costs a cycle of leave delay (see the
  table) unless the decisions are prepared a cycle ahead.
