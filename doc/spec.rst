=========================
Fanworm-SRQ Specification
=========================

1 Design
========

Fanworm-SRQ is the striding receive-queue allocator of a 1.6 Tb/s NIC. Four
400G port pipelines each present one packet descriptor per cycle. The block
places each packet in the current multi-packet buffer of its receive queue and
returns the placement to the port eight cycles later. Each placed packet also
gives a 64-bit mini-CQE, and the completion merger packs up to eight of them
into one 64-byte compressed CQE for the host. New buffers arrive on a post
interface, and the queues are configured over a register port on a slower,
separate clock.

The block is one flat level, ``fanworm``, in ASAP7 at 900 ps with 41 SRAM
macros and 120,062 cells. It holds 8,192 queue contexts and 256
completion queues (CQs). The 32 context macros are divided among ``NUM_BANKS``
banks, and the block is built with 4 banks of 8 macros. The trial synthesis,
with sixteen merger lines, gave 103,406 cells with eight banks and 82,637 with
four, which set ``NUM_BANKS`` to 4, the bottom of its range. The planned size
of about 82,000 cells was that estimate. Synthesis of the RTL at its freeze gave
108,635 cells, 35,228 of them registers (46,255 µm² at SS). About 8,000
cells of the growth are the eight merger lines added after the trial (about
46,000 cells in the merger's own synthesis with sixteen lines, 54,157 with
24, Run 002). The rest came with the pipeline registers added after the
trial synthesis and was not counted unit by unit. The RTL now synthesizes
to 120,062 cells, 35,041 of them registers (47,541 µm² at SS), with the
changes after the freeze listed in the unit table of Section 4.
Release 1.1 drops the registers that served no function outside the merger
(run 061), and its RTL synthesizes to 108,097 cells, 34,643 of them
registers. The banks and the merger mended for faults seen at the ports (run
065) bring it to 110,991 cells, 34,021 of them registers. The planned size is
therefore 110,991 cells for this architecture, and Section 4 gives the cells
of every unit. The RTL also elaborates with
``NUM_BANKS`` = 8 (8 banks of 4 macros). Ports, registers and formats are
given in Fanworm-SRQ Interface.

2 Placement
===========

2.1 Queues and contexts
-----------------------

Queue numbers are 13 bits wide. With ``BANK_BITS`` = log2(``NUM_BANKS``), the
bank of queue q is q[BANK_BITS-1:0], the macro inside the bank is
q[4:BANK_BITS] and the macro row is q[12:5]. Consecutive queues of one bank
therefore fall in different macros.

Each queue has a 64-bit context (Fanworm-SRQ Interface, Section 4) with an
enable en, a stride code s, a buffer code b, a CQ number, the WQE index w of
the buffer being filled, the stride offset o inside it and the producer index
p. A stride is 64 << s bytes and a buffer holds size = 1 << b strides, with b
at most 11. A buffer is posted while w differs from p.

2.2 Placement rule
------------------

A descriptor of length L needs n = max(1, ceil(L / (64 << s))) strides. The
bank applies the first case of the following table that matches. Arithmetic on
w and p is modulo 2^16, and o stays below size, which is at most 2,048.

+------+----------------+------------------------+--------------------------+----------------------------+
| Case | Condition      | Placement (WQE,        | Mini-CQEs                | New w and o                |
|      |                | offset, strides, bit   |                          |                            |
|      |                | 39, bit 40)            |                          |                            |
+======+================+========================+==========================+============================+
| 1    | en = 0         | w, o, 0, 1, 0          | none                     | unchanged                  |
+------+----------------+------------------------+--------------------------+----------------------------+
| 2    | n > size       | w, o, 0, 1, 0          | none                     | unchanged                  |
+------+----------------+------------------------+--------------------------+----------------------------+
| 3    | w = p          | w, o, 0, 1, 0          | none                     | unchanged                  |
+------+----------------+------------------------+--------------------------+----------------------------+
| 4    | o + n <= size  | w, o, n, 0, 0          | packet at (w, o)         | w and o + n, or w + 1 and  |
|      |                |                        |                          | 0 when o + n = size        |
+------+----------------+------------------------+--------------------------+----------------------------+
| 5    | w + 1 = p      | w + 1, 0, 0, 1, 1      | filler at (w, o)         | w + 1 and 0                |
+------+----------------+------------------------+--------------------------+----------------------------+
| 6    | otherwise      | w + 1, 0, n, 0, 1      | filler at (w, o), then   | w + 1 and n, or w + 2 and  |
|      |                |                        | packet at (w + 1, 0)     | 0 when n = size            |
+------+----------------+------------------------+--------------------------+----------------------------+

A packet mini-CQE carries the queue, its WQE index and offset, the byte count
L and the descriptor flags. A filler mini-CQE carries the queue and the WQE
index and offset of the unused strides, with a byte count of 0, the filler bit
set and flags of 0. A mini-CQE that retires a buffer closes its batch (Section
5). The filler retires the old buffer in cases 5 and 6, and a packet retires
its own buffer when it uses the last stride. A drop in case 5 keeps the filler
so that the host learns that the buffer is finished.

The producer index changes only by posts and register writes. The enable,
stride, buffer and CQ fields change only by register writes. The headroom bit
(59) and the reserved bits are stored, read back and carried, and do not
affect placement. A post sets the producer index to the posted value, and no
post is lost. How posts and register accesses meet traffic is given in
Fanworm-SRQ Interface, Section 6.

3 Pipeline
==========

The descriptor path is listed below by register stage. Edge E1 is the clock
edge that accepts a descriptor from the input pins.

+------+--------------------------+------------------------+----------------------------------------------+
| Edge | Register                 | Location               | Logic before the edge                        |
+======+==========================+========================+==============================================+
| E1   | port skid, two entries   | west column            | none (pins straight to flops)                |
+------+--------------------------+------------------------+----------------------------------------------+
| E2   | ingress crossbar: hold   | west end of the street | round-robin per bank over the four ports and |
|      | per port, grant, lookup  |                        | the side slot, decode of each bank's lookup  |
|      | and macro per bank       |                        | and macro                                    |
+------+--------------------------+------------------------+----------------------------------------------+
| E3   | bank request             | bank channel, street   | select of the granted port, cache lookup,    |
|      |                          | end                    | SRAM address and enable                      |
+------+--------------------------+------------------------+----------------------------------------------+
| E4   | SRAM read, cache read,   | context macros, bank   | stride count for each of the eight stride    |
|      | stride counts            | channel                | codes                                        |
+------+--------------------------+------------------------+----------------------------------------------+
| E5   | context                  | bank channel           | macro select, stride count select,           |
|      |                          |                        | forwarding from E6 and E7, post patch        |
+------+--------------------------+------------------------+----------------------------------------------+
| E6   | result                   | bank channel           | fit test, filler, new offset, cache update   |
+------+--------------------------+------------------------+----------------------------------------------+
| E7   | egress crossbar          | west end of the street | AND-OR of the bank results for each port     |
+------+--------------------------+------------------------+----------------------------------------------+
| E8   | port output              | west column            | none (flops straight to pins)                |
+------+--------------------------+------------------------+----------------------------------------------+

A descriptor accepted at the edge that ends cycle t leaves as a placement in
cycle t + 8 when its bank grants it at once. Waiting under bank contention
(Section 6) is spent in E1 only, and nothing stalls a descriptor after its
grant. All banks have the same depth, and a port's placements therefore leave
in the order its descriptors were accepted.

The crossbar grants each bank round-robin over the four ports and a side slot,
which carries register context accesses. With each grant it registers whether
the bank looks up a queue in the next cycle, so that the bank starts its E3
decisions from flops and does not decode the hold registers at the far end of
the street. A bank asks for idle cycles while fewer than four of its cache
entries are free (Section 3.1), because every lookup can take a cache entry,
and while its post store has waited too long or is held off with the pins
closed (Section 3.2). It then gets no
grant at all, neither a descriptor nor a register access, until its request
falls.

A port accepts a descriptor only while a completion entry is reserved for it
in the collector. The pool holds 12 entries per port, which covers the round
trip from acceptance to the merger. A full pool lowers the port's ready before
acceptance and does not hold back any stage after it.

3.1 Context cache and offset loop
---------------------------------

