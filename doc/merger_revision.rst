===========================================
Completion merger, draft revision (run 033)
===========================================

5 Completion merger
===================

A bank emits one completion entry for each placed packet. The entry holds the
packet's mini-CQE and, when the packet follows a retired buffer, the filler
before it. A drop that retires a buffer (case 5 of Section 2.2) emits an
entry with the filler alone. The collector takes up to four entries, or eight
mini-CQEs, per cycle.

Batches close on the conditions of the table below, as before. When the
eighth mini-CQE also retires a buffer, the reason is 1.

+----------------------------------------------------------+----------------------+
| Close condition                                          | Reason code          |
+==========================================================+======================+
| the eighth slot is filled                                | 0 (array full)       |
+----------------------------------------------------------+----------------------+
| a mini-CQE retires a buffer (a filler, or a packet that  | 1 (buffer consumed)  |
| uses the last stride)                                    |                      |
+----------------------------------------------------------+----------------------+
| the moderation deadline has passed                       | 2 (timer)            |
+----------------------------------------------------------+----------------------+

5.1 Lines
---------

Open batches are built in 24 assembly lines of flops (23 is the least at
which the model keeps 4.0; candidate A has 20). Each line holds a CQ tag,
eight 60-bit slots, a count and a base, the number of the batch's slots
already in the CQ's own pending row. A line holds no deadline. A mini-CQE
whose CQ holds an open line is appended to it. Up to eight mini-CQEs are
appended per cycle, several to one line if needed. A mini-CQE whose CQ holds
no line takes a free line. When no line is free it is written through to
its CQ's own row (Section 5.3), and the CQ keeps its batch there. No line is
ever evicted.

A batch that closes in a line leaves the line in the next cycle, either to
the CQE skid (a drain) or into a row of the pending array (a flush). The
line is free for the grant of the cycle after that. A closed batch therefore
stays in its line for one cycle unless the macros or the line ports are busy.
The model's peak is 8 closed lines in the workload. A line is read by
four ports:

+--------------------+-----------------------------+------------------------------+
| Port               | Reads                       | Use                          |
+====================+=============================+==============================+
| Skid port          | all eight slots, 480 bits   | drain of a closed line       |
+--------------------+-----------------------------+------------------------------+
| Flush port         | all eight slots, 480 bits   | flush of any closed line     |
+--------------------+-----------------------------+------------------------------+
| Short ports 0, 1   | slots 0 and 1, 120 bits     | flush of a batch of one or   |
|                    |                             | two slots with base 0        |
+--------------------+-----------------------------+------------------------------+

The short ports carry the filler bursts, in which half of the closes are
two-slot batches. Without them the model gives 3.904 at 20 lines and 3.862
at 24 lines, and with one of them 3.952.

5.2 Pending array and row pool
------------------------------

The pending array is 8 ``fakeram_256x64`` macros, 256 rows of eight 64-bit
slots. Slot k of row r lies in macro (r + k) mod 8, so a batch of n slots
in row r touches macros r mod 8 to (r + n - 1) mod 8 and no others. A
one-slot or two-slot batch touches one or two macros, and several short
flushes, or a flush and a short drain, share a cycle.

Row c is the CQ's own row for CQ c. It holds the slots that CQ c wrote
through, and a batch closed there stays there until it is drained. A
256-bit free map marks each row that holds nothing. A flush takes any free
row whose residue r mod 8 puts the batch on macros that are free in that
cycle. It chooses first among the rows of CQs that hold no line and no
open batch, so that a row is seldom borrowed by a CQ that needs it. Eight
32-bit priority encoders, one per residue, give a free row of each residue.
A closed batch with base above zero flushes only its line part, into its
CQ's own row, at the fixed macros of slots base to count - 1.

A CQ can write through only when its own row is free or holds its own open
batch. If the row holds a closed batch, its own or one flushed there by
another CQ, the lane waits for a line or for the drain.

5.3 Close queue and drain order
-------------------------------

Every close enters a close queue of 48 entries of flops, in close order.
An entry holds the batch's place (line number or row number), CQ, count,
base and reason. The queue is also the count of closed batches, which
bounds the rows that closed batches take.

One batch per cycle is drained into the CQE skid (the CQE register and a
two-entry skid, a three-place ring as before) while the ring has room. The
drain takes the oldest entry whose batch is still in a line and whose CQ has
no older entry in the array (a flag per line, set at the close from a
256-bit map of CQs with an entry in the array and cleared when that entry
drains). If there is none, it takes the oldest entry. A batch in a line is
read by the skid port with no macro access, or with the read of its base
slots from its CQ's own row. A batch in a row is read from its n macros,
and the row returns to the free map.

**CQE order on one CQ.** The CQEs of one CQ leave in the order in which
their batches closed. A batch in a line passes an older batch of another CQ
in the array, never one of its own CQ. The model checks this on every run.

