===================================
Completion merger, revision 1.1
===================================

This revision was drawn up to replace Section 5 of Fanworm-SRQ
Specification, the timer text included, for release 1.1. Its RTL reached the
goal in the testbench but did not fit the block (Section 5.13). Closed batches leave their lines for the CQE
skid or for a row of the pending array, so the lines hold only open batches
and the backlog of closed batches at four descriptors per cycle no longer
needs a line each. It answers findings M1 to M13 of Fanworm-SRQ Design
Review, Section 5, which stood against the draft of run 033 (Section 5.12
lists the answers).

5 Completion merger
===================

A bank emits one completion entry for each placed packet. The entry holds the
packet's mini-CQE and, when the packet follows a retired buffer, the filler
before it. A drop that retires a buffer (case 5 of Section 2.2) emits an
entry with the filler alone. The collector takes up to four entries, or eight
mini-CQEs, per cycle, and the merger's stage holds one entry per lane.

A batch closes on the conditions of the table below. When the eighth mini-CQE
also retires a buffer, the reason is 1.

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

Each close enters the close queue (Section 5.2). The CQE skid takes one
closed batch per cycle, so the close queue, the lines and the rows of the
pending array together hold the batches that close faster than that.

5.1 Lines
---------

Open batches are built in 24 assembly lines of flops. A line holds a CQ tag,
eight 60-bit slots, a count, a base (the number of the batch's slots already
in the CQ's own row, Section 5.3) and a flag that the CQ's own row may take
the line's batch. A line holds no deadline. A mini-CQE whose CQ holds an open
line is appended to it. Up to eight mini-CQEs are appended per cycle, several
to one line if needed. A mini-CQE whose CQ holds no line takes a free line,
and when none is free it is written through to its CQ's own row (Section
5.3). No line is ever evicted, but a lane that waits for a line moves one
open batch out (Section 5.4).

A batch that closes in a line in cycle t leaves the line from cycle t + 1,
to the skid (a drain) or into a row of the pending array (a flush). The line
is free for the grant of the cycle after the leave. A closed batch stays in
its line while the drain and the flushes of that cycle cannot take it. A
line is read by four ports, listed below.

+--------------------+-----------------------------+------------------------------+
| Port               | Reads                       | Use                          |
+====================+=============================+==============================+
| Skid port          | all eight slots, 480 bits   | drain of a closed line       |
+--------------------+-----------------------------+------------------------------+
| Flush port         | all eight slots, 480 bits   | flush of a closed line, or   |
|                    |                             | the move of an open one      |
|                    |                             | (Section 5.4)                |
+--------------------+-----------------------------+------------------------------+
| Short ports 0, 1   | slots 0 and 1, 120 bits     | flush of a closed batch of   |
|                    |                             | one or two slots with base 0 |
+--------------------+-----------------------------+------------------------------+

The short ports carry the filler bursts, in which about half of the closes
are two-slot batches. With both, the cycle model gives 4.000 on the workload
and in step (run 057), and without them 3.862 at 24 lines and 3.748 at 20
(run 033). The rate of four descriptors per cycle also needs, as before,
no more than one close per cycle on average, because the CQE port writes
one CQE per cycle, and so at least four packets per buffer and batch.

5.2 Close queue and drain order
-------------------------------

Every close enters a close queue of 48 entries of flops, in close order. An
entry holds the batch's place (a line or a row), its CQ, count, base and
reason, a first flag, two age bits and a link to the next entry of its CQ.
The queue is compacting: an entry that is picked for the drain leaves it in
the cycle of the pick, and the entries behind it move up one place. The queue
is also the count of closed batches, which bounds the rows that closed
batches take. At most four closes enter per cycle, and a close that finds no
room is not granted (Section 5.8).

**First flag.** An entry is first when no older entry of the queue holds its
CQ. The flag is set at the push when neither an entry of the queue nor an
earlier close of the same cycle holds the CQ. Otherwise the youngest older
entry of the CQ takes a link to the new one. When an entry is picked for the
drain, the entry it links to is first from the next cycle, so one CQ can
drain a batch in every cycle. Only first entries drain, so the CQEs of one CQ
leave in the order in which their batches closed, wherever each batch waits.

