=================================================
Run 057: close-path model with the review's fixes
=================================================

Run 057 is a model run, with no RTL or layout change. Candidate B of run 033
now carries the fixes of findings M1 to M10 of Fanworm-SRQ Design Review,
Section 5, and the model shows each of them at work. The figures come from
``python3 -m model.close_path`` (about 8 s) and ``python3 -m model.close_path
variations`` (about 85 s) at (this commit), and ``make model-test`` runs the
25 checks of ``model/selftest.py`` (about 6 s).

1 Rules added to the model
==========================

Each finding is answered by the rule listed below. Every check that a rule
needs fails on the candidate with the draft's rule put back, which the
self-test asserts.

+------+------------------------------------------+-----------------------------------+--------------------------------+
| No.  | Rule in the model                        | Case                              | Without the fix                |
+======+==========================================+===================================+================================+
| M1   | A line batch drains first only as the    | order check on every stream       | order check fails on 5 of 8    |
|      | oldest queue entry of its CQ, found by   |                                   | streams                        |
|      | compares at each drain pick              |                                   |                                |
+------+------------------------------------------+-----------------------------------+--------------------------------+
| M2   | The head drains first once it is old, at | ``one_stride_256``: 256 CQs,      | 258 cycles, limit 114          |
|      | the second age tick after its close. The | one-stride buffers, close to      |                                |
|      | tick comes every 32 cycles with          | drain at most 77 cycles           |                                |
|      | ``cqe_ready`` high.                      |                                   |                                |
+------+------------------------------------------+-----------------------------------+--------------------------------+
| M3   | A lane that has waited 8 cycles for a    | ``quiet_lines_300`` and           | 272 and 5,072 cycles in the    |
|      | line moves the quietest open line batch  | ``quiet_lines_5000``: the waiting | stage                          |
|      | whose own row is free into that row,     | CQ is granted after 17 cycles     |                                |
|      | through the flush port                   |                                   |                                |
+------+------------------------------------------+-----------------------------------+--------------------------------+
| M4   | Macro uses booked by macro cycle (table  | macro and leave checks on every   | a flush of the drain's pick is |
|      | below). A batch picked for the drain is  | run                               | seen at cycle 44 of the        |
|      | no flush candidate.                      |                                   | workload                       |
+------+------------------------------------------+-----------------------------------+--------------------------------+
| M5   | A drain frees every row that held slots  | all rows free and every CQ able   | rows taken at the end of       |
|      | of its batch in the cycle of the read    | to write through at the end of    | ``cq_256``                     |
|      |                                          | every run                         |                                |
+------+------------------------------------------+-----------------------------------+--------------------------------+
| M6   | Far deadline written only for a batch    | ``workload_4000``: 4.000, 16 far  | 2.175 with a write at every    |
|      | still open at its checkpoint, 28 epochs  | writes                            | open                           |
|      | after its open                           |                                   |                                |
+------+------------------------------------------+-----------------------------------+--------------------------------+
| M7   | A CQ turns far when its write leaves the | ``far_reopen_4000``, and          | timer CQE 204 cycles early     |
|      | four-entry queue, and a sweep result is  | ``far_reopen_2000`` with hop mode | (far at the push) or 1,679     |
|      | used only while the CQ is still far and  | off: the close and reopen meet    | early (stale result), at 2,000 |
|      | untouched in that cycle                  | the sweep read, the next batch    |                                |
|      |                                          | goes far and closes on time       |                                |
+------+------------------------------------------+-----------------------------------+--------------------------------+
| M8   | Every close clears the valid bit, code,  | ``due_in_stage``: CQs fall due    | timer CQE of CQ 59 before its  |
|      | due flag, modes and queued far write of  | while their lane waits, and the   | deadline, with the pointer     |
|      | its CQ, and an open writes after that    | next batches close on time        | held so that the lane's own    |
|      |                                          |                                   | retire closes the due batch    |
+------+------------------------------------------+-----------------------------------+--------------------------------+
| M9   | Pick register, and a timer close that    | ``due_at_once`` and               | 723 cycles past the bound with |
|      | goes through the stage, so that no       | ``due_at_once_one_slot``: 261     | no age limit                   |
|      | pointer is held. Lateness judged at      | and 292 cycles after the deadline |                                |
|      | deadline + 600 plus stall cycles in      |                                   |                                |
|      | every candidate run                      |                                   |                                |
+------+------------------------------------------+-----------------------------------+--------------------------------+
| M10  | A core reset of 32 cycles clears every   | ``reset_at_300`` to               | a kept drain register or CQE   |
|      | close-path register, the stage, the      | ``reset_at_419``: seven reset     | ring is seen                   |
|      | collector and the CQE ring, and leaves   | cycles in a 120-cycle burst with  |                                |
|      | the pending and batch-state macros       | ``cqe_ready`` low                 |                                |
+------+------------------------------------------+-----------------------------------+--------------------------------+