**A CQ that closes again while its first close waits.** The first batch is
an entry of the queue, in a line, in a pool row or in the CQ's own row. The
CQ's next batch opens in a free line, or, when none is free, is written
through to the CQ's own row if that row holds nothing of an older batch.
Otherwise its lane waits. The second close enters the queue behind the first
and drains after it, by the order rule. Any number of closes of one CQ can
wait, one queue entry each.

Drops are never possible. A lane that cannot place its mini-CQEs, or whose
close finds the queue full, is not granted, and the stage holds it.

5.4 Access budget of a pending macro
------------------------------------

Each pending macro takes one access per cycle. The uses are granted in the
order of the table. The drain is decided a cycle ahead from registers, and
the later uses see its macros as taken.

+----------+---------------------------+-------------------------+-----------------------+
| Priority | Use                       | Macros of one use       | Uses per cycle        |
+==========+===========================+=========================+=======================+
| 1        | Drain read of a batch in  | n slots from r mod 8,   | 1 (the skid takes one |
|          | a row, or of the base     | or base slots of row c  | CQE a cycle)          |
|          | slots of a line's batch   |                         |                       |
+----------+---------------------------+-------------------------+-----------------------+
| 2        | Write-through of a        | one: (c + fill) mod 8   | up to 4, one per lane |
|          | mini-CQE (no line free)   |                         | in lane order         |
+----------+---------------------------+-------------------------+-----------------------+
| 3        | Flush through the flush   | n slots from r mod 8    | 1                     |
|          | port                      | (r chosen to fit)       |                       |
+----------+---------------------------+-------------------------+-----------------------+
| 4        | Flush through a short     | 1 or 2 from r mod 8     | 2                     |
|          | port                      |                         |                       |
+----------+---------------------------+-------------------------+-----------------------+
| --       | Timer                     | none (flops, and the    | 0                     |
|          |                           | batch-state macro for   |                       |
|          |                           | long periods)           |                       |
+----------+---------------------------+-------------------------+-----------------------+
| --       | Eviction                  | none (no evictions)     | 0                     |
+----------+---------------------------+-------------------------+-----------------------+

A full batch takes all eight macros to flush and all eight to drain. In the
workload at 4.0, 42% of cycles use every macro and the array averages 3.9
accesses a cycle of the 8 (run 033).

5.5 Moderation timer
--------------------

A batch's deadline is NOW + MOD_PERIOD, taken when its first mini-CQE is
granted. MOD_PERIOD must be below 2^31. Each CQ has a due code in flops: a
valid bit, a 5-bit epoch code and a due flag. An epoch is 64 cycles, and E is
NOW >> 6. When MOD_PERIOD is at most 1,856 cycles (29 epochs), the code is
ceil(deadline / 64) mod 32 and the CQ is near. Every cycle each near CQ
compares its code with E mod 32 and sets its due flag on a match. The flag
is therefore set within 64 cycles after the deadline and never before it,
and a code is compared at every epoch until it matches, with no aliasing
inside 32 epochs.

Longer periods use the far path. The full deadline is written into the
batch-state macro (256 x 32, by CQ) through a four-entry write queue, and
the CQ is marked far. A lane that would overfill the queue waits. The sweep
reads far CQs only and turns a CQ near once its deadline is less than 29
epochs away. The sweep has every cycle in which the write queue is empty and
at least every second cycle, so a round over 256 CQs takes at most 512
cycles, well inside the 29 epochs (1,856 cycles).

One due CQ is closed per cycle, chosen round-robin. It takes one of the
cycle's four closes ahead of the lanes, and no lane of that CQ may be in the
stage. A batch in a line closes there. A batch in the CQ's own row closes in
place with no macro access. Either way it enters the close queue. The
timer close of a batch is delayed by at most 64 cycles of epoch, the due
CQs ahead of it (one a cycle, at most 256 cycles), the close queue (at
most 48 cycles) and the time cqe_ready is low, which the bound excludes. That is within the 600 cycles of the bound with
256 due CQs at once, which is why the bound holds for any number of active
CQs. Run 033 has no late close, and its 256-CQ case is not calibrated to the
RTL.

5.6 Back-pressure
-----------------

While ``cqe_ready`` is low the ring fills first. Closed batches then leave
their lines for pool rows, and the close queue fills. When the queue is full
no close is granted, so lanes that close, and timer closes, wait. When the
lines and write-through are both refused, lanes that need a line wait. The
collector's reserved entries hold everything in flight, and the ports stop
accepting once their credits are used. A placement is not delayed by
back-pressure.

5.7 Pool empty
--------------