**Age.** A broadcast tick comes every 32 cycles in which ``cqe_ready`` is
high. At the first tick after its close an entry becomes aging, and at the
next it becomes old, so an entry is old after 33 to 64 such cycles and stays
old. The bits cannot wrap, however long ``cqe_ready`` stays low.

**Drain.** The CQE output holds five CQEs: the CQE register, which drives
``cqe_data`` at the east edge, and a four-entry skid behind it. A drain is
picked when fewer than five CQEs are held there or on their way from earlier
picks, so one CQE leaves every cycle while ``cqe_ready`` stays high. A
picked batch reaches the pins four cycles after its pick (Section 5.5). The
drain takes, in this order:

1. the head of the queue, when it is old;
2. else the oldest first entry whose batch is still in a line with base 0
   and closed before the cycle of the pick;
3. else the head of the queue.

The head is always first. A line batch is read by the skid port, with a read
of its base slots from its CQ's own row when its base is above zero (only as
the head). A row batch is read from its n macros. Either way the row that
held slots of the batch returns to the free map in the cycle of the read, so
a drained CQ can write through again at once. Rule 1 bounds the wait of
every batch. Once an entry is old, every entry ahead of it closed earlier
and is old too, so the head drains by rule 1 in every cycle until the entry
itself drains. An entry is therefore picked within 2 × 32 + 48 + 2 = 114
cycles of its close, not counting cycles with ``cqe_ready`` low. Rule 2
gives the rate, because a batch drained from its line costs no macro access.

5.3 Pending array and row pool
------------------------------

The pending array is 8 ``fakeram_256x64`` macros, 256 rows of eight 64-bit
slots. Slot k of row r lies in macro (r + k) mod 8, so a batch of n slots in
row r touches macros r mod 8 to (r + n − 1) mod 8 and no others. A one-slot or
two-slot batch touches one or two macros, and several short flushes, or a
flush and a short drain, share a cycle.

Row c is the own row of CQ c. A CQ writes through only when its own row is
free or holds its own open batch, and a mini-CQE written through goes to slot
``fill`` of that row, where ``fill`` is the CQ's fill count in flops. A batch
that closes there stays there until it is drained. A 256-bit free map marks
each row that holds nothing.

A flush of a closed line batch with base 0 takes any free row whose residue
r mod 8 puts the batch on macros that are free in that cycle. It chooses
first among the rows of CQs that hold no open batch, so that a row is seldom
taken from a CQ that needs it. Eight 32-bit priority encoders, one per
residue, give a free row of each residue, and their results are registered
a cycle ahead of the flush. A closed batch with base above zero flushes only
its line part, into its CQ's own row, at the macros of slots base to
count − 1.

A line's own-row flag is set at its grant from the free map and cleared when
a flush takes row c, also a flush decided in the cycle of the grant. A move
or a write-through writes only into a row that is free, or that holds its
own CQ's open batch, after every flush decided before it, so it never
overwrites a closed batch.

5.4 A lane that waits for a line
--------------------------------

A lane that needs a line finds none free when every line holds an open batch
and its CQ cannot write through. This happens when its own row holds a
closed batch of its own or of another CQ, or when the filler and packet of
one entry close one batch in the row and open the next. Without help the lane
would wait for some line's batch to close on its timer, up to the moderation
period.

When a lane has waited 8 cycles for a line, the flush port moves one open line
batch into its CQ's own row, and the line is free for the waiting lane. The
moved batch is the next, in round-robin order, of the open lines whose
own-row flag is set, whose CQ has no lane in the stage and which are not
closing in that cycle. Its slots base to count − 1 go to the macros of those
slots in its own row, and the CQ's fill count becomes the line's count. The
move has the priority of Section 5.5, ahead of the flushes of closed lines.
The moved CQ goes on by write-through or takes a line again
later, so its mini-CQEs keep their order.

When no open line has its flag set, the lane waits for a drain or a timer
close to free a row or a line.