The context macros have a single port, and a read and a write-back of one
macro cannot share an edge. Each bank therefore keeps its recently used
contexts in a ten-entry cache of flops, looked up at E3. The macro is read
only on a miss. A dirty entry stays in the cache until it is written back, and
an entry is free when it is clean and not in use. The victim of a miss is an
invalid entry, or else the lowest free one, other than the entry that the next
lookup matches where there is a choice.

Two dirty entries, in different macros where there are such, are picked one
cycle before the copy. In the copy cycle one of them is copied into a write
register of its block of four macros, and the macro is written in the next
cycle. The lookup granted in the copy cycle reads its macro in the write cycle
when it misses, so the first pick is copied unless its macro is that of a
lookup that no cached entry matches, and the second pick otherwise. A lookup
whose matching entry is replaced in the copy cycle misses all the same, and
its read then drops the write, which leaves the entry dirty. The count of free
entries for the next lookup takes off every entry that an operation of the
cycle makes busy or dirty, and takes back a dropped write. The reserve of four
entries covers the cycle in which a dropped write was still counted as free.
While six or more entries are free, and while the bank asks for idle cycles
for a post, the write-back leaves alone the macro that the post store waits
for (Section 3.2).

The result register E6 feeds its own input stage in the next cycle, which is
the one-cycle offset loop, and it updates the cache. The loop starts from a
flop and not from the SRAM output.

3.2 Posts
---------

The bank registers each incoming post together with its tag compares and
applies it in the next cycle. A post takes no cache entry that a lookup could
use. It updates the cached context of its queue when the entry is dirty, in
use by the pipeline or matched by the lookup of that cycle or the next, on the
producer field after the loop select, so that a descriptor one cycle behind
keeps it. A post that meets its entry in the copy cycle of a write-back goes
into the copy too, and the entry stays clean. A post whose queue has a clean
idle entry evicts that entry, and a post whose queue is not cached waits in
the bank's four-entry post table. A miss takes over a waiting post of its
queue, and a post that arrives while its context is being fetched updates the
entry allocated at the miss.

The post store writes the waiting posts into the macros, one at a time, on an
address and data path of its own. It reads the row in a cycle in which no
lookup reads that macro and no write-back writes it, holds the word for a
cycle, and writes it back with the newest posted producer index in the next
cycle in which the macro is free in the same way. A store takes at least
three cycles. The store tries the waiting posts in turn and passes over one
whose macro a lookup reads. A miss of the same queue reads the same macro,
takes the post over and ends the store. While a table holds two entries the
pins take no post.

A macro whose lookups and write-backs use every cycle would keep a post
waiting without bound. A bank therefore counts the cycles since its table was
last empty or a post last left it with fewer than two behind. After 32 such
cycles it asks for idle cycles, and the write-back keeps off the store's
macro, until a post leaves with fewer than two behind. This bounds the time
for which the pins stay closed (Fanworm-SRQ Interface, Section 3.1) to 48
cycles: the 32 of the count, two for the lookups already granted, three for
each of at most four stores, and two for the flops between the table and
the pins.

Two waiting posts close the pins for every bank, so a bank does not wait for
the count while its store falls behind. A store takes three cycles when its
macro is free, and more when lookups and write-backs take the macro's
cycles, whether they take every cycle or leave short gaps. The bank's lag
count adds each cycle in which two or more posts wait and takes four off
for each post that leaves the table, so it grows only while the store
writes fewer than one post in four cycles. It starts again only once the
table has been empty for four cycles, since the pins reopen at one waiting
post and the posts behind it take that long to reach the table. At a count
of 12 the bank asks for idle cycles at once, and the write-back keeps off
the store's macro, until the table has been empty for four cycles. The
request lasts at most 64 cycles, so that a stream of posts does not shut out
the bank's lookups, and the lag count then starts again. In a bank without
contention neither count reaches its limit (Section 6).

A post accepted at the pins in cycle t is seen by every placement that leaves
in cycle t + 8 or later (Fanworm-SRQ Interface, Section 6). The registered
post meets this with no cycle to spare.

3.3 Context clear
-----------------

After a core reset the banks write zero into all rows of their macros, in 256
cycles with all macros in parallel. All queues are then disabled until they
are written over the register port.

4 Units
=======

The RTL has one module per file. The units and their memories are listed
below.

+--------------------------------+----------------------------------------------------+--------------------------------+
| Module                         | Function                                           | Memories and main state        |
+================================+====================================================+================================+
| fw_port (4)                    | descriptor skid, placement output, accept and drop |                                |
|                                | counters                                           |                                |
+--------------------------------+----------------------------------------------------+--------------------------------+
| fw_ingress_xbar                | arbitration and steering to the banks, side slot   | hold registers per port,       |
|                                |                                                    | lookup register per bank       |
+--------------------------------+----------------------------------------------------+--------------------------------+
| fw_bank (NUM_BANKS)            | context cache, placement, write-back, post table   | 32 / NUM_BANKS fakeram_256x64  |
|                                | and post store, context clear                      | (8 with four banks)            |
+--------------------------------+----------------------------------------------------+--------------------------------+
| fw_result_xbar                 | bank results back to the ports                     |                                |
+--------------------------------+----------------------------------------------------+--------------------------------+
| fw_cpl_collect                 | completion entries from the banks, credit pool of  | 48 reserved entries            |
|                                | the ports                                          |                                |
+--------------------------------+----------------------------------------------------+--------------------------------+
| fw_merger                      | assembly lines, pending array, timer sweep, close  | 24 lines, 8 fakeram_256x64, 1  |
|                                | FIFO, CQE output                                   | fakeram7_256x32                |
+--------------------------------+----------------------------------------------------+--------------------------------+
| fw_post                        | post skid, steering to the banks                   |                                |
+--------------------------------+----------------------------------------------------+--------------------------------+
| fw_regs                        | register port and management registers (mgmt_clk)  |                                |
+--------------------------------+----------------------------------------------------+--------------------------------+
| fw_core_regs                   | core side of register access, MOD_PERIOD, NOW,     |                                |
|                                | statistics                                         |                                |
+--------------------------------+----------------------------------------------------+--------------------------------+
| fw_sram_256x64, fw_sram_256x32 | SRAM wrappers, enable held low while scan_en is    | one macro each                 |
|                                | high                                               |                                |
+--------------------------------+----------------------------------------------------+--------------------------------+
| fw_clock_gate                  | clock gate wrapper around ICGx1_ASAP7_75t_R        |                                |
+--------------------------------+----------------------------------------------------+--------------------------------+
| fw_sync, fw_reset_sync         | two-flop synchronizers for levels and for reset    |                                |
|                                | pins                                               |                                |
+--------------------------------+----------------------------------------------------+--------------------------------+

The synthesized cells of each unit are given below for release 1.0 (run 058),
for release 1.1, whose RTL drops the registers that served no function outside
the merger (run 061), for this RTL, whose banks and merger were mended for
faults seen at the ports, whose bank caches hold ten entries and whose banks
write waiting posts into their macros within a bounded wait (runs 065, 067
to 071), and for the merger of revision 1.1 (run 062), which the block
does not use. Each split is that of the flat netlist, grouped by module after
optimisation across the borders, and the cells that join two units stand under
the top level.

+---------------------------------------+---------------+---------------+---------------+---------------+
| Unit                                  | Release 1.0   | Release 1.1   | This RTL      | Merger        |
|                                       |               |               |               | revision 1.1  |
+=======================================+===============+===============+===============+===============+
| Ports (fw_port x4)                    | 2,144         | 1,850         | 1,874         | 1,892         |
+---------------------------------------+---------------+---------------+---------------+---------------+
| Crossbars (ingress, result)           | 1,456         | 1,136         | 1,168         | 1,166         |
+---------------------------------------+---------------+---------------+---------------+---------------+
| Banks (fw_bank x4)                    | 25,870        | 25,409        | 39,837        | 25,401        |
+---------------------------------------+---------------+---------------+---------------+---------------+
| Collector (fw_cpl_collect)            | 5,706         | 5,728         | 5,712         | 5,686         |
+---------------------------------------+---------------+---------------+---------------+---------------+
| Merger (fw_merger, with fw_cq_timer   | 69,439        | 69,433        | 66,877        | 124,318       |
| in revision 1.1)                      |               |               |               |               |
+---------------------------------------+---------------+---------------+---------------+---------------+
| Post (fw_post)                        | 185           | 179           | 187           | 179           |
+---------------------------------------+---------------+---------------+---------------+---------------+
| Registers (fw_regs, fw_core_regs,     | 1,234         | 1,236         | 1,200         | 1,240         |
| synchronizers)                        |               |               |               |               |
+---------------------------------------+---------------+---------------+---------------+---------------+
| Clock gates (fw_clock_gate)           | 1,328         | 1,306         | 1,398         | 845           |
+---------------------------------------+---------------+---------------+---------------+---------------+
| Top level (fanworm)                   | 1,877         | 1,820         | 1,809         | 1,693         |
+---------------------------------------+---------------+---------------+---------------+---------------+
| Block                                 | 109,239       | 108,097       | 120,062       | 162,420       |
+---------------------------------------+---------------+---------------+---------------+---------------+