The pool can run out only when open batches held in own rows and closed
batches in rows take all 256 rows, which needs many CQs with spilled batches
under a CQE stall. This happened in the model's 256-CQ run with stalls. A
closed batch that finds no free row then stays in its line, a CQ with no line
waits for one, and the close queue (48 entries) caps the rows that closed
batches take. The drains free rows at one a cycle once ``cqe_ready``
returns. Nothing is dropped or reordered.

5.8 Reset
---------

A core reset clears the lines, the close queue, the free map (all rows
free), the per-line array flags, the CQ map of array entries, the due codes,
the fill counts, the far write queue and the ring. The pending and
batch-state macros are not cleared, because no row is read before it is
written. Mini-CQEs not yet written in a CQE are lost, as before (Section
7.3).

5.9 Size against today's merger
-------------------------------

Estimate from run 002's cost per line (about 1,020 cells a line between 16
and 24 lines), a one-hot N:1 multiplexer at about N/2 cells a bit, and a flop
with its enable at about 1.3 cells. Today's merger is 54,157 cells of the
block's 108,594, and the budget is 110,000.

+---------------------------------------------+------------+------------+----------------+
| Item                                        | Flops      | Cells B    | Cells A        |
+=============================================+============+============+================+
| Lines (24 or 20), today 24                  | 0 / -2,100 | 0          | -4,000         |
+---------------------------------------------+------------+------------+----------------+
| Line deadlines and their check              | -768       | -1,100     | -1,100         |
+---------------------------------------------+------------+------------+----------------+
| Close FIFO of lines, sweep, request,        | -400       | -2,400     | -2,400         |
| victim choice, timer flags                  |            |            |                |
+---------------------------------------------+------------+------------+----------------+
| Flush port (480 bits, N:1)                  | 0          | +6,700     | +5,600         |
+---------------------------------------------+------------+------------+----------------+
| Two short ports (120 bits each)             | 0          | +3,400     | 0              |
+---------------------------------------------+------------+------------+----------------+
| Rotation of write and read data at the      | 0          | +4,300     | +4,300         |
| eight macros                                |            |            |                |
+---------------------------------------------+------------+------------+----------------+
| Close queue, 48 x 24 bits, and its pushes   | +1,150     | +2,800     | +2,800         |
+---------------------------------------------+------------+------------+----------------+
| Free map, residue search (3 or 1 a cycle)   | +256       | +2,000     | +1,000         |
+---------------------------------------------+------------+------------+----------------+
| CQ map of array entries and line flags      | +280       | +600       | +600           |
+---------------------------------------------+------------+------------+----------------+
| Due codes, compare, round-robin pick        | +1,536     | +3,200     | +3,200         |
+---------------------------------------------+------------+------------+----------------+
| Far write queue                             | +150       | +300       | +300           |
+---------------------------------------------+------------+------------+----------------+
| **Change**                                  | about +2.2k| **+19,800**| **+10,300**    |
+---------------------------------------------+------------+------------+----------------+
| Merger                                      |            | ~74,000    | ~64,500        |
+---------------------------------------------+------------+------------+----------------+
| Block (108,594 today, budget 110,000)       |            | ~128,400   | ~118,900       |
+---------------------------------------------+------------+------------+----------------+

Both exceed the budget. The line read multiplexers and the rotation at the
macros take most of it. This section is to be settled before the RTL starts,
either with a smaller form that the model shows at 4.0 or with a change of
the budget.

5.10 Timing at 900 ps
---------------------

The paths that this draft adds or lengthens are listed below.

* Flush decision: choose the closed lines (close order), find a free row per
  residue that fits the macros left by the drain and the write-through, and
  drive the macro address and data in the next cycle. The model takes it in
  one cycle after the close. With one more cycle the rate falls to 3.928, so
  the candidate rows of each residue and the drain's macros must come from
  registers.
* Write-through: the lane grant now depends on the macro budget left by the
  drain, in lane order, on top of today's prefix sums of lines and closes.
  The grant is today's longest path.
* Lines-first drain: the eligibility flag per line must be a flop, and the
  choice a priority pick over 24 flags and the queue head.
* Line read ports: three more N:1 selections of line slots into the macros'
  write data, rotated by row, in the east column next to the pending
  macros, with about 1,000 more wires from the lines.
* Due codes: 256 five-bit compares against one broadcast E mod 32, a
  fan-out of 256, registered before the round-robin pick.

5.11 Status
-----------

This section is a draft to replace Section 5 of Fanworm-SRQ Specification,
its timer text included. It describes candidate B of run 033
(``CANDIDATE_B`` of the close-path model), the one candidate that the model
shows at 4.0 descriptors per cycle. Candidate A differs in its 20 lines and
in having no short ports, and reaches 3.748. The estimated size of both is
above the block's budget (Section 5.9), so the draft is not yet approved for
the RTL.