5.5 Access schedule of the pending macros
-----------------------------------------

Each pending macro takes one access per cycle. The drain, the move and the
flushes of access cycle M are decided together in cycle M − 2 from
registers, and registered. The grant of cycle M − 1 then sees their macros
in registers, and its write-throughs take what is left. The uses are listed
below in priority order, and each sees the uses above it as taken.

+----------+--------------------------+----------+--------------------------+-----------------------------+
| Priority | Use                      | Decided  | Macros                   | Decided from                |
+==========+==========================+==========+==========================+=============================+
| 1        | Drain read of a row      | M − 2    | n slots from r mod 8, or | queue entries and places    |
|          | batch, or of the head    |          | the base slots of row c  |                             |
|          | line batch's base slots  |          |                          |                             |
+----------+--------------------------+----------+--------------------------+-----------------------------+
| 2        | Move of an open line     | M − 2    | slots base to count − 1  | the wait count, the lines   |
|          | (Section 5.4)            |          | of its own row           | and the head's macros       |
+----------+--------------------------+----------+--------------------------+-----------------------------+
| 3        | Flushes of closed lines, | M − 2    | n slots from r mod 8     | closed lines, the free map, |
|          | oldest first, through    |          | (r chosen to fit), or    | the residue rows of M − 3   |
|          | the flush port or a      |          | base to count − 1 of the | and the head's macros       |
|          | short port               |          | own row                  |                             |
+----------+--------------------------+----------+--------------------------+-----------------------------+
| 4        | Write-through of a       | M − 1    | one: (c + fill) mod 8    | the grant, against the      |
|          | mini-CQE, one per lane   | (grant)  |                          | registered uses above       |
+----------+--------------------------+----------+--------------------------+-----------------------------+

The drain pick and the flush decision run side by side, so the flushes
cannot see which batch the drain takes. The drain takes either the head or
the rule-2 candidate, so the flushes pass over both. A rule-2 drain has base
0 and takes no macro. The flushes treat the head's macros as taken only when
the drain may take the head: when the head is old, or when a register set in
the cycle before says that no rule-2 candidate is left, because the pick of
that cycle took the last one and no first line batch with base 0 entered the
queue. When that register promised a candidate that a flush has since taken,
and the head needs macros, the drain leaves out that cycle. Counting the
head's macros in every cycle would hold a full row batch at the head against
most flushes, and the model then gives 3.479 on the workload (run 060). A
batch that closes in cycle t is a candidate of both from cycle t + 1, and
each closed batch leaves its line exactly once.

The residue rows are registered in cycle M − 3 from the free map, which does
not yet show the rows taken in that cycle. A flush in M − 2 therefore passes
over the rows that a flush, the move or a write-through took in M − 3, and
over the own rows of the CQs with a lane in the stage, whose grant may write
through in that cycle.

The skid port reads a drained line, and the flush port a flushed one, in
cycle M − 1, and a grant of that cycle may take the line for the cycle
after. A drain picked in cycle M − 2 reaches the pins in cycle M + 2: its
macros are read in M, their data is loaded into the CQE register or the skid
at the end of M + 1, and the CQE is at the pins in M + 2. The timer uses no
pending macro.

A full batch takes all eight macros to flush and all eight to drain. Run 057
gives the accesses per cycle of each stream.

5.6 Moderation timer
--------------------

A batch's deadline is NOW + MOD_PERIOD, taken in the cycle in which its first
mini-CQE is granted. MOD_PERIOD must be below 2^31. The deadline has passed
when NOW − deadline, read as a signed 32-bit number, is zero or more.

An epoch is 64 cycles, and E is NOW >> 6. Each CQ has a timer state in flops:
a valid bit, a 5-bit code, a due flag and a mode. A code is compared with
E mod 32 every cycle. It is always written at most 30 epochs ahead of its
match, so it cannot alias inside the 32 epochs of the compare. The mode that
a batch opens in depends on MOD_PERIOD (P) alone, as listed below.