5 Completion merger
===================

A bank emits one completion entry for each placed packet, holding the packet's
mini-CQE and, when the packet follows a retired buffer, the filler before it. A
drop that retires a buffer (case 5 of Section 2.2) emits an entry with the
filler alone. The collector takes up to four entries, or eight mini-CQEs, per
cycle.

Batches are built in 24 assembly lines of flops, each holding a CQ tag, eight
64-bit slots, a count and a deadline. A mini-CQE whose CQ holds an open line is
appended to it. Up to eight mini-CQEs are appended per cycle, several of them
to one line if needed. A mini-CQE whose CQ holds no open line takes a free
line, and when none is free a line that was not recently used is evicted.

A batch closes on the conditions below. When the eighth mini-CQE also retires
a buffer, the reason is 1.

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

A closed batch stays in its line until the CQE port takes it, so the closed
lines are the closed-batch buffer. Up to four batches close per cycle. A close
FIFO of line numbers drains the closed lines in close order, one per cycle,
into the two-entry output skid at the east edge. The mini-CQEs that follow a
close on the same CQ begin the next batch in a free line.

The pending array keeps what the lines spill. A fill count per CQ in flops
records how many slots are spilled, and each pending macro is addressed by the
CQ number. A batch never spills its eighth slot, because the eighth mini-CQE
closes it. Even CQs keep slot k in pending macro k and odd CQs in macro k + 1,
so that every macro holds slots. An eviction of n slots writes slots ``base``
to ``base`` + n − 1 and sets the fill count to ``base`` + n. A new line
starts at the slot given by the fill count, and its close reads slots 0 to
``base`` − 1 in one access when ``base`` is above zero. A timer close of a CQ
that holds no line is that read alone.

One engine drains a closed line or evicts a line in each cycle, and drains go
first. A drain waits a cycle when the spill written in the cycle before uses
one of its macros.

5.1 Moderation timer
--------------------

A batch's deadline is NOW + MOD_PERIOD, taken when its first mini-CQE enters
the merger. The deadline has passed when NOW − deadline, read as a signed
32-bit number, is zero or more, which is why MOD_PERIOD must be below 2^31.
The lines' deadlines are checked one line per cycle in turn. A spilled batch
writes its deadline into the batch-state macro at its first spill only
(``base`` = 0). A line taken by a batch with spilled slots is left out of the
line check, and the sweep checks that batch against the stored deadline until
it closes.

The sweep visits the 256 CQs in turn and passes a CQ with no spilled slots in
one cycle. It reads the stored deadline of a spilled CQ. A deadline write
stops that read at most once per CQ, because in the next cycle the read goes
first and the write waits in a one-entry register. A first spill that would
find that register full is held back a cycle. A read of a CQ whose deadline
waits in the register or is being written takes that deadline. A CQ found
expired goes to the timer request register, or to the one place behind it.
When both are taken, the pointer is set back to that CQ, which is read again
until it is taken. A round of the sweep therefore takes, by construction, at
most 512 cycles (256 and one lost cycle per CQ), plus two cycles for each time
a due CQ finds the request register and the place behind it taken.

A batch never closes on its timer before its deadline, and must close within
600 cycles after it. The bound holds at the close. The time from the close to
the CQE at the pins is free, even while ``cqe_ready`` is high, because a drain
waits for the closed lines ahead of it and for evictions that write its
pending macros. A spilled batch is found expired within one round of its
deadline, but its close also waits for the request register and, when its CQ
holds no line, for a free line, so the bound of 600 cycles is met by
measurement. The values below were measured in test=merger, whose last two
phases keep 256 CQs active at a moderation period of 300 cycles, the second at
0.4 descriptors per cycle, with the simulator's default seed.

+--------------------------------------------------------+-----------------+
| Quantity                                               | Value (cycles)  |
+========================================================+=================+
| Longest sweep round (405 to 423 over simulator seeds   | 417             |
| 1 to 12)                                               |                 |
+--------------------------------------------------------+-----------------+
| Latest timer close of a spilled batch after its        | 391             |
| deadline (391 to 426 over simulator seeds 1 to 12)     |                 |
+--------------------------------------------------------+-----------------+
| Latest timer close past the bound (``timer_late_max``) | 0               |
+--------------------------------------------------------+-----------------+

5.2 Back-pressure
-----------------

While ``cqe_ready`` is low the closes stall first, then the lines, then the
collector, whose reserved entries hold everything in flight. The ports then
stop accepting descriptors once their credits are used. A descriptor that
drops without a filler returns its credit as soon as its bank has placed it,
so drops are still accepted while ``cqe_ready`` is low, until the credits are
held by descriptors that wait for the merger. A placement is not delayed by
back-pressure.

6 Throughput and latency
========================

A descriptor accepted at the edge that ends cycle t leaves as a placement in
cycle t + 8 at the latest, unless its bank is under contention. Bank contention
covers the two cases below and no others:

* another port or a register access is granted the same bank;
* the bank asks for idle cycles (Section 3), because one macro is asked for
  more accesses than it can serve, for example when more of its queues are in
  use than the bank's cache holds, so that each needs a read and a write-back
  of that single-port macro, or when posts have waited 32 cycles for that
  macro, or when the store's lag count reaches 12 (Section 3.2).

Posts, and misses spread over a bank's macros, are not contention. A post
takes no cache entry and no lookup cycle, and the post store uses only macro
cycles that lookups and write-backs leave free (Section 3.2). A miss spread
over the macros leaves the write-back a pick in a macro that the lookup does
not read. Posts in every cycle to a port's own bank, beside its hits or its
misses, keep every placement at 8 cycles (posts_full, posts_hot, posts_spread
and posts_in_turn). A port alone on its bank, with its buffers posted again as
they retire, drops nothing while another bank under contention holds waiting
posts (posts_beside_contention). It drops nothing either when one post to each
of 64 idle queues of the busy macro is offered ahead of its reposts, and the
last of these posts is taken 282 cycles after the offer at four and at eight
banks (posts_many_beside_contention). The same holds with each bank in turn
under contention, where the contended port is granted again 20 cycles after
the last post is taken (posts_busy_each_bank), and when the contended port
offers descriptors in only some cycles, so that its misses leave the busy
macro free in short gaps (posts_gapped_contention, 64 posts with 3 offers in
every 9 cycles, 72 and 96 posts with 3 in 8, 96 posts with 3 in 10, 2 in 8
and 2 in 6, the last three with a descriptor held valid until it is taken).
With every port missing on one macro of its bank and a post offered in every
cycle the pins keep within the bound of the Interface
(posts_under_contention). Posts to uncached queues of one bank
are taken at up to one in three cycles, and the pins hold back the rest. The
offset loop takes one cycle, so the next descriptor of a queue uses the
updated offset in the following cycle.

The throughput workload sets the rate goal. Port N sends to eight queues of
bank N, one in each of its macros, visited in turn, and the four ports run in
step. Each port's queues complete to four CQs of its own, two queues to a CQ,
sixteen CQs in all. Packets are 1,500 bytes and buffers hold 512 strides of
64 bytes, which gives a filler every 21 packets. All queues start at offset 0,
so their fillers fall in the same cycles. Four buffers are posted ahead and
each is posted again as it retires, and MOD_PERIOD is 512. The rate is taken
over 4,000 cycles after 500 cycles of warm-up, and its goal is 4.0
(``desc_per_cycle``). The longest latency in that run must be at most 8 cycles
(``placement_latency_max``), and it is 8. With all four ports sending to one
queue the rate must be 1.0 (``single_queue_per_cycle``). The in-step run of
test=merger is reported as ``in_step_per_cycle`` with a goal of 4.0.

