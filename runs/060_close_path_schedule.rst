==========================================================
Run 060: close-path model on the schedule of revision 1.1
==========================================================

Run 060 is a model run, with no RTL or layout change. Candidate B of the
close-path model now follows the register schedule of Completion merger,
revision 1.1, Sections 5.2, 5.3 and 5.5, with the fixes of findings N1 to
N11 of Fanworm-SRQ Design Review, Section 6. On that schedule B gives 3.479
descriptors per cycle on the workload and fails the data check on one
stalled stream. Candidate B2 is B with two changes that the section does
not yet hold, and it gives 4.000 on the workload and in step with every
check passing. The figures come from ``python3 -m model.close_path`` (about
26 s, exit status 1 because of B) and ``python3 -m model.close_path
variations`` (about 140 s) at (this commit). ``make model-test`` runs the
35 checks of ``model/selftest.py`` (about 22 s) and passes.

1 Rules added to the model
==========================

Each rule of the section is listed below with the case that exercises it
and the result of the same case with the rule that the review replaced.
The self-test asserts each of these failures, except where the last column
says otherwise.

+------+-------------------------------------------+-----------------------------+--------------------------------+
| No.  | Rule in the model                         | Case                        | With the old rule              |
+======+===========================================+=============================+================================+
| N1   | Five output places. A pick is made while  | ``single_cq``: one CQE a    | three places: 0.609 a cycle.   |
|      | fewer than five CQEs are held or picked,  | cycle, in order.            | Three places counting held     |
|      | counted from registers. A pick in P is    | ``ready_drop_1`` to ``_4``: | CQEs only: 7 CQEs lost         |
|      | read in P + 2 and at the pins in P + 4    | no CQE lost or doubled      |                                |
+------+-------------------------------------------+-----------------------------+--------------------------------+
| N2   | Drain pick, move and flushes of access    | ``empty_queue``: at the     | flushes that may take the      |
|      | cycle M decided together in M − 2. The    | pins 5 cycles after the     | drain's batch: the batch       |
|      | flushes pass over the head and the rule-2 | close. Macro, leave and row | leaves its line twice. Rule 2  |
|      | candidate and count the head's macros as  | checks on every run         | with base slots: 14 macro      |
|      | taken. Rule 2 drains base 0 only. Residue |                             | cycles overused. No pass-over: |
|      | rows from the map of M − 3, passing over  |                             | 127 flushes into taken rows    |
|      | rows flushed in M − 3                     |                             |                                |
+------+-------------------------------------------+-----------------------------+--------------------------------+
| N3   | Own-row flag set at the line grant from   | assertion on every run      | flag kept: a move writes over  |
|      | the free map and cleared by every flush   |                             | the closed batch of CQ 23 in   |
|      | into the row, that of the grant's cycle   |                             | row 7 (28 CQs with stalls,     |
|      | included. A move or write-through into a  |                             | seed 35, on B)                 |
|      | row that is neither free nor its own open |                             |                                |
|      | batch is an error                         |                             |                                |
+------+-------------------------------------------+-----------------------------+--------------------------------+
| N5   | A far write marks far only a CQ still in  | ``far_write_reopen_0`` and  | timer CQE 1,756 cycles before  |
|      | writing mode, and a close drops its write | ``_1`` at 4,000 cycles      | its deadline                   |
+------+-------------------------------------------+-----------------------------+--------------------------------+
| N7   | An entry of a CQ is first in the cycle    | ``single_cq``               | first only at the read: 0.503  |
|      | after the pick of its older entry         |                             | a cycle                        |
+------+-------------------------------------------+-----------------------------+--------------------------------+
| N8   | Compacting queue. A picked entry leaves   | ``due_at_once_one_slot``: a | queue with pointers: 18 cycles |
|      | at the pick, and room is counted after it | timer close in every cycle  | without room, late 305         |
+------+-------------------------------------------+-----------------------------+--------------------------------+
| N9   | The move stands ahead of the flushes      | ``quiet_row_5000``: granted | move after the flushes: also   |
|      |                                           | after 9 cycles with         | 9 cycles, not asserted (see    |
|      |                                           | ``cqe_ready`` low           | below)                         |
+------+-------------------------------------------+-----------------------------+--------------------------------+
| N11  | Long code ceil((open + 1,792) / 64) mod   | ``open_phases_3713`` and    | open counted from the epoch    |
|      | 32, far deadline ceil(((Ec − 28) × 64 +   | ``_4000``, and the rule for | after: 127 to 190 cycles       |
|      | P) / 64)                                  | 2^31 − 1                    |                                |
+------+-------------------------------------------+-----------------------------+--------------------------------+

The write-throughs of access cycle M are booked by the grant of M − 1,
after the drain, move and flushes of M. The pending rows now take their
data at the access cycle, so every drain read compares what was written
by then. The move takes the next flagged line in round-robin order
(Section 5.4), not the quietest. Run 057's model wrote the long code from
the floor of the open epoch and added an epoch to the far deadline, so
the sweep case ``far_reopen`` now closes one epoch later.