+---------+----------------------+--------------------------------------+------------------------------------------+
| Mode    | Opened with          | Code                                 | At the match                             |
+=========+======================+======================================+==========================================+
| near    | P ≤ 1,856 (29        | ceil(deadline / 64) mod 32           | the due flag is set                      |
|         | epochs)              |                                      |                                          |
+---------+----------------------+--------------------------------------+------------------------------------------+
| hop     | 1,856 < P ≤ 3,712    | ceil((deadline − 1,856) / 64) mod 32 | near, with the code plus 29, which is    |
|         |                      |                                      | ceil(deadline / 64) mod 32               |
+---------+----------------------+--------------------------------------+------------------------------------------+
| long    | P > 3,712            | ceil((open + 1,792) / 64) mod 32     | writing                                  |
+---------+----------------------+--------------------------------------+------------------------------------------+
| writing | (from long)          | kept                                 | no compare; left when the far deadline   |
|         |                      |                                      | is written                               |
+---------+----------------------+--------------------------------------+------------------------------------------+
| far     | (from writing)       | none                                 | no compare; the sweep turns it near      |
+---------+----------------------+--------------------------------------+------------------------------------------+

In near and hop modes the due flag is set within 64 cycles after the
deadline and never before it, with no macro access.

Most batches close full or on a retire long before 28 epochs, so only a long
batch that is still open at its checkpoint, 28 epochs after its open, writes
the batch-state macro. At the checkpoint the CQ enters writing mode. The
sweep pointer visits the 256 CQs in turn, and a writing CQ under it is taken
into the one write register, whose write goes to the macro in the next cycle
in which the sweep does not read. The epoch Ec of its checkpoint is found
from the code, which stays valid for 32 epochs, and its far deadline is held
in epochs as ceil(((Ec − 28) × 64 + P) / 64), with P read when the write is
taken.
Because (Ec − 28) × 64 lies within the 64 cycles from the open, the due flag
of a long batch comes 0 to 127 cycles after its deadline and never before it.
A write makes its CQ far only if the CQ is still in writing mode in the cycle
of the write, so the write of a closed batch never marks the next one. Its
row is then written but never read, because only a far CQ is read.

The batch-state macro takes the held write when the sweep read in the cycle
before or stands on a CQ that is not far, and a sweep read of a far CQ
otherwise, so reads and writes each get at least every second cycle. The
sweep reads the far CQs only. A round over the 256 CQs takes at most 512
cycles, and a writing CQ waits at most one round. A far CQ whose far deadline is
less than 29 epochs ahead turns near, with the code of its far deadline, and
one whose far deadline has passed is set due at once. The result of a read
is used only if the CQ is still far and its batch was not touched in that
cycle. A long batch turns far at most about 2,400 cycles after its open, and
its deadline is more than 3,712 cycles after it, so the sweep turns it near
in time. The batch-state macro is not cleared at reset, because only a far
CQ is read and every far mode begins with a write.

**Clears.** Every close of a CQ's batch, full, retire or timer, clears its
valid bit, due flag and mode. The open of the next batch in the same cycle
writes its new state after that clear. Opens and closes are registered and
applied a cycle later, so no timer logic follows the grant. A sweep read turns a CQ near only if
the CQ is still far when the data returns, so the read of a batch that has
closed is ignored.

**Register writes.** MOD_PERIOD is read at a batch's open, and for a long
batch again when its far write is taken. A batch that is open while MOD_PERIOD is
written closes on its timer no earlier than its open plus the smaller of
the two periods, and no later than its open plus the larger one and the
bound of Section 5.7. NOW is meant to be written only while no batch is
open, because the codes follow NOW.

**Timer close.** One due CQ is closed per cycle, picked round-robin from a
pointer into the pick register and closed in the next cycle. The pick is
dropped if its CQ's batch closes in the cycle of the pick or later, so a
stale pick never closes the next batch. The timer close
takes one of the cycle's four close places ahead of the lanes. A batch in a
line closes there, and a batch in the CQ's own row closes in place with no
macro access. Either way it enters the close queue. A lane of the same CQ
that is granted in the cycle of the timer close sees the batch as closed, so
its mini-CQEs open the next batch. A due CQ is therefore never passed over
while its lane waits in the stage. A due CQ whose batch has already closed
has its flag cleared by that close and is not picked.