The rates below were measured with the testbench and four banks, in
descriptors accepted per cycle over each run's measurement window. Each was
measured with the simulator's default seed, except the rate of step 7 of
test=merger, which is given as a range over draws of the random cqe_ready
pattern of step 2. The lowest value of that range is the rate to hold. In the
runs of test=cache, port 1 sends 1,500-byte packets to queues of macro 4 of
bank 1, each with buffers of 2,048 strides of 64 bytes and 200 buffers posted,
and the window runs from the first to the last descriptor accepted. The runs
of test=merger are steps of one sequence after a single reset, and the rate of
each depends on the state that the steps before it leave. Sections 6.1 and 6.2
give the testbench's timing and the sequence.

+----------------------------------------------------------------+-------------------+----------------+
| Condition                                                      | Run               | Rate           |
+================================================================+===================+================+
| Throughput workload, ports in step, buffers aligned (goal 4.0) | test=workload     | 3.253          |
+----------------------------------------------------------------+-------------------+----------------+
| Throughput workload traffic, ports in step (step 1)            | test=merger       | 3.277          |
+----------------------------------------------------------------+-------------------+----------------+
| 20 CQs with open batches. Port N sends 64-byte packets to 5    | test=merger       | 3.254          |
| queues of bank N in turn, one in each of macros 0 to 4, each   |                   |                |
| with a CQ of its own and buffers of 2,048 strides of 64 bytes  |                   |                |
| (step 6)                                                       |                   |                |
+----------------------------------------------------------------+-------------------+----------------+
| 256 CQs with open batches. The same with 64 queues of bank N a | test=merger       | 0.691 to 0.763 |
| port, 8 in each macro, in turn, each descriptor in the next    |                   |                |
| macro (step 7, 300 draws)                                      |                   |                |
+----------------------------------------------------------------+-------------------+----------------+
| All four ports to one queue                                    | test=single_queue | 1.000          |
+----------------------------------------------------------------+-------------------+----------------+
| One port over 5 queues of one macro in turn, 600 descriptors   | test=cache        | 1.000          |
+----------------------------------------------------------------+-------------------+----------------+
| One port over 16 queues of one macro in turn, 480 descriptors  | test=cache        | 0.627          |
+----------------------------------------------------------------+-------------------+----------------+
| One port over 64 queues of one macro in turn, 512 descriptors  | test=cache        | 0.525          |
+----------------------------------------------------------------+-------------------+----------------+

The throughput workload misses its goal of 4.0 descriptors per cycle. With the
ports in step and the queues' buffers aligned, batches close up to four per
cycle, and 32 filler closes arrive within eight cycles, while the CQE port
takes one batch per cycle. Each closed batch holds its line until the port
takes it. The backlog peaks at about 33 closed batches, which the 24 lines
cannot hold. The merger then stops taking entries, and the ports stop
accepting once their credits are used. Holding the peak would take 52 lines,
about 115,000 cells for the merger alone, which does not fit the block's size.
A merger whose lines hold only open batches, with closed batches leaving for
the CQE port or a pool of pending rows (Completion merger, revision 1.1),
reaches 4.0 on the workload and in step in the testbench, but its RTL
synthesizes to 162,420 cells, misses 900 ps by 257 ps after placement and
does not route in the frozen outline (run 062). That is the third attempt
at the goal, after the 52 lines and the closed-batch buffer of run 002, so
the block keeps the merger described here and the goal stays open.

Because the CQE port writes one CQE per cycle, four descriptors per cycle also
need at least four packets per buffer. When more CQs hold open batches than
there are lines, lines are evicted, and the single row access per cycle to
the pending array limits the rate. Queues that keep landing in one macro of a
bank run at full rate while a port visits at most five of them in turn, and at
about half rate with sixteen or more, because each miss needs a macro read and
a later write-back of that macro.

6.1 Testbench timing
--------------------

The testbench drives the block with the timing listed below. Edges are rising
edges, and clk edge n is the one at 0.45 + 0.9n ns.

+-----------------+------------------------------------------------------------------------------------+
| Item            | Testbench                                                                          |
+=================+====================================================================================+
| clk             | 0.9 ns unless plusarg period_ns gives another period, low at time 0                |
+-----------------+------------------------------------------------------------------------------------+
| mgmt_clk        | 4.0 ns, low at time 0, first edge at 2.0 ns. Its edges never coincide with those   |
|                 | of clk.                                                                            |
+-----------------+------------------------------------------------------------------------------------+
| Inputs          | Change at an edge of their own clock with no delay, and the block first samples a  |
|                 | new value at the next edge. The register port is on mgmt_clk and the other inputs  |
|                 | on clk.                                                                            |
+-----------------+------------------------------------------------------------------------------------+
| rst_n           | Low from time 0, rises at 47.35 ns (0.1 ns after clk edge 52)                      |
+-----------------+------------------------------------------------------------------------------------+
| mgmt_rst_n      | Low from time 0, rises at 50.55 ns (between the mgmt_clk edges at 50 and 54 ns)    |
+-----------------+------------------------------------------------------------------------------------+
| Start           | STATUS is read from the mgmt_clk edge at 54 ns, the first after the fourth clk     |
|                 | edge after mgmt_rst_n rises, one read after another until bit 0 reads 1. The test  |
|                 | starts at the fourth clk edge after the last read ends.                            |
+-----------------+------------------------------------------------------------------------------------+
| Register access | Handshake of Fanworm-SRQ Interface, Section 3.3. reg_req rises together with       |
|                 | reg_write, reg_addr and reg_wdata at a mgmt_clk edge and falls at the edge after   |
|                 | the one at which reg_ack rises. The access ends at the edge after the one at which |
|                 | reg_ack falls. An access starts at the first mgmt_clk edge after the testbench     |
|                 | calls it, which for the next access of a series is one edge after the access       |
|                 | before it ends.                                                                    |
+-----------------+------------------------------------------------------------------------------------+
| Context write   | CTX_QUEUE, CTX_DATA_LO and CTX_DATA_HI in that order, each left out when the       |
|                 | testbench wrote the same value to it last, then CTX_CMD = 2                        |
+-----------------+------------------------------------------------------------------------------------+
| Descriptors     | A port drives a descriptor from the first clk edge at or after the time it is      |
|                 | queued, and its next descriptor from the edge that accepts it. Valid therefore     |
|                 | stays high while the port has descriptors queued.                                  |
+-----------------+------------------------------------------------------------------------------------+
| Posts           | In steps 1 and 2 of Section 6.2 each retired buffer is posted again, with the      |
|                 | producer index four ahead of the queue's new WQE index. The post is driven from    |
|                 | the clk edge that ends the cycle of the placement that retires the buffer. Posts   |
|                 | are driven one at a time in the order of their placements, port 0 first among      |
|                 | placements of one cycle, each from the edge that accepts the one before.           |
+-----------------+------------------------------------------------------------------------------------+
| Waits           | A wait on traffic checks its condition at each clk edge, before the transfers and  |
|                 | placements of that edge are recorded, and ends at the first edge at which the      |
|                 | check finds the condition met. That is the edge after the one whose transfers and  |
|                 | placements meet it. A wait of n edges ends at the nth clk edge after it starts.    |
+-----------------+------------------------------------------------------------------------------------+
| cqe_ready       | High, except in step 2 of Section 6.2                                              |
+-----------------+------------------------------------------------------------------------------------+

The rules for descriptors and waits follow from the order in which the
simulator runs the testbench's processes at a clk edge, which the language
leaves free. Random numbers are drawn only for the cqe_ready pattern of step 2
in Section 6.2 and for the descriptors' hash field, which the block does not
use (Fanworm-SRQ Interface, Section 4.1).

6.2 Sequence of test=merger
---------------------------

In test=merger the steps run in order after the reset of Section 6.1, with no
reset between them. After its traffic, each step waits until the ports are
idle, that is, until no descriptor is queued, driven or waiting for its
placement and no post is queued or driven. It then waits 12 more clk edges and
until all mini-CQEs of the step have reached a CQE, and the next step starts
at the edge at which that wait ends. The stride code is 0 in all contexts,
and the descriptors of steps 3 to 5 are 100 bytes long. The steps are listed
below, with the clk edges at which they started in the run with the
simulator's default seed.