The pending-macro uses of macro cycle t are decided as listed below. Each
use sees the uses above it as taken.

+----------------+--------------+----------------------------------------------+
| Use            | Decided in   | From                                         |
+================+==============+==============================================+
| Drain read     | t − 1        | queue entries and places registered at t − 1 |
+----------------+--------------+----------------------------------------------+
| Line move      | t            | the registered wait count and lines          |
+----------------+--------------+----------------------------------------------+
| Flushes        | t            | closed lines and the free map of t − 1       |
+----------------+--------------+----------------------------------------------+
| Write-through  | t            | the grant                                    |
+----------------+--------------+----------------------------------------------+

The model now keeps the contents of the pending rows, and every drain
compares what it reads with its batch. A write-through into an own row that
holds the base slots of a closed line batch was possible in run 033's model,
although the draft forbids it. The rule is now kept, and breaking it fails
the data check.

The drain picked in cycle t − 1 holds its line until the skid port reads it
in cycle t, and a grant of cycle t may take that line at the cycle's end.
With the line held one cycle longer, the decision a cycle ahead gives 3.952
on the workload and 3.897 on 20 CQs.

A CQ whose batch lies in its own row and whose entry brings a filler and a
packet takes a free line for the filler too, so that entry needs two lines
and two moves. The waiting lane in the quiet-line cases is therefore
granted after 2 × 8 + 1 cycles.

M2 as worded counts the age as time at the head of the queue, which costs
rate. A head time of 8 cycles gives 3.976 on the workload, and 14 cycles
gives 4.000 with a close-to-drain limit of 48 × 15 cycles, too long for the
timer bound. The age from the close bounds the wait of every entry at
2 × 32 + 48 + 2 = 114 cycles with ``cqe_ready`` high. Ticks in every cycle
give the same 4.000 and cost about 1% on the stalled streams.

A close also drops its CQ's write from the far write queue. Otherwise a
write that leaves after the close marks the reopened CQ far with the old
deadline. No case here shows it.

2 Figures
=========

The standard streams give the figures below for candidate B, before (run
033) and after this run. Array is pending-macro accesses a cycle summed over
the eight macros, and peak the most macros used in one cycle. Drain is the
longest close to drain, less cycles with ``cqe_ready`` low, and late the
longest timer CQE after its deadline. Every check passes, the order check
included.

+-----------------+-------+-------+-------+-------+------+-------+------+
| Stream          | Rate  | Rate  | Array | Array | Peak | Drain | Late |
|                 | 033   | 057   | 033   | 057   | 057  | 057   | 057  |
+=================+=======+=======+=======+=======+======+=======+======+
| workload        | 4.000 | 4.000 | 3.88  | 3.86  | 8    | 42    | 67   |
+-----------------+-------+-------+-------+-------+------+-------+------+
| in step         | 4.000 | 4.000 | 1.68  | 1.67  | 8    | 42    | 75   |
+-----------------+-------+-------+-------+-------+------+-------+------+
| 20 CQs          | 4.000 | 4.000 | 2.00  | 2.00  | 8    | 17    | none |
+-----------------+-------+-------+-------+-------+------+-------+------+
| 256 CQs         | 1.631 | 1.654 | 2.56  | 2.61  | 7    | 2     | 185  |
+-----------------+-------+-------+-------+-------+------+-------+------+
| workload, CQE   | 3.571 | 3.530 | 4.28  | 4.31  | 8    | 52    | 90   |
| stalls          |       |       |       |       |      |       |      |
+-----------------+-------+-------+-------+-------+------+-------+------+
| in step, CQE    | 3.429 | 3.354 | 2.22  | 2.20  | 8    | 52    | 109  |
| stalls          |       |       |       |       |      |       |      |
+-----------------+-------+-------+-------+-------+------+-------+------+
| 20 CQs, CQE     | 3.743 | 3.669 | 2.51  | 2.58  | 8    | 55    | none |
| stalls          |       |       |       |       |      |       |      |
+-----------------+-------+-------+-------+-------+------+-------+------+
| 256 CQs, CQE    | 1.314 | 1.260 | 2.18  | 1.98  | 7    | 59    | 419  |
| stalls          |       |       |       |       |      |       |      |
+-----------------+-------+-------+-------+-------+------+-------+------+

Old24 is unchanged (3.253, 3.260, 3.254 and 0.871). Over all runs of B,
the worst timer CQE less its stall cycles comes 292 cycles after its
deadline (``due_at_once_one_slot``), against the bound of 600.