5.7 Timer bound
---------------

A timer close must leave the block within 600 cycles after its deadline, not
counting the cycles in which ``cqe_ready`` is low. The terms of the delay are
listed below for the worst case, with all 256 CQs due in one epoch and
``cqe_ready`` high.

+----------------------------------------------------------+------------------+
| Term                                                     | Cycles at most   |
+==========================================================+==================+
| Deadline to the due flag, seen a cycle later             | 64               |
+----------------------------------------------------------+------------------+
| Far deadline rounding (long mode only)                   | 64               |
+----------------------------------------------------------+------------------+
| Round-robin pick over 256 due CQs, one close a cycle     | 255              |
+----------------------------------------------------------+------------------+
| Pick register                                            | 1                |
+----------------------------------------------------------+------------------+
| Close to drain: old after 64, then 48 entries and the    | 114              |
| pick                                                     |                  |
+----------------------------------------------------------+------------------+
| Drain read                                               | 1                |
+----------------------------------------------------------+------------------+
| Skid to the CQE pins                                     | 3                |
+----------------------------------------------------------+------------------+
| Sum                                                      | 502              |
+----------------------------------------------------------+------------------+

The round-robin term holds because with ``cqe_ready`` high the five-place
output takes one drain every cycle, and a drained entry leaves the
compacting queue at its pick, so the queue has room for the one timer close
of each cycle, which goes ahead of the lanes. The close-to-drain term is Rule 1 of Section
5.2. The stage adds no term, because a lane of a due CQ does not hold the
pick (Section 5.6). The sum leaves 98 cycles of the 600, and 162 for a near or hop batch. Run
057 measures each term in the cycle model, and the testbench's
``timer_late_max`` checks the RTL.

5.8 Back-pressure and pool exhaustion
-------------------------------------

While ``cqe_ready`` is low the ring fills first. Closed batches then leave
their lines for pool rows, and the close queue fills. When the queue is full
no close is granted, so lanes that close, and timer closes, wait. When the
lines and write-through are both refused, lanes that need a line wait. The
collector's reserved entries hold everything in flight, and the ports stop
accepting once their credits are used. A placement is not delayed by
back-pressure.

The pool can run out only when open batches in own rows and closed batches in
rows take all 256 rows, which needs many CQs with written-through batches
under a CQE stall. A closed batch that finds no free row then stays in its
line, a CQ with no line waits for one, and the close queue caps the rows that
closed batches take at 48. The drains free rows at one a cycle once
``cqe_ready`` returns. Nothing is dropped or reordered.

5.9 Reset
---------

A core reset clears every register of the close path, listed below. The
pending and batch-state macros are not cleared, because no row is read before
it is written and no deadline is read outside far mode.

+--------------------------------------+-------------------------------------------------+
| Part                                 | Registers cleared                               |
+======================================+=================================================+
| Input                                | row, spare row and stage valid bits             |
+--------------------------------------+-------------------------------------------------+
| Lines                                | open and closed bits, counts, bases, own-row    |
|                                      | flags, free-line state, the leave and move      |
|                                      | registers                                       |
+--------------------------------------+-------------------------------------------------+
| Close queue                          | valid bits, pointers, first flags, the drain    |
|                                      | pick and its macro set                          |
+--------------------------------------+-------------------------------------------------+
| Pool                                 | free map (all rows free), fill counts, residue  |
|                                      | candidates, flush and reservation registers     |
+--------------------------------------+-------------------------------------------------+
| Timer                                | valid bits, due flags, modes, the round-robin   |
|                                      | pointer, the pick register, the write register, |
|                                      | the sweep pointer and its read in flight        |
+--------------------------------------+-------------------------------------------------+
| Output                               | the five-place output (cqe_valid low), the      |
|                                      | drains in flight, the CQE count, the age tick   |
|                                      | counter                                         |
+--------------------------------------+-------------------------------------------------+