+-------------------+-------------------------------------+------------------------------------------------+--------------+
| Step              | Register writes                     | Traffic                                        | First edge   |
+===================+=====================================+================================================+==============+
| 1 Ports in step   | MOD_PERIOD 600. Queues 160 + N + 4i | Port N sends descriptors j = 0 to 1,699 to     | 361, traffic |
| (rate table)      | for N from 0 to 3, each with i from | queue 160 + N + 4 (j mod 8) with flags j mod   | from 5,678   |
|                   | 0 to 7, with b 9, CQ 4N + i div 2,  | 32, queued after the writes. The window holds  |              |
|                   | WQE i, offset 0 and producer i + 4  | the acceptances at the 201st to 1,600th clk    |              |
|                   |                                     | edges after port 0's first acceptance.         |              |
+-------------------+-------------------------------------+------------------------------------------------+--------------+
| 2 Back-pressure   | none                                | As in step 1 with j = 0 to 2,499, queued at    | 8,358        |
|                   |                                     | the step's first edge. cqe_ready is drawn at   |              |
|                   |                                     | each clk edge from that edge on. While high it |              |
|                   |                                     | stays high with a chance of 97 in 100, and     |              |
|                   |                                     | while low it rises with a chance of 5 in 100.  |              |
|                   |                                     | It returns high at the last of the 12 edges    |              |
|                   |                                     | after the ports are idle. Reposting stops at   |              |
|                   |                                     | the end of the step.                           |              |
+-------------------+-------------------------------------+------------------------------------------------+--------------+
| 3 Four CQs opened | MOD_PERIOD 1,500. Queues 480 + N    | One descriptor a port to queue 480 + N with    | 12,338       |
| together          | with b 5, CQ 100 + N, WQE 0, offset | flags N, all queued at the 12th clk edge after |              |
|                   | 0 and producer 4                    | the writes                                     |              |
+-------------------+-------------------------------------+------------------------------------------------+--------------+
| 4 Spilled batch   | MOD_PERIOD 2,000. Queue 480 again   | Port 0 sends one descriptor to queue 480 with  | 14,464       |
| reopened before   | with CQ 120, then queues 561 + 8i   | flags 1 after the writes. When the ports have  |              |
| its deadline      | for i from 0 to 23 with CQ 130 + i, | been idle for 12 edges, port 1 sends one to    |              |
|                   | the other fields as in step 3       | each queue 561 + 8i in order of i with flags   |              |
|                   |                                     | 2. At the 1,000th edge after those are queued, |              |
|                   |                                     | port 0 sends one more to queue 480 with flags  |              |
|                   |                                     | 3.                                             |              |
+-------------------+-------------------------------------+------------------------------------------------+--------------+
| 5 NOW near the    | NOW 0xFFFF_FD00, then MOD_PERIOD    | One descriptor a port to queue 480 + N with    | 19,932       |
| wrap              | 1,200. A read of NOW starts at the  | flags 4 after the writes, and one more each    |              |
|                   | first mgmt_clk edge after the       | with flags 5 at the 400th clk edge after those |              |
|                   | second descriptors are queued.      | are queued                                     |              |
+-------------------+-------------------------------------+------------------------------------------------+--------------+
| 6 20 CQs (rate    | MOD_PERIOD 300. Queues 1280 + k for | Port N sends descriptors j = 0 to 1,599 to     | 21,239,      |
| table)            | k from 0 to 19 in order, with b 11, | queue 1280 + (N + 4j) mod 20 with flags 1,     | traffic from |
|                   | CQ k, WQE 0, offset 0 and producer  | queued after the writes. The window holds the  | 23,820       |
|                   | 50                                  | acceptances at the 100th to 1,499th clk edges  |              |
|                   |                                     | after the first edge that drives them. At the  |              |
|                   |                                     | 1,500th the descriptors not yet driven are     |              |
|                   |                                     | dropped, and the one that each port drives     |              |
|                   |                                     | waits for its acceptance.                      |              |
+-------------------+-------------------------------------+------------------------------------------------+--------------+
| 7 256 CQs (rate   | Queues 1280 + k for k from 0 to 255 | As in step 6, with (N + 4j) mod 256            | 25,630,      |
| table)            | in order, with the fields of step   |                                                | traffic from |
|                   | 6. MOD_PERIOD is not written.       |                                                | 57,629       |
+-------------------+-------------------------------------+------------------------------------------------+--------------+

Step 7 depends on the state that the earlier steps leave in the merger and
the banks, and on the edge at which its traffic starts. The timer sweep
(Section 5.1) passes each CQ without spilled slots in one cycle and runs
freely while the block is idle. With the default seed it is at CQ 224
between edges 57,628 and 57,629. The cqe_ready pattern of step 2 comes from
the simulator's random number generator and can be repeated only in the same
simulator with the same testbench. It moves the edges of all later steps.
The range of step 7 in the rate table was measured over simulator seeds 1 to
300, and the default seed gives 0.731. Steps 1 and 6 give the rates of the
table with every one of these seeds. Other draws of the pattern can fall
outside the range.

7 Clocks, modes and resets
==========================

7.1 Clocks and modes
--------------------

The clocks are listed below. Both are timed with 27 ps of setup and 8 ps of
hold uncertainty, a 5% derate on cells and nets, and a 10% derate on the SRAM
macros, whose view is typical only. The corners are SS (0.63 V, 100 °C) and FF.

+------------+------------------------------+--------------------------+
| Clock      | Period                       | Use                      |
+============+==============================+==========================+
| clk        | 900 ps                       | all datapath logic       |
+------------+------------------------------+--------------------------+
| mgmt_clk   | 4.0 ns, asynchronous to clk  | register port            |
+------------+------------------------------+--------------------------+

The timing modes are listed below.

+--------+----------+----------+----------+
| Mode   | scan_en  | clk      | mgmt_clk |
+========+==========+==========+==========+
| func   | 0        | 900 ps   | 4.0 ns   |
+--------+----------+----------+----------+
| shift  | 1        | 10 ns    | 10 ns    |
+--------+----------+----------+----------+

7.2 Reset structure
-------------------

Each reset pin is asserted asynchronously and synchronized by two plain flops
in its own domain. It is then distributed through a registered tree, with
``rst_early`` one stage after the synchronizer and a ``rst`` register per unit.
Registers are reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. Every clock gate opens while its leaf reset is asserted,
so that gated registers are reset too. Port ready flops are reset by
``rst_early``, one stage ahead of the logic behind them, and stay low until
all banks have finished the context clear.

7.3 Reset of one domain
-----------------------

The effect of each reset applied alone is given below.

+----------------------------+----------------------------------------------+------------------------------------------+
| Item                       | Core reset alone (rst_n)                     | Management reset alone (mgmt_rst_n)      |
+============================+==============================================+==========================================+
| Descriptor and post ports  | Ready is low from the first tree stage until | Traffic runs on.                         |
|                            | the context clear ends. No placement or CQE  |                                          |
|                            | leaves.                                      |                                          |
+----------------------------+----------------------------------------------+------------------------------------------+
| Queue contexts             | Cleared to zero after the reset, which       | Kept.                                    |
|                            | disables all queues.                         |                                          |
+----------------------------+----------------------------------------------+------------------------------------------+
| Caches, post tables,       | Cleared. Mini-CQEs not yet written in a CQE  | Kept.                                    |
| pipeline, collector,       | are lost.                                    |                                          |
| merger                     |                                              |                                          |
+----------------------------+----------------------------------------------+------------------------------------------+
| Core registers             | Reset (Fanworm-SRQ Interface, Section 5).    | Kept.                                    |
| (MOD_PERIOD, NOW,          |                                              |                                          |
| CTX_QUEUE, CTX_DATA_LO,    |                                              |                                          |
| CTX_DATA_HI, statistics)   |                                              |                                          |
+----------------------------+----------------------------------------------+------------------------------------------+
| Management registers       | Kept.                                        | Reset (Fanworm-SRQ Interface, Section    |
| (SCRATCH)                  |                                              | 5).                                      |
+----------------------------+----------------------------------------------+------------------------------------------+
| Register port              | ID, SCRATCH and STATUS answer. Core          | reg_ack is low during the reset. A core  |
|                            | registers complete with reg_error until      | access cut by it is done whole or not at |
|                            | STATUS[0] is 1, and so does a core access    | all, and its result never answers a      |
|                            | that was waiting.                            | later access.                            |
+----------------------------+----------------------------------------------+------------------------------------------+

7.4 Minimum reset lengths
-------------------------