The timer check now compares a timer CQE with its batch's deadline, taken
at the grant, and no longer with the placement less two cycles. With the
new timing the fault of M8 closes batches early against their grant but
not against the placement, and the old check did not see it.

In ``quiet_row_5000`` the old rule of N9 gives the same wait, because a
flush through the flush port frees a line for the grant of the next cycle
exactly as the move does. The self-test shows the check live with the
line wait counted in ready cycles only and with no moves (552 cycles).

2 Cause of the loss and the changes of B2
=========================================

On the workload B gives 3.479. A row batch of eight slots is at the head in
47% of the cycles from 600 to 4,000, and the flushes count all eight of its
macros as taken while rule 2 drains line batches past it. Flushes then
write 0.24 slots a cycle over the run against 1.93 in run 057, closed
batches wait in 2.97 lines on average against 0.66, and in 359 of the 425
cycles in which the first lane of the stage stalled it waited for a line.

On ``cq_256_stalls`` B also fails the data check. The residue rows come from
the free map of M − 3, which holds neither the rows that the move and
write-throughs took in M − 3 nor those that the grant of M − 2 takes. The
row assertion reports the lines below.

.. code-block:: text

   flush of CQ 58 into row 32, which holds an open batch of CQ 32, at cycle 1283
   write-through of CQ 176 into row 176, which holds a closed batch of CQ 252, at cycle 2970
   flush of CQ 253 into row 177, which holds an open batch of CQ 177, at cycle 2971

B2 makes two changes, both from registers. The head's macros count as
taken only when the head is old, or when after the last pick no rule-2
candidate was left and no first line batch with base 0 was pushed. If that
register promised a candidate that a flush then took, the drain picks
nothing in that cycle. The row guard makes a flush pass over the rows that
the move and the write-throughs took in M − 3 and the own rows of the CQs
with a lane in the stage, which costs five registered rows and four stage
compares for each residue row.

The variations of the schedule give the rates below (``*`` marks a failed
check).

+------------------------------------------+----------+---------+--------+---------+----------+----------+--------+---------+
| Schedule                                 | Workload | In step | 20 CQs | 256 CQs | Workload | In step  | 20 CQs | 256 CQs |
|                                          |          |         |        |         | stalls   | stalls   | stalls | stalls  |
+==========================================+==========+=========+========+=========+==========+==========+========+=========+
| B, the section                           | 3.479    | 3.471   | 3.666  | 1.654   | 2.981    | 2.686    | 3.040  | 1.271*  |
+------------------------------------------+----------+---------+--------+---------+----------+----------+--------+---------+
| B with the row guard                     | 3.479    | 3.471   | 3.666  | 1.654   | 2.981    | 2.686    | 3.040  | 1.286   |
+------------------------------------------+----------+---------+--------+---------+----------+----------+--------+---------+
| B, rule-2 candidate registered a cycle   | 3.692    | 3.711   | 3.400  | 1.654   | 3.028    | 2.871    | 3.217  | 1.131   |
| ahead, row guard                         |          |         |        |         |          |          |        |         |
+------------------------------------------+----------+---------+--------+---------+----------+----------+--------+---------+
| B, head's macros only when the drain     | 4.000    | 4.000   | 4.000  | 1.654   | 3.543    | 3.434    | 3.674  | 1.123   |
| takes the head, row guard                |          |         |        |         |          |          |        |         |
+------------------------------------------+----------+---------+--------+---------+----------+----------+--------+---------+
| B2                                       | 4.000    | 4.000   | 4.000  | 1.654   | 3.522    | 3.351    | 3.674  | 1.286   |
+------------------------------------------+----------+---------+--------+---------+----------+----------+--------+---------+
| B2 without the row guard                 | 4.000    | 4.000   | 4.000  | 1.654   | 3.522*   | 3.351    | 3.674  | 1.271*  |
+------------------------------------------+----------+---------+--------+---------+----------+----------+--------+---------+
| B2, one flush candidate a port           | 4.000    | 4.000   | 4.000  | 1.654   | 3.522    | 3.351    | 3.674  | 1.286   |
+------------------------------------------+----------+---------+--------+---------+----------+----------+--------+---------+
| B2, two free rows a residue              | 4.000    | 4.000   | 4.000  | 1.654   | 3.574    | 3.351    | 3.674  | 1.263   |
+------------------------------------------+----------+---------+--------+---------+----------+----------+--------+---------+

B2 is recommended. Taking the head's macros from the drain's own choice
gives the same rate, but it puts the rule-2 valid bit and the macro fit in
series ahead of the flush pick in M − 2. A rule-2 candidate registered a
cycle ahead keeps every batch a cycle longer in its line and gives 3.692.
Every variant needs the row guard. A second free row per residue or a
second flush candidate per port gains nothing, and one candidate per port
is enough. Section 5.5 holds neither change of B2 and must take both
before the RTL is written.

3 Figures
=========