``cqe_valid`` is low from the first cycle in which the merger's reset register
is asserted, the leaf stage of the reset tree of Section 7.2, until a batch
closed after the reset drains. Before that cycle the merger runs on, and a
CQE may still be taken. A macro read issued in the cycle before the reset
returns its data into registers that are held in reset, so it is lost. The
core reset's minimum length of Section 7.4 holds every merger register in
reset for at least 26 cycles, which covers the three cycles of the longest
read in flight. The CQEs held in the output or on their way to it are lost
with the mini-CQEs not yet written in a CQE (Section 7.3). NOW is cleared
with the core registers.

5.10 Size
---------

The estimate below takes run 002's cost per line, a one-hot N:1 multiplexer
at about N/2 cells a bit, and a flop with its enable at about 1.3 cells. The
merger of release 1.0 holds 69,439 cells of the block's 109,239 in the flat
netlist (run 058). The synthesis of the revised merger replaces the
estimate, and Fanworm-SRQ Specification, Section 4 gives the cells of every
unit.

+---------------------------------------------+------------+----------------+
| Item                                        | Flops      | Cells          |
+=============================================+============+================+
| Line deadlines and their check              | −768       | −1,100         |
+---------------------------------------------+------------+----------------+
| Close FIFO of lines, sweep, request,        | −400       | −2,400         |
| victim choice, timer flags                  |            |                |
+---------------------------------------------+------------+----------------+
| Flush port (480 bits, 24:1)                 | 0          | +6,700         |
+---------------------------------------------+------------+----------------+
| Two short ports (120 bits each)             | 0          | +3,400         |
+---------------------------------------------+------------+----------------+
| Rotation of write and read data at the      | 0          | +4,300         |
| eight macros                                |            |                |
+---------------------------------------------+------------+----------------+
| Close queue, 48 × 36 bits, compacting,      | +1,728     | +6,400         |
| pushes, first flags, links, ages and the    |            |                |
| drain pick                                  |            |                |
+---------------------------------------------+------------+----------------+
| Free map, residue search, own-row flags     | +300       | +2,100         |
+---------------------------------------------+------------+----------------+
| Timer state, 256 × 10 bits, compare, pick   | +2,560     | +6,300         |
+---------------------------------------------+------------+----------------+
| Far write register and sweep                | +40        | +300           |
+---------------------------------------------+------------+----------------+
| Two more output places of 494 bits          | +988       | +1,300         |
+---------------------------------------------+------------+----------------+
| **Change**                                  | +4,448     | **+27,300**    |
+---------------------------------------------+------------+----------------+
| Merger                                      |            | about 96,700   |
+---------------------------------------------+------------+----------------+
| Block                                       |            | about 136,500  |
+---------------------------------------------+------------+----------------+

The block is above the 110,000 cells that one sign-off run was planned to fit.
Fewer banks cannot bring it back, because the banks hold about 26,000 cells
(run 058). It is taken only as far as one whole sign-off run of it completes
on the build machine, and that run's peak memory and time are recorded. The
cells of release 1.0 that serve no function (about 1,400, run 058) are
recovered first.

5.11 Timing at 900 ps
---------------------

The paths that this revision adds or lengthens are listed below.

* Drain pick: rule 1 reads the head's age bits, rule 2 is a priority pick
  over 48 entries of registered bits (first, in a line with base 0, closed
  before the cycle), and a first flag that the last pick's link sets. The
  pick and its macro set are registered two cycles before the macro access.
* Flush decision, in the same cycle as the drain pick: the oldest closed
  lines other than the head and the rule-2 candidate, the registered free
  row of each residue and the head's macros give the rows and macros. The
  residue encoders over 32 rows run a cycle ahead, on the free map of the
  cycle before.
* Write-through: the lane grant checks one macro against the registered
  macro sets of the drain, the move and the flushes, on top of today's prefix
  sums of lines and closes.
* Line read ports: three more N:1 selections of line slots into the macros'
  write data, rotated by row, in the east column next to the pending macros.