The core reset must reach all leaf registers and must also outlast the
management side's withdrawal of a core access that was waiting when the reset
came, so that the core leaves reset with its request synchronizer settled. The
time for each step is given below.

+--------------------------------------------------------------------------+--------------------+
| Step                                                                     | Time               |
+==========================================================================+====================+
| Reset synchronizer asserts (one edge may be lost to metastability)       | 3 clk              |
+--------------------------------------------------------------------------+--------------------+
| rst_early, then rst in each unit                                         | 2 clk              |
+--------------------------------------------------------------------------+--------------------+
| Leaf registers take the reset, gated ones included (core_ready falls)    | 1 clk              |
+--------------------------------------------------------------------------+--------------------+
| Management side sees core_ready fall (two flops, one edge lost)          | 3 mgmt_clk         |
+--------------------------------------------------------------------------+--------------------+
| Management side completes a waiting access with reg_error and lowers     | 1 mgmt_clk         |
| xreq                                                                     |                    |
+--------------------------------------------------------------------------+--------------------+
| Core synchronizer of xreq holds the low level                            | 3 clk              |
+--------------------------------------------------------------------------+--------------------+
| Total (9 × 0.9 ns + 4 × 4.0 ns = 24.1 ns)                                | 27 clk             |
+--------------------------------------------------------------------------+--------------------+
| Specified minimum                                                        | 32 clk (28.8 ns)   |
+--------------------------------------------------------------------------+--------------------+

The context clear adds nothing to this length, because it starts when the
reset is released. After ``rst_n`` rises, the leaf resets fall at the fourth
clk edge and the banks clear rows 0 to 255 at edges 5 to 260. Port and post
ready and core_ready rise at edge 261, so the first descriptor or post is
accepted at edge 262, or at edge 263 when the first synchronizer flop loses
the first edge after the rise. STATUS[0] reads 1 in a read acknowledged at the
third ``mgmt_clk`` edge after core_ready rises or later, or the fourth when the
first flop of its synchronizer loses an edge.

The management reset needs only to reach its leaf registers. The crossing adds
nothing, because after the reset the management side starts a core access only
when the synchronized busy and acknowledge levels read 0, however long the core
takes to finish the access that was cut.

+--------------------------------------------------------------------------+--------------------+
| Step                                                                     | Time               |
+==========================================================================+====================+
| Reset synchronizer asserts (one edge may be lost to metastability)       | 3 mgmt_clk         |
+--------------------------------------------------------------------------+--------------------+
| rst_early, then rst in each unit                                         | 2 mgmt_clk         |
+--------------------------------------------------------------------------+--------------------+
| Leaf registers take the reset (reg_ack and xreq low)                     | 1 mgmt_clk         |
+--------------------------------------------------------------------------+--------------------+
| Total                                                                    | 6 mgmt_clk         |
+--------------------------------------------------------------------------+--------------------+
| Specified minimum                                                        | 8 mgmt_clk (32 ns) |
+--------------------------------------------------------------------------+--------------------+

8 Floorplan
===========

The outline was set so that standard cells and macros fill 62% of the core at
the start of placement, and frozen at RTL freeze. Its sizes are derived below
from the synthesis of the final RTL (17,700 µm² of standard cells, 33,695
flops), from the macros, which measure 16.72 × 42 µm (``fakeram_256x64``) and
8.36 × 42 µm (``fakeram7_256x32``), and from a 2 µm halo around each macro.
Core edges lie on a 2.16 µm grid, the common multiple of the row height
(0.27 µm) and the M4 track pitch (0.048 µm), so that every macro pin lies on
an M4 track when the macros are flush with the core edges.

+------------------------------------+------------------------------------------+----------------------------------+
| Quantity                           | Derivation                               | Value                            |
+====================================+==========================================+==================================+
| Standard cells after the scan swap | 17,700 + 2,456 (0.073 µm² a flop)        | 20,156 µm²                       |
+------------------------------------+------------------------------------------+----------------------------------+
| Macro area                         | 40 × 702.24 + 351.12                     | 28,441 µm²                       |
+------------------------------------+------------------------------------------+----------------------------------+
| Core area at 62%                   | (20,156 + 28,441) / 0.62                 | 78,382 µm²                       |
+------------------------------------+------------------------------------------+----------------------------------+
| Core height                        | (78,382 / 1.6)^0.5 = 221.3, nearest on   | 220.32 µm                        |
|                                    | the grid                                 |                                  |
+------------------------------------+------------------------------------------+----------------------------------+
| Core width                         | 78,382 / 220.32, rounded up to the grid  | 356.40 µm (78,522 µm², 61.9%     |
|                                    |                                          | filled)                          |
+------------------------------------+------------------------------------------+----------------------------------+
| Die                                | core and a 2.16 µm margin on each side   | 360.72 × 224.64 µm               |
+------------------------------------+------------------------------------------+----------------------------------+
| Bank block                         | 2 × 16.72 + 18.5 wide,                   | 51.94 × 84.48 µm                 |
|                                    | 2 × 42 + 0.48 high                       |                                  |
+------------------------------------+------------------------------------------+----------------------------------+
| Channel rows inside the halos      | 18.5 − 2 × 2                             | 14.5 µm                          |
+------------------------------------+------------------------------------------+----------------------------------+
| Street                             | 220.32 − 2 × 84.48                       | 51.36 µm                         |
+------------------------------------+------------------------------------------+----------------------------------+
| Merger channel                     | 356.40 − 30 − 4 × (51.94 + 4)            | 69.2 µm                          |
|                                    | − 2 × 16.72                              |                                  |
+------------------------------------+------------------------------------------+----------------------------------+
| Rows outside macros and halos      | 78,522 less 36,182 of macros and halos   | about 42,300 µm² (48% filled)    |
+------------------------------------+------------------------------------------+----------------------------------+

The channel is 18.5 µm wide to leave 14.5 µm of rows, because tap insertion
leaves rows under 14 µm without taps. The two macros of a column stand 0.48 µm
apart, because with the macros abutted the lowest pin of the upper macro broke
the M4 spacing to the obstruction of the lower one. The street takes the core
height that the two macro rows leave.

The regions of the floorplan are listed below.

+------------------+--------------------------+----------------------------------------------------------------+
| Region           | Size (µm)                | Contents                                                       |
+==================+==========================+================================================================+
| West column      | 30 × 220.32              | port registers (E1, E8), ingress and egress crossbars (E2, E7) |
+------------------+--------------------------+----------------------------------------------------------------+
| Bank blocks      | 4 columns, each a north  | bank b in column b from the west, context macros 0 to 3 in the |
|                  | and a south block of     | north block and 4 to 7 in the south block                      |
|                  | 51.94 × 84.48            |                                                                |
+------------------+--------------------------+----------------------------------------------------------------+
| Street           | 356.40 × 51.36           | crossbar buses, completion lanes, post path, fw_regs and       |
|                  |                          | fw_core_regs under the north clock pin                         |
+------------------+--------------------------+----------------------------------------------------------------+
| Pending columns  | 2 columns, each a north  | pending macros 0 to 3 north and 4 to 7 south, with 0, 1, 4 and |
|                  | and a south stack of     | 5 east of the banks and 2, 3, 6 and 7 against the east core    |
|                  | 16.72 × 84.48            | edge                                                           |
+------------------+--------------------------+----------------------------------------------------------------+
| Merger channel   | 69.2 × 220.32, between   | batch-state macro at the north core edge, assembly lines,      |
|                  | the pending columns      | close FIFO, CQE output registers and skid                      |
+------------------+--------------------------+----------------------------------------------------------------+

A block holds four macros in two columns of two, with the channel between
them. Macro pins lie on one edge, and the west column is mirrored (MY) so that
the pins of both columns face the channel. The channel holds the bank's logic
and opens onto the street. Each column is a stack of two macros against the
north or south core edge, and neighbouring blocks stand 4 µm apart, a gap that
their halos fill, which leaves no narrow rows between them. The pending array
keeps the west column of that form east of the banks, and its east column
(macros 2, 3, 6 and 7) stands upright (R0) against the east core edge, so that
the merger fills one channel between the two columns instead of lying on both
sides of a column. The batch-state macro stands upright (R0) against the north
core edge in the middle of that channel. Its pins lie on the west edge of the
macro, so they face west. It is kept out of the street, where it narrowed the
path of about 3,900 nets that cross from the banks to the merger, and it is
not turned on its side, because its pins then have no router access. With
``NUM_BANKS`` = 8, banks 0 to 3 take the north blocks and banks 4 to 7 the
south blocks of the same columns.