On ``one_stride_256`` every CQE holds one mini-CQE, so the CQE port limits
the rate to 0.998 whatever the close path does. The rate of 4.0 in the
review's test column cannot be reached on that stream. B keeps 4.000 on the
workload and in step with the M2 rule.

3 Cost of the fixes
===================

Under CQE stalls one seed moves the rate by several percent when a rule
changes slightly, so the stalled streams were also run over seeds 1 to 8.
The means are listed below, with run 033's model at commit f8db4c7 over the
same seeds. The variations mode prints the rows of B.

+-------------------------------------------+----------+---------+--------+---------+
| Model                                     | Workload | In step | 20 CQs | 256 CQs |
+===========================================+==========+=========+========+=========+
| Run 033                                   | 3.426    | 3.431   | 3.751  | 1.243   |
+-------------------------------------------+----------+---------+--------+---------+
| B without age limit, moves, drain ahead   | 3.375    | 3.394   | 3.656  | 1.231   |
+-------------------------------------------+----------+---------+--------+---------+
| B                                         | 3.331    | 3.357   | 3.633  | 1.221   |
+-------------------------------------------+----------+---------+--------+---------+

The three fixes together cost 0.5% to 1.3%. Taken one at a time, the age
limit costs 0.4% to 0.8% (3% on 256 CQs), because old row batches drain ahead
of line batches once a stall ends and more line batches are then flushed.
The drain decided a cycle ahead costs 0.6% to 0.8%, and the moves 0.2% or
less. The rest of the difference to run 033 was not split further. It holds
the register timing of the flushes and write-throughs of Section 1, which
run 033 decided after the grant of the same cycle, and the timer's pick
register. Without stalls no fix costs rate.

4 Timer bound
=============

The delay from a near deadline to the timer CQE is made of the terms below,
with 256 CQs due at once and ``cqe_ready`` high. The rule column gives each
term's maximum by the model's rules, and the measured columns the largest
value in each case.

+----------------------------------------------+---------+-------------+--------------+
| Term                                         | By rule | 256 due     | 256 due,     |
|                                              |         |             | one-slot     |
|                                              |         |             | traffic      |
+==============================================+=========+=============+==============+
| Epoch, to the due flag seen a cycle later    | 64      | 64          | 56           |
+----------------------------------------------+---------+-------------+--------------+
| Round-robin wait, one close a cycle          | 255     | 255         | 223          |
+----------------------------------------------+---------+-------------+--------------+
| Pick register                                | 1       | 1           | 1            |
+----------------------------------------------+---------+-------------+--------------+
| Far deadline rounding, long mode only        | 64      | 0           | 0            |
+----------------------------------------------+---------+-------------+--------------+
| Close queue, old after 64, then 48 entries   | 114     | 1           | 64           |
+----------------------------------------------+---------+-------------+--------------+
| Drain read                                   | 1       | 1           | 1            |
+----------------------------------------------+---------+-------------+--------------+
| Skid to the CQE pins                         | 2       | 2           | 2            |
+----------------------------------------------+---------+-------------+--------------+
| Total                                        | 501     | 261         | 292          |
+----------------------------------------------+---------+-------------+--------------+

The draft held the round-robin pointer on a due CQ whose lane waits in the
stage (M9 as worded). The pointer may then hold at every due CQ that is
staged, which no bound by construction covers without a limit on holds per
round. Candidate B therefore closes a due CQ through the stage: a lane of
that CQ granted in the same cycle sees the batch as closed, and the stage
adds no term. On ``due_in_stage``, where ``cqe_ready`` is low from cycle 150
to 800, the latest timer CQE came 535 cycles after its deadline with B and
402 with the pointer held, both well inside the bound once the stall cycles
are taken off.

A long batch adds up to 64 cycles, because its far deadline is rounded up
from the epoch of its open. Its far write and the sweep round take up to 512
cycles each with 256 CQs, so a checkpoint at 28 epochs is in time only for
periods above about 2,900 cycles. At 1,900 cycles with 256 CQs it measured
328 cycles. B therefore uses one hop below 3,712 cycles: a code 29 epochs
short of the deadline, followed at its match by the code of the deadline,
with no macro access. It gave 261 there, and the far path serves periods
above 3,712 cycles only.

5 Not modelled
==============

* Everything listed in run 033, among it the 256-CQ front end, which is not
  calibrated to the RTL.
* No RTL or testbench of the revision exists, so no bench test was run.
* A reset while far writes or sweep reads are in flight (the reset cases run
  at a period of 512 cycles).
* A MOD_PERIOD changed while batches are open.
* The cost of the added state, 2 age bits a queue entry, a checkpoint bit per
  CQ and the far queue's CQ compares, which the size table does not yet hold.