* Timer: 256 five-bit compares against one broadcast E mod 32, registered
  before the round-robin pick, which is registered again before the close.

5.12 Answers to the review
--------------------------

The table below gives, for each finding of Fanworm-SRQ Design Review,
Section 5, the section that answers it and the model run that exercises it.
The findings of the review of this revision, N1 to N15, stand with their
fixes in Section 6 of that document.

+------+--------------------------------------------------+-----------+------------------------------+
| No.  | Answer                                           | Section   | Run 057 case                 |
+======+==================================================+===========+==============================+
| M1   | first flag per queue entry, set at the push and  | 5.2       | order check on every stream  |
|      | at the drain of the CQ's older entry             |           |                              |
+------+--------------------------------------------------+-----------+------------------------------+
| M2   | the head drains first once old, 33 to 64 ready   | 5.2       | 256 CQs, one-stride buffers  |
|      | cycles after its close                           |           |                              |
+------+--------------------------------------------------+-----------+------------------------------+
| M3   | a lane waiting 8 cycles moves an open line batch | 5.4       | quiet lines at periods 300   |
|      | into its own row                                 |           | and 5,000                    |
+------+--------------------------------------------------+-----------+------------------------------+
| M4   | schedule with decision cycles and priorities     | 5.5       | macro and leave checks       |
+------+--------------------------------------------------+-----------+------------------------------+
| M5   | a drain frees its rows in the cycle of the read  | 5.2       | rows free at the end of      |
|      |                                                  |           | every run                    |
+------+--------------------------------------------------+-----------+------------------------------+
| M6   | far deadline written only for a batch open after | 5.6       | workload at a period of      |
|      | 28 epochs, hop mode below 3,712 cycles           |           | 4,000                        |
+------+--------------------------------------------------+-----------+------------------------------+
| M7   | far mode set in the cycle of the write, a close  | 5.6       | reopen at the sweep read, at |
|      | drops its queued write, the sweep reads far CQs  |           | 4,000 and, with hop mode     |
|      | only and uses a result only while still far      |           | off, at 2,000                |
+------+--------------------------------------------------+-----------+------------------------------+
| M8   | every close clears valid, due and mode; an open  | 5.6       | due while waiting, then a    |
|      | writes after the clear                           |           | retire                       |
+------+--------------------------------------------------+-----------+------------------------------+
| M9   | the timer close goes through the stage, so no    | 5.6, 5.7  | 256 CQs due in one epoch,    |
|      | pick is held; bound summed with the pick         |           | alone and beside one-slot    |
|      | register and the age limit                       |           | traffic                      |
+------+--------------------------------------------------+-----------+------------------------------+
| M10  | reset list, cqe_valid in and after reset, reads  | 5.9       | reset in each cycle of a     |
|      | in flight                                        |           | burst                        |
+------+--------------------------------------------------+-----------+------------------------------+
| M11  | 3.748 is the rate at 20 lines without short      | 5.1       | none                         |
|      | ports                                            |           |                              |
+------+--------------------------------------------------+-----------+------------------------------+
| M12  | the own row is defined in Section 5.3, and the   | 5.3       | none                         |
|      | write-through rule is stated there once          |           |                              |
+------+--------------------------------------------------+-----------+------------------------------+
| M13  | timer state counted at 10 bits per CQ, queue     | 5.10      | synthesis of the merger      |
|      | entry at 27 bits                                 |           | replaces the estimate        |
+------+--------------------------------------------------+-----------+------------------------------+

5.13 Status
-----------

The RTL of this revision (run 062, kept as a patch beside that record)
passes the locked testbench at 4.0 descriptors per cycle on the workload
and in step, with every run passing and no timer close past its bound. It
synthesizes to 162,420 cells, of which the merger and its timer take
124,318, misses 900 ps by 257 ps after placement, and its global routing
fails in the frozen outline with 16% of the die above what detailed routing
can fill. The block of release 1.1 therefore keeps the merger of release
1.0, and this section does not replace Section 5 of Fanworm-SRQ
Specification.