Descriptors run east along the street and turn into the bank channels, results
return west, completions run east to the merger and posts run west. Signals
cross the macros on M5 to M7, because the macros block M1 to M4.

The pins are placed by edge as below. Each row is centred on its edge, with
bus bits in descending order.

+--------+----------------------------------------------------+-------+-------+----------+
| Edge   | Ports                                              | Pins  | Layer | Pitch    |
+========+====================================================+=======+=======+==========+
| West   | p0 to p3 in port order from the north, descriptor  | 524   | M4    | 0.384 µm |
|        | then placement                                     |       |       |          |
+--------+----------------------------------------------------+-------+-------+----------+
| East   | post_*, then cqe_*                                 | 644   | M4    | 0.288 µm |
+--------+----------------------------------------------------+-------+-------+----------+
| North  | reg_*, with mgmt_clk, mgmt_rst_n, clk and rst_n    | 82    | M5    | 0.48 µm  |
|        | near the centre                                    |       |       |          |
+--------+----------------------------------------------------+-------+-------+----------+
| South  | scan_en, scan_in, scan_out                         | 33    | M5    | 0.96 µm  |
+--------+----------------------------------------------------+-------+-------+----------+

9 Clock plan
============

``clk`` enters at the north centre, and its tree is rooted at the centre of the
street, which is the centre of the die. Flops are RVT. The tree is built
from LVT and SLVT buffers, which the tree builder is given by name, because
its own pick fell to RVT alone for some netlists and added 140 to 180 ps of
insertion delay (runs 035 and 045). The tree of run 049 has an insertion
delay of 280 to 442 ps at SS.

The SRAM clock pins are taken off the register tree before clock tree
synthesis and driven from an earlier point, about 100 ps ahead of the registers
at SS. This meets the SRAM input hold of 58 ps (50 ps of macro hold from the
typical-only view and 8 ps of uncertainty, at every corner) by skew instead of
by about 3,000 hold buffers. The SRAM input paths are local and give up the
100 ps of setup, while the read paths gain it. Because the advance shrinks to
about 54 ps at FF, the SRAM branch is balanced to within 15 ps of its target.
The tree builder is given the advance as a latency on the SRAM clock pins.
On extracted wires it leaves some bank SRAMs up to 21 ps further ahead, so
after routing each SRAM whose lead exceeds 113 ps gets a sized buffer in
front of its clock pin, which takes 21 to 26 ps off its lead.

``mgmt_clk`` has a small separate tree in the street under the north clock
pin. Clock gates are ``fw_clock_gate`` wrappers, one for each pipeline stage
of a bank, each assembly line and each register group.

10 Power plan
=============

The grid layers are used as below.

+----------+------------------------------------------------------+-------------------+
| Layer    | Use                                                  | Width, pitch      |
+==========+======================================================+===================+
| M1, M2   | followpin rails of the standard-cell rows            | 0.018 µm, 0.27 µm |
+----------+------------------------------------------------------+-------------------+
| M4       | macro supply pins, joined to M7 over each macro      | macro's own       |
+----------+------------------------------------------------------+-------------------+
| M5       | straps over the standard-cell area                   | 0.12 µm, 5.4 µm   |
+----------+------------------------------------------------------+-------------------+
| M5       | straps over each macro                               | 0.12 µm, 2.7 µm   |
+----------+------------------------------------------------------+-------------------+
| M6       | straps over the standard cells and across each macro | 0.288 µm, 5.4 µm  |
+----------+------------------------------------------------------+-------------------+
| M7       | straps                                               | 0.544 µm, 10.8 µm |
+----------+------------------------------------------------------+-------------------+
| M8, M9   | mesh that carries the block's power pins, no signals | 1.6 µm, 6.48 µm   |
+----------+------------------------------------------------------+-------------------+

The macros are taken at 4 mW for each ``fakeram_256x64`` and 3 mW for the
``fakeram7_256x32``, estimates that give 163 mW (40 × 4 + 3). The static drop
must stay within 3% per rail, which is 21 mV of the 0.7 V typical supply.
With the workload's own power added, a macro draws about 7 mW. Its current
enters at the few crossings of M6 and M7 above it and runs along the M5
straps to its M4 pins, so the drop at a macro is set by the M6 pitch over the
macro rows and by the M7 length from the nearest M8 strap. M5 alone along an
84 µm macro column fed from one end drops about 27 mV (3.9%). With M6 across
the macro rows at 10.8 µm and M8 and M9 at 21.6 µm the drop was 3.84% at a
bank 2 context macro (run 023); the pitches of the table brought it to
0.81% on VDD and 0.77% on VSS (run 024). The M6 straps over the macros
take tracks that the buses above the macros also use.

On the layout of run 030 the drop rose to 1.36% on VDD. The worst point is
no longer a macro but the top row of the pocket between the bank 1 context
macros 0 and 2 at the north edge (x about 120 µm). A BUFx16f leaf driver of
the clock tree and a BUFx12f SRAM clock trim, added by the routed trim stage
of run 027, sit in that corner, where the 14.5 µm wide rows end at the core
edge and the macro halo. Their switching current reaches the mesh over the
rails of a short row segment, which gave 9.5 mV against 4.4 mV at the same
spot in run 024. Of the 92 squares of 30 µm, 12 rose by more than 1 mV and
6 fell (Run 032).

11 Scan
=======

Scan has 16 chains. Chains 0 to 14 hold the ``clk`` flops and are balanced to
within 10% of each other. Chain 15 holds the ``mgmt_clk`` flops, between 100
and 650 of them, and no chain crosses a clock domain. Flops are swapped for scan
flops after the floorplan and stitched by location after global placement. No
chain ends on the first stage of a synchronizer.

ASAP7 scan flops have only a QN output, so each scan cell inverts the shifted
data. Shift runs at 100 MHz with ``scan_en`` high, which holds all SRAM
enables low and opens all clock gates. The RTL ties ``scan_out`` to 0 and
leaves ``scan_in`` unread, because the chains are stitched in the layout.

12 Timing budget
================

The main paths at SS are listed below. The time available is what remains of
the 900 ps period after the 27 ps of setup uncertainty and, at the ports, the
external delay. The planned content also carries the 5% derate, and SRAM delays
carry 10%. Figures that rest on the typical-only SRAM view are estimates.

+--------------------------------+------------+--------------------------------------------------------------+
| Path                           | Available  | Planned content                                              |
+================================+============+==============================================================+
| West input to E1               | 288 ps     | pin wire, input buffer and setup, E1 within about 20 µm of   |
|                                |            | its pin                                                      |
+--------------------------------+------------+--------------------------------------------------------------+
| E8 to west output              | 288 ps     | clock-to-output and output buffer, E8 placed the same way    |
+--------------------------------+------------+--------------------------------------------------------------+
| East post input to its skid    | 468 ps     | pins registered at once                                      |
+--------------------------------+------------+--------------------------------------------------------------+
| CQE register to east output    | 378 ps     | CQE register at the east end of the merger channel           |
|                                |            | (cqe_ready in has the same)                                  |
+--------------------------------+------------+--------------------------------------------------------------+
| Register port                  | 2,173 ps   | on mgmt_clk                                                  |
+--------------------------------+------------+--------------------------------------------------------------+
| E2 to E3                       | 873 ps     | about 220 µm of street and a 4:1 select in the bank          |
+--------------------------------+------------+--------------------------------------------------------------+
| E3 to SRAM input               | 723 ps     | 100 ps given to the early SRAM clock and 50 ps to the macro  |
|                                |            | setup                                                        |
+--------------------------------+------------+--------------------------------------------------------------+
| SRAM to E5                     | 973 ps     | 240 ps access (estimate), then selects, about 450 ps in all  |
+--------------------------------+------------+--------------------------------------------------------------+
| E5 or E6 to E6                 | 873 ps     | offset loop: select, shift, 14-bit add, compare, select,     |
|                                |            | about 550 ps                                                 |
+--------------------------------+------------+--------------------------------------------------------------+
| Lines and pending array to the | 873 ps     | 240 ps access (estimate), which gains 100 ps from the early  |
| CQE register                   |            | SRAM clock, and a 2:1 select                                 |
+--------------------------------+------------+--------------------------------------------------------------+