The standard streams give the figures below, with run 057's candidate B
for comparison. Array is pending-macro accesses a cycle over the eight
macros, drain the longest close to pick plus one, and late the longest
timer CQE after its deadline. The order check passes on every run.

+-----------------+-------+-------+-------+-------+-------+------+-------+------+
| Stream          | Rate  | Rate  | Rate  | Array | Array | Peak | Drain | Late |
|                 | 057   | B     | B2    | 057   | B2    | B2   | B2    | B2   |
+=================+=======+=======+=======+=======+=======+======+=======+======+
| workload        | 4.000 | 3.479 | 4.000 | 3.86  | 3.88  | 8    | 42    | 68   |
+-----------------+-------+-------+-------+-------+-------+------+-------+------+
| in step         | 4.000 | 3.471 | 4.000 | 1.67  | 1.67  | 8    | 42    | 76   |
+-----------------+-------+-------+-------+-------+-------+------+-------+------+
| 20 CQs          | 4.000 | 3.666 | 4.000 | 2.00  | 2.00  | 8    | 18    | none |
+-----------------+-------+-------+-------+-------+-------+------+-------+------+
| 256 CQs         | 1.654 | 1.654 | 1.654 | 2.61  | 2.62  | 7    | 2     | 186  |
+-----------------+-------+-------+-------+-------+-------+------+-------+------+
| workload, CQE   | 3.530 | 2.981 | 3.522 | 4.31  | 3.99  | 8    | 59    | 84   |
| stalls          |       |       |       |       |       |      |       |      |
+-----------------+-------+-------+-------+-------+-------+------+-------+------+
| in step, CQE    | 3.354 | 2.686 | 3.351 | 2.20  | 2.02  | 8    | 59    | 96   |
| stalls          |       |       |       |       |       |      |       |      |
+-----------------+-------+-------+-------+-------+-------+------+-------+------+
| 20 CQs, CQE     | 3.669 | 3.040 | 3.674 | 2.58  | 2.41  | 8    | 50    | none |
| stalls          |       |       |       |       |       |      |       |      |
+-----------------+-------+-------+-------+-------+-------+------+-------+------+
| 256 CQs, CQE    | 1.260 | 1.271 | 1.286 | 1.98  | 1.95  | 7    | 68    | 421  |
| stalls          |       | fails |       |       |       |      |       |      |
+-----------------+-------+-------+-------+-------+-------+------+-------+------+

Over seeds 1 to 8 the stalled streams give the mean rates below.

+---------------+----------+---------+--------+---------+
| Model         | Workload | In step | 20 CQs | 256 CQs |
+===============+==========+=========+========+=========+
| Run 057, B    | 3.331    | 3.357   | 3.633  | 1.221   |
+---------------+----------+---------+--------+---------+
| Run 060, B    | 2.837    | 2.859   | 3.080  | 1.228   |
+---------------+----------+---------+--------+---------+
| Run 060, B2   | 3.335    | 3.360   | 3.634  | 1.225   |
+---------------+----------+---------+--------+---------+

Every directed case passes on B2. On B every case passes except
``workload_4000``, which gives 3.479 against its limit of 4.000. The new
cases give the figures below on B2.

+--------------------------+----------------------------------------------------------+
| Case                     | Result on B2                                             |
+==========================+==========================================================+
| ``single_cq``            | 1.000 a cycle, close to the pins 5 cycles                |
+--------------------------+----------------------------------------------------------+
| ``ready_drop_1`` to 4    | no CQE lost, doubled or out of order, 1.000 a cycle      |
+--------------------------+----------------------------------------------------------+
| ``empty_queue``          | picked a cycle after the close, at the pins 5 cycles     |
|                          | after it                                                 |
+--------------------------+----------------------------------------------------------+
| ``far_write_reopen_0``,  | both reached, timer CQE 101 and 100 cycles after the     |
| ``_1``                   | deadline                                                 |
+--------------------------+----------------------------------------------------------+
| ``open_phases_3713``,    | due 63 to 126 and 32 to 95 cycles after the deadline. By |
| ``_4000``                | the rule at 2^31 − 1, 1 to 64                            |
+--------------------------+----------------------------------------------------------+
| ``quiet_row_5000``       | waiting lane granted after 9 cycles, one move            |
+--------------------------+----------------------------------------------------------+

The delay terms of the timer bound follow Section 5.7 with 3 cycles from
the pick register to the pins, 502 cycles by rule. ``due_at_once`` measures
262 cycles and ``due_at_once_one_slot`` 293, against 261 and 292 in run 057.

4 Not modelled
==============

* Everything listed in run 057.
* No RTL or testbench of the revision exists, and no path of B2 was timed.
  The claim that B2 adds no long path rests on its inputs being registers.
* The period of 2^31 − 1 is checked on the code and far deadline rules
  alone, not simulated, because the model starts NOW at zero.
* The model's flush decision examines the closed lines without a limit.
  One candidate a port gives the same figures.
* N4, N6, N10 and N13 need the RTL, synthesis or the unit bench, and were
  not run.