Timing repair may use LVT and SLVT cells, and SLVT stays at or below 28% of
the cells.

13 Headroom option (ECO)
========================

The ECO configuration ``fanworm_eco`` gives the headroom bit (context bit 59)
its function. With the bit set, each placed packet of the queue takes one
extra stride ahead of its data, which the host uses for its own header. The
base configuration ``fanworm`` keeps the bit without effect, as Section 2.2
states. The ECO adds no port, format field or pipeline stage.

13.1 Placement with headroom
----------------------------

A packet that needs n strides (Section 2.2) takes n + 1 strides in a queue with
headroom, and the first of them is the headroom stride. The placement's stride
offset and the packet mini-CQE's offset point at the headroom stride, and the
data starts one stride later. The offset and the stride count then cover the
whole span that the packet takes, so that offset plus strides is the next free
stride, as it is without headroom. The strides-used field counts the headroom
stride.

The bank applies the first case of the following table that matches. Cases 1,
3 and 5 are those of Section 2.2.

+------+--------------------+------------------------+--------------------------+----------------------------+
| Case | Condition          | Placement (WQE,        | Mini-CQEs                | New w and o                |
|      |                    | offset, strides, bit   |                          |                            |
|      |                    | 39, bit 40)            |                          |                            |
+======+====================+========================+==========================+============================+
| 1    | en = 0             | w, o, 0, 1, 0          | none                     | unchanged                  |
+------+--------------------+------------------------+--------------------------+----------------------------+
| 2    | n + 1 > size       | w, o, 0, 1, 0          | none                     | unchanged                  |
+------+--------------------+------------------------+--------------------------+----------------------------+
| 3    | w = p              | w, o, 0, 1, 0          | none                     | unchanged                  |
+------+--------------------+------------------------+--------------------------+----------------------------+
| 4    | o + n + 1 <= size  | w, o, n + 1, 0, 0      | packet at (w, o)         | w and o + n + 1, or w + 1  |
|      |                    |                        |                          | and 0 when o + n + 1 =     |
|      |                    |                        |                          | size                       |
+------+--------------------+------------------------+--------------------------+----------------------------+
| 5    | w + 1 = p          | w + 1, 0, 0, 1, 1      | filler at (w, o)         | w + 1 and 0                |
+------+--------------------+------------------------+--------------------------+----------------------------+
| 6    | otherwise          | w + 1, 0, n + 1, 0, 1  | filler at (w, o), then   | w + 1 and n + 1, or w + 2  |
|      |                    |                        | packet at (w + 1, 0)     | and 0 when n + 1 = size    |
+------+--------------------+------------------------+--------------------------+----------------------------+

A packet with n + 1 > size drops without a filler, as in case 2 of Section
2.2, because it cannot fit even an empty buffer and retiring the current one
would only waste it. A packet that needs exactly size strides therefore drops
in a queue with headroom, and a queue with headroom and one-stride buffers
(b = 0) drops every packet. In case 6 the packet starts the new buffer with
its headroom stride at offset 0, and the new offset is n + 1. The filler keeps
its meaning and covers the unused strides from o to the end of the buffer.

13.2 Register writes
--------------------

The headroom bit is read with the rest of the context, as the stride and
buffer codes are, and no placement carries it over from an earlier descriptor.
A context write that sets or clears the bit therefore acts at one point of the
queue's stream, after every descriptor granted before it and before every
descriptor granted after it. Descriptors whose placements left before
``reg_req`` rose keep the old setting, and descriptors accepted after
``reg_ack`` rose take the new one (Fanworm-SRQ Interface, Section 6). The
write replaces the WQE index and offset too, as any context write does, and
packets placed before it keep the strides that they were given.

13.3 Implementation
-------------------

The bank adds the headroom stride in E4, ahead of the E5 register. The stride
count is raised by one, the fit limit (size − n) is lowered by one,
and a packet with n = size joins the drops that depend on the context only.
The offset loop from E6 to its own input is unchanged and takes one cycle,
and the placement latency stays at 8 cycles. The increment and decrement lie
on the SRAM to E5 path, which has about 500 ps to spare at SS (Section 12).

The throughput workload of Section 6 was also run with headroom on every
queue. A 1,500-byte packet then takes 25 strides, and a 512-stride buffer
holds 20 packets before its filler. The figures measured with the testbench on
the patched RTL are listed below, with those of the same workload without
headroom.

+--------------------------------------+----------------------------+-------------------+--------------------+
| Condition                            | Run                        | Rate              | Longest latency    |
+======================================+============================+===================+====================+
| Throughput workload without headroom | test=workload              | 3.253             | 8 cycles           |
+--------------------------------------+----------------------------+-------------------+--------------------+
| Throughput workload, headroom on     | test=workload,headroom=1   | 3.349             | 8 cycles           |
| every queue                          |                            |                   |                    |
+--------------------------------------+----------------------------+-------------------+--------------------+

The rate is reported as ``headroom_desc_per_cycle`` and stays below the goal
of 4.0 for the reason given in Section 6.

13.4 Layout
-----------

The ECO layout is made from the base's routed and filled final database, so
that the floorplan, clock tree, scan chains and wiring of the base are kept.
The registers whose next-state function the patch changes are found by
comparing the base and ECO synthesis netlists register by register. They are
the D inputs of ``e5_limit``, ``e5_strides`` and ``e5_pre_drop`` in the four
banks, 84 in all. The fan-in cones of these D inputs are copied from the ECO
netlist into the database, on the nets of the registers and macro pins of the
same names, and the D pins are moved to them. SI, SE and the scan chains are
left as they are. Gates that then drive nothing are removed. The new cells are
placed in the free sites near their pins while every other cell is locked, the
touched paths are repaired for setup and hold, and only the changed nets are
routed again.

The ECO is built and checked by the make targets below. The building targets
run the ones before them that are out of date, and ``eco-layout`` runs the
base's ``final`` first, so the ECO follows whatever base database the
checkout builds. The checks read the ECO database as it stands.

+-----------------------------+-----------------------------------------------------------+
| Target                      | Result                                                    |
+=============================+===========================================================+
| ``eco-synth``               | ``build/fanworm_eco/synth/fanworm.v``, the patched RTL    |
|                             | synthesized with the base's script and settings           |
+-----------------------------+-----------------------------------------------------------+
| ``eco-cones``               | changed registers and cone cells (``eco_cones.txt``) and  |
|                             | the layout edit file (``eco_edits.tcl``)                  |
+-----------------------------+-----------------------------------------------------------+
| ``eco-layout``              | the patched, repaired and routed ECO database, with the   |
|                             | counts and the removed cells in ``eco_headroom.rpt``      |
+-----------------------------+-----------------------------------------------------------+
| ``eco-final``               | ``build/fanworm_eco/final.def`` and ``final.gds``         |
+-----------------------------+-----------------------------------------------------------+
| ``eco-flow-checks``         | the base's flow checks on the ECO database                |
+-----------------------------+-----------------------------------------------------------+
| ``eco-equivalence``         | proof of the ECO layout's netlist against the patched RTL |
+-----------------------------+-----------------------------------------------------------+
| ``eco-placement``           | macros and pins of the ECO layout against the base's      |
+-----------------------------+-----------------------------------------------------------+
| ``eco-scan-flush``          | shift through the 16 chains of the ECO layout's netlist,  |
|                             | by the base's scan record                                 |
+-----------------------------+-----------------------------------------------------------+
| ``eco-sim-four-state``      | the patched RTL from unknown state                        |
+-----------------------------+-----------------------------------------------------------+
| ``eco-check-vt``            | SLVT share of the ECO layout's standard cells             |
+-----------------------------+-----------------------------------------------------------+
| ``eco-own-checks``          | the six checks above and their cases that must fail,      |
|                             | counted                                                   |
+-----------------------------+-----------------------------------------------------------+

Sign-off reads ``signoff/fanworm_eco.toml``. Its ``[frozen]`` table starts
from the base's final DEF and keeps the ports, pins, pin order, outline,
placement and clock tree. The gates removed by the ECO are listed there by
name, and the list must be written again from ``eco_headroom.rpt`` when the
base database is rebuilt. Cells added, removed and resized together must stay
under 3% of the base's cells without fill, decap and taps, and ``make
eco-frozen-list`` writes that cap from the base count in ``eco_headroom.rpt``
together with the list. The ECO is held to the base's goals, and its
placement latency on the headroom workload to at most 8 cycles.
