=========================
Fanworm-SRQ Design Review
=========================

1 Review
========

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported only faults that they could
show, each with its failing case. Findings R1 to R11 (serious) and M1 to M5
(minor) come from the review of the first plan, and findings S1 to S6 from the
review of the revised plan. The plan was fixed after each review, and
Fanworm-SRQ Specification describes the design as built.

The review found the following sound: the field widths, the 8-cycle pipeline,
the order of each port, the egress AND-OR, the port budgets, the street hops,
the SRAM read and offset-loop timing, the pin pitches, the fit of the macros
in the outline, the macro total of 163 mW, the SLVT plan and scan shift at
100 MHz.

2 Findings
==========

Each finding is listed below with its fix, the testbench run or layout check
that covers it, and its status on the frozen RTL. Runs named test=NAME are
testbench runs. A finding stays open while its result misses the requirement
or while its check has not yet run on the routed layout. Sixteen findings
pass and six are open.

+------+------------------------------------+------------------------------------+--------------------------+--------+
| ID   | Failing case                       | Fix                                | Result                   | Status |
+======+====================================+====================================+==========================+========+
| R1   | A single-port context macro cannot | Ten-entry context cache per bank,  | test=cache               | pass   |
|      | take a read and a write-back at    | write-backs in cycles without a    |                          |        |
|      | one edge, and offsets are lost.    | read.                              |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| R2   | A post patched at E5 is lost when  | The post updates the cached        | test=single_queue        | pass   |
|      | its queue streams at distance 1.   | context after the loop select.     |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| R3   | Fillers raise completions above    | An entry carries a packet and its  | test=workload, 3.253     | open   |
|      | four mini-CQEs per cycle.          | filler, and the collector and      | against 4.0              |        |
|      |                                    | lines take eight per cycle.        |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| R4   | Four batches opening in one cycle  | Deadlines held in the line,        | test=merger, four timer  | pass   |
|      | lose deadlines in the batch-state  | written to the macro only at the   | closes                   |        |
|      | macro.                             | first spill.                       |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| R5   | With more than eight open CQs the  | 24 lines, and the rates beyond     | Specification 6, rate    | open   |
|      | lines thrash, near one descriptor  | them stated.                       | table                    |        |
|      | per cycle.                         |                                    |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| R6   | A late acknowledge from before a   | Synchronized busy level, and the   | test=reset_mgmt          | pass   |
|      | management reset completes a later | core drops results of withdrawn    |                          |        |
|      | access.                            | requests.                          |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| R7   | A synchronous reset misses         | Every gate opens while its leaf    | test=reset_core          | pass   |
|      | registers behind closed clock      | reset is asserted.                 |                          |        |
|      | gates.                             |                                    |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| R8   | A ready reset with its skid        | Ready reset one tree stage ahead,  | test=reset_core          | pass   |
|      | accepts one transfer and loses it. | low until the clear ends.          |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| R9   | A full completion FIFO stalls the  | A completion entry is reserved     | test=merger stalls,      | pass   |
|      | banks, and latency exceeds 8.      | before each acceptance.            | latency 8, counts equal  |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| R10  | M5 alone drops 27 mV along a macro | M6 straps across each macro row    | signoff ir, run 024:     | pass   |
|      | column, above the 21 mV limit.     | at 5.4 µm, M4 to M7 over each      | 0.81% (3.84% in run 023  |        |
|      |                                    | macro, M8 and M9 at 6.48 µm.       | with M6 at 10.8 µm)      |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| R11  | An 18 µm channel leaves rows under | Channel of 18.5 µm, bank block of  | signoff --early taps on  | pass   |
|      | 14 µm without taps.                | 51.94 µm.                          | the placed design        |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| M1   | Chain 15 cannot come within 10% of | The balance rule covers chains 0   | floorplan check, chains  | pass   |
|      | the core chains.                   | to 14.                             | 0 to 14 within 10%       |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| M2   | An unsigned compare closes a batch | Signed difference compare, periods | test=merger, counter     | pass   |
|      | opened near the counter wrap at    | of 2^31 or more refused.           | near 2^32                |        |
|      | once.                              |                                    |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| M3   | Buffer codes 12 to 15 overflow the | Refused with reg_error.            | test=regs                | pass   |
|      | 11-bit offset.                     |                                    |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| M4   | The register blocks find no room   | Placed in the street under the     | floorplan check          | pass   |
|      | at the north centre.               | clock pin.                         |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| M5   | The SRAM clock lead shrinks to     | SRAM clock branch balanced to      | run 030: leads 87.4 to   | pass   |
|      | about 54 ps at FF, against 58 ps   | within 15 ps, early SRAM clocks    | 112.4 ps at SS, hold at  |        |
|      | of hold.                           | trimmed after routing.             | the SRAM inputs at FF    |        |
|      |                                    |                                    | +32.6 ps                 |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| S1   | A full buffer with nothing posted  | A filler retires it, and the       | test=fillers             | pass   |
|      | is never reported.                 | packet is dropped with bit 40 set. |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| S2   | With sixteen queues of one macro   | Dirty entries stay cached, and the | test=cache, 16 queues of | pass   |
|      | in turn, a dirty entry finds no    | bank requests idle cycles.         | one macro                |        |
|      | write slot.                        |                                    |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| S3   | A post that arrives during its     | The post updates the cache entry   | test=cache, post during  | pass   |
|      | context fetch is lost.             | allocated at the miss.             | fetch                    |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| S4   | No rate was given beyond sixteen   | Rates measured and stated.         | Specification 6, rate    | open   |
|      | open CQs.                          |                                    | table                    |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| S5   | In-step ports close several        | Closed lines are the buffer,       | test=workload 3.253, too | open   |
|      | batches per cycle and stall the    | drained one per cycle.             | few lines                |        |
|      | lines.                             |                                    |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| S6   | A spilled batch taken back into a  | Deadline stored at the first spill | test=merger, reopened    | pass   |
|      | line gets a new deadline.          | only, swept until the close.       | spilled batch            |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+

3 Faults found in verification
==============================

Seven faults of the RTL itself were found after the RTL freeze by runs of the
testbench and by probes with directed traffic. They are listed below.

+------+------------------------------------+------------------------------------+------------------------------+--------+
| No.  | Fault                              | Fix                                | Evidence                     | Status |
+======+====================================+====================================+==============================+========+
| V1   | A bank left the entry copied for   | The entry counts as free, and a    | test=merger with traffic     | pass   |
|      | write-back out of its clean count  | dropped write is taken back the    | seeds 1 to 40 (runs/025)     |        |
|      | when the next lookup read its      | cycle after (commit 1a1e4a9).      |                              |        |
|      | macro, raised an idle request and  |                                    |                              |        |
|      | delayed a placement to 9 and 10    |                                    |                              |        |
|      | cycles.                            |                                    |                              |        |
+------+------------------------------------+------------------------------------+------------------------------+--------+
| V2   | Under post-table pressure (several | Banks take every post and the post | test=posts, which ends       | closed |
|      | posts to one bank in a row, some   | pins close ahead by a per-bank     | with the post_pressure       |        |
|      | to uncached queues, while a port   | backlog (Run 041, in the RTL from  | rounds, fails on the         |        |
|      | sends to a cached queue of that    | commit 62e9404).                   | frozen RTL (85 errors)       |        |
|      | bank) the bank refuses a post, and |                                    | and passes on the fixed      |        |
|      | the next post to that bank waits   |                                    | RTL, in the sign-off         |        |
|      | in the post skid longer than the   |                                    | bench and at gate level      |        |
|      | visibility bound of t + 8.         |                                    | (Run 047).                   |        |
+------+------------------------------------+------------------------------------+------------------------------+--------+
| V3   | Posts made a bank ask for idle     | Posts take no cache entry. The     | test=posts_half,             | closed |
|      | cycles: a post to an uncached      | post table writes each waiting     | posts_spread and             |        |
|      | queue took a free cache entry, or  | post into its macro by a read, a   | posts_hot fail on the        |        |
|      | waited in the post table for a     | hold and a write in cycles in      | RTL of commit a24cd42 at     |        |
|      | merge. With posts at one in two    | which no lookup or write-back uses | four and eight banks and     |        |
|      | cycles beside a port on four       | that macro, and write-backs leave  | pass on the fixed RTL,       |        |
|      | cached queues of its bank, or a    | that macro alone while six or more | as does posts_full           |        |
|      | post in every cycle beside misses  | entries are free (Specification,   | (runs/068).                  |        |
|      | spread over its macros, placements | Section 3.2).                      |                              |        |
|      | left in cycles t + 9 to t + 17.    |                                    |                              |        |
+------+------------------------------------+------------------------------------+------------------------------+--------+
| V4   | With the post store, a post that   | The pick candidates are the dirty  | test=posts_in_turn fails     | closed |
|      | evicted a clean idle entry still   | entries and the E5 result alone    | on the RTL of commit         |        |
|      | made it a write-back pick          | (commit 53e1cc9).                  | 4c30253 at four and          |        |
|      | candidate, so the next pick could  |                                    | eight banks and passes       |        |
|      | name an entry no longer cached and |                                    | on the fixed RTL             |        |
|      | no copy went. One port taking four |                                    | (runs/068).                  |        |
|      | macros of its bank in turn, with a |                                    |                              |        |
|      | post in every cycle, never made up |                                    |                              |        |
|      | the lost copies, and placements    |                                    |                              |        |
|      | left in cycle t + 11.              |                                    |                              |        |
+------+------------------------------------+------------------------------------+------------------------------+--------+
| V5   | The post store used only cycles    | A bank counts the cycles since its | posts_beside_contention      | closed |
|      | that no lookup or write-back used, | table was last empty or a post     | and                          |        |
|      | always on the lowest waiting slot, | left it with fewer than two        | posts_under_contention       |        |
|      | and a bank never asked for idle    | behind, and at 32 asks for idle    | fail on the RTL of           |        |
|      | cycles for it. Two posts for a     | cycles and keeps write-backs off   | commit a53515f at four       |        |
|      | macro under contention waited      | the store's macro. The store       | and eight banks and pass     |        |
|      | thousands of cycles, the post pins | passes over a post whose macro a   | on the fixed RTL, with       |        |
|      | stayed low for every bank, and a   | lookup reads (commit e6e4c5b,      | post_ready low for at        |        |
|      | port alone on another bank ran out | Specification, Section 3.2).       | most 37 and 43 cycles        |        |
|      | of buffers and dropped packets.    |                                    | (run 069).                   |        |
+------+------------------------------------+------------------------------------+------------------------------+--------+
| V6   | With the pins closed by two posts  | A bank counts the cycles in a row  | posts_many_beside_contention | closed |
|      | for a busy macro, a bank still     | in which others use the macros of  | fails on the RTL of          |        |
|      | waited the 32-cycle count, wrote   | all waiting posts, and at eight    | commit 3d8e897 (344          |        |
|      | three posts and counted again.     | asks for idle cycles until its     | drops, last post taken       |        |
|      | Posts for that macro passed at     | table has been empty for four      | 813 cycles after the         |        |
|      | about three in 37 cycles, and a    | cycles, for at most 64 (commit     | offer) and passes on         |        |
|      | lone port's reposts waited behind  | 1efdf67, Specification, Section    | commit 1efdf67 at four       |        |
|      | them until its buffers ran out.    | 3.2).                              | and eight banks (no          |        |
|      |                                    |                                    | drop, 278 cycles).           |        |
+------+------------------------------------+------------------------------------+------------------------------+--------+
| V7   | The stall count of V6 restarted in | A lag count adds each cycle in     | posts_gapped_contention      | closed |
|      | every cycle that did not stall the | which two or more posts wait,      | fails on the RTL of          |        |
|      | store. A macro that its lookups    | takes four off for each post that  | commit 3759011 and passes    |        |
|      | left free three cycles in nine     | leaves the table and restarts only | on commit 7a05333 at four    |        |
|      | kept it under eight while each     | once the table has been empty for  | and eight banks.             |        |
|      | free gap let one post through, and | four cycles. At 12 the bank asks   |                              |        |
|      | a lone port's reposts waited       | for idle cycles (commit 22d7b4b,   |                              |        |
|      | behind them until its buffers ran  | Specification, Section 3.2).       |                              |        |
|      | out.                               |                                    |                              |        |
+------+------------------------------------+------------------------------------+------------------------------+--------+

4 Findings on the signed-off layout
===================================

The layout of run 030 and its sign-off were read again after the sign-off
run, and the findings below were raised. Each is listed with its fix and
the run that shows the result.

+------+------------------------------------+------------------------------------+--------------------------+--------+
| No.  | Finding                            | Fix                                | Evidence                 | Status |
+======+====================================+====================================+==========================+========+
| L1   | scan_en was timed in no mode: case | The shift SDC leaves scan_en free  | Run 053: shift setup     | closed |
|      | analysis held it at 0 in func and  | and times it on clk. The flow      | +144.7 ps at SS, hold    |        |
|      | at 1 in shift.                     | repairs its hold (run 042). Its    | +9.7 ps at FF, every     |        |
|      |                                    | crossing to the 125 SE pins of     | audit passes. Run 059:   |        |
|      |                                    | chain 15 (mgmt_clk) is bounded at  | hold at chain 15 timed,  |        |
|      |                                    | 9,000 ps (runs 047 and 051), and   | +206.9 ps at FF and      |        |
|      |                                    | its hold there is timed on         | +430.1 ps at SS on the   |        |
|      |                                    | mgmt_clk (run 059).                | release 1.0 layout.      |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| L2   | scan_out[5] reached 392 ps of slew | A BUFx4f at each scan_out pin, and | Run 040 electrical: no   | pass   |
|      | at SS, driven over about 270 um,   | the shift SDC holds the scan       | scan output over 320 ps  |        |
|      | and no limit judged it.            | outputs to 320 ps.                 |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| L3   | The IR drop rose from 0.81% (run   | Traced to a clock leaf driver and  | Run 032. Layout 046      | cause  |
|      | 024) to 1.36% (run 030) with no    | an SRAM clock trim in a 14.5 um    | drops 0.81% (Run 047)    | found, |
|      | cause.                             | pocket at the north edge. Within   |                          | not    |
|      |                                    | the 3% limit, so left as it is.    |                          | fixed  |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| L4   | 4 of 30 drawn and 5 of 20 control  | Reset values of the register port, | Runs 034 and 048. Run    | at bar |
|      | mutants survived, with no spare.   | its low address map, post rounds   | 053: 28 of 30 and 14 of  |        |
|      |                                    | on every bank pair, the CQ rates,  | 20 on the final RTL.     |        |
|      |                                    | single posts to uncached queues    |                          |        |
|      |                                    | (test=posts) and a reopened-line   |                          |        |
|      |                                    | phase (test=spills). Mutants 21,   |                          |        |
|      |                                    | 22, 90, 93, 94, 99, 105 and 109    |                          |        |
|      |                                    | change nothing at the ports or     |                          |        |
|      |                                    | only rates inside the              |                          |        |
|      |                                    | specification's bounds (Run 048),  |                          |        |
|      |                                    | and stay survivors. The control    |                          |        |
|      |                                    | share is expected at its bar of    |                          |        |
|      |                                    | 70%, with no spare.                |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| L5   | The cell count was reported as     | The specification gives 109,239    | Specification, Section 1 | closed |
|      | over a planned 82,000 that was an  | cells from the final synthesis and |                          |        |
|      | estimate.                          | the cause of the growth.           |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+


5 Review of the merger draft revision
=====================================

A revised close path for the merger (lines that hold only open batches, a
pool of pending rows and short flush ports) was modelled in Run 033 and
drafted in Completion Merger, Draft Revision. Its candidate that reaches
4.0 descriptors per cycle is estimated at about 128,400 cells for the
block, over the 110,000 that one sign-off run fits, so it was not taken to
the RTL. The draft was reviewed against the requirements alone, with six
cases worked through its rules: a burst of closes, a CQ that closes twice
while its first batch waits, the row pool running empty, a reset in
mid-burst, the access budget of the pending macros and the moderation
timer. The close-path model was run on candidates A, B and the present
merger, with the draft's rules added in scratch copies outside the
repository where the model differs. M4, M6, M7 and M10 rest on reading and
arithmetic, because the model has no far timer path and decides every use
in one cycle. No RTL or testbench of the draft exists, so no test at the
ports was run.

The findings are listed below. They stand against the draft and must be
answered before its RTL is written.

+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| No.  | Finding                             | Fix                                 | Test                                | Severity |
+======+=====================================+=====================================+=====================================+==========+
| M1   | One bit per CQ marks an older batch | A line batch is eligible only as    | Model: workload and its stalled     | fault    |
|      | in the array, and a line's flag is  | the oldest queue entry of its CQ,   | stream with the fixed rule pass the |          |
|      | set only at its close, so a CQE can | found by compares at each drain.    | order check. Bench: each CQ's       |          |
|      | pass an older one of its CQ. The    |                                     | mini-CQEs in order at the CQE port  |          |
|      | model with this rule failed its     |                                     | with random cqe_ready.              |          |
|      | order check on 5 of 8 streams.      |                                     |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| M2   | Drains take line batches first with | The queue head in a row drains once | Model: 256 CQs, one-stride buffers, | fault    |
|      | no age limit, so a batch in a row   | it has been head for a set number   | cqe_ready high. Close to drain      |          |
|      | waited 257 cycles (708 with         | of cycles, and the timer bound      | within the limit, rate 4.0.         |          |
|      | stalls) against the 48 cycles that  | takes its queue term from that.     |                                     |          |
|      | the timer bound counts on.          |                                     |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| M3   | With every line holding a quiet     | A lane that has waited a few cycles | Model: the stream above at periods  | fault    |
|      | open batch, a filler and packet of  | moves one open line batch into its  | 300 and 5,000. The waiting CQ is    |          |
|      | a CQ in its own row need a line,    | own free row through the flush      | granted within tens of cycles.      |          |
|      | and the in-order stage stalls every |                                     |                                     |          |
|      | lane for up to the moderation       |                                     |                                     |          |
|      | period (cycles 59 to 5,060 at       |                                     |                                     |          |
|      | 5,000).                             |                                     |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| M4   | The decision cycle and macro cycle  | A table of each use with its        | Bench assertions: one access per    | ambiguity|
|      | of each pending-macro use are not   | decision and macro cycles and the   | pending macro a cycle, and each     |          |
|      | given, so a flush could meet a      | uses it sees as taken. A batch      | closed batch leaves once, on the    |          |
|      | write-through on one macro, or a    | picked for the drain is no flush    | workload and on 256 CQs.            |          |
|      | drained batch also be flushed.      | candidate.                          |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| M5   | The drain of a line batch that      | That drain returns the CQ's own row | Model or bench: after 256-CQ        | ambiguity|
|      | reads base slots from its CQ's own  | to the free map in the same cycle.  | traffic ends, all 256 rows are free |          |
|      | row does not say that the row is    |                                     | and every CQ can write through.     |          |
|      | freed.                              |                                     |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| M6   | Each batch open writes its far      | Write the full deadline only for a  | Model with a far path: workload at  | fault    |
|      | deadline while the sweep takes the  | batch that lives past 28 epochs.    | a period of 4,000 keeps 4.0.        |          |
|      | batch-state macro every other       |                                     |                                     |          |
|      | cycle, so at 0.66 opens a cycle the |                                     |                                     |          |
|      | rate falls to about 3.0 for long    |                                     |                                     |          |
|      | periods (estimate).                 |                                     |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| M7   | The sweep can read a deadline still | Mark the CQ far when the write      | Bench at a period of 2,000: a far   | fault    |
|      | in the write queue, or an uncleared | leaves the queue, or skip a CQ with | CQ reopens as the sweep reaches it, |          |
|      | one after reset, and close a batch  | a queued write.                     | and just after reset. No timer CQE  |          |
|      | on its timer before its deadline.   |                                     | before its deadline.                |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| M8   | What clears a CQ's timer state at a | Every close clears the valid bit,   | Bench: a CQ falls due while its     | ambiguity|
|      | close on a full batch or a retire   | due flag and far mark, and an open  | lane waits in the stage and closes  |          |
|      | is not given, so the next batch     | writes its code after that clear.   | on a retire. Its next batch closes  |          |
|      | could close on its timer at once.   |                                     | on time.                            |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| M9   | The timer bound's sum leaves out    | Keep the pointer on a due CQ held   | Model: 256 CQs due in one epoch     | ambiguity|
|      | the pick register, a due CQ passed  | by the stage, add the pick          | beside one-slot traffic, judged     |          |
|      | over while its lane waits (a second | register, take the queue term from  | against deadline + 600 plus stall   |          |
|      | round gives 624 cycles), and the    | M2 and judge the model at deadline  | cycles.                             |          |
|      | waits of M2 and M3.                 | + 600.                              |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| M10  | The reset list leaves out the       | List every close-path register and  | Bench: reset in each cycle of a     | ambiguity|
|      | decision registers, a sweep read in | give cqe_valid during and after     | burst with cqe_ready low. No CQE    |          |
|      | flight, the stage and the           | reset and a minimum reset length.   | after reset holds an older          |          |
|      | collector, so a pre-reset batch     |                                     | mini-CQE.                           |          |
|      | could leave after reset.            |                                     |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| M11  | The rate at 20 lines without short  | Give 3.748.                         | Line and short-port sweep of the    | note     |
|      | ports is given as 3.904, which is   |                                     | workload.                           |          |
|      | the rate with them. The model gives |                                     |                                     |          |
|      | 3.748.                              |                                     |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| M12  | The own row is referred to the      | Refer to the section that defines   | None.                               | note     |
|      | wrong section, and the rule that a  | it and state the write-through rule |                                     |          |
|      | CQ with no line waits is stated     | once.                               |                                     |          |
|      | more widely than it holds.          |                                     |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| M13  | The size table counts 1,536 flops   | Correct the two rows (about 560     | Trial synthesis of the close path.  | note     |
|      | for the due codes (2,048 by the     | flops more).                        |                                     |          |
|      | draft's own rule) and 24 bits a     |                                     |                                     |          |
|      | queue entry (25 needed).            |                                     |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+

Where a case is handled, the draft's rules hold. Close order is kept and
one batch drains a cycle while the port is free, and with ``cqe_ready`` low
the ring, rows and full queue stop the closes without a loss. No batch is
written into a row that holds an older one. With the pool empty no loss,
reorder or deadlock was found while ``cqe_ready`` returns. A half-written
row cannot leak after reset, because fill counts and the free map are
cleared. The access budget of the pending macros is given with a priority
per use, and the model matches it with no overuse. A batch's 5-bit timer
code cannot alias, and its flag is set within 64 cycles after the
deadline and never before.


6 Review of the merger revision 1.1
===================================

The revised section (Completion merger, revision 1.1) was reviewed against
the requirements alone, by a reviewer who had no part in it and was given
only those two documents. Cases were worked through its rules in reduced
scratch models of the drain pipeline, the close queue and the timer
arithmetic, outside the repository. No RTL existed. The findings are listed
below with the fix written into the section. Each stays open until its test
has run on the RTL.

+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| No.  | Finding                             | Fix in the section                  | Test                                | Severity |
+======+=====================================+=====================================+=====================================+==========+
| N1   | From the pick to the pins takes 4   | Five output places, and a pick only | Unit bench: full queue with         | fault    |
|      | cycles, so a ring of three places   | while fewer than five CQEs are held | cqe_ready high gives one CQE a      |          |
|      | either loses CQEs when cqe_ready    | or on their way (5.2, 5.5). Bound   | cycle; cqe_ready dropped in each of |          |
|      | falls or drains 0.6 a cycle, and    | recounted with 4 cycles to the pins | the 4 cycles after a pick, no CQE   |          |
|      | the bound rises to 629 cycles.      | (5.7).                              | lost or doubled.                    |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| N2   | A batch closed in t is in t + 1     | Drain pick and flush decision side  | Model and bench: each closed batch  | fault    |
|      | both the rule-2 drain and the       | by side in M − 2; the flushes pass  | leaves its line once, all rows free |          |
|      | oldest flush candidate, and leaves  | over the head and the rule-2        | at the end of every run.            |          |
|      | its line twice.                     | candidate (5.5).                    |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| N3   | A line granted to CQ 5 in the cycle | The flag is cleared by a flush      | Model assertion: a move or          | fault    |
|      | in which a flush fills row 5 keeps  | decided in the grant's cycle too,   | write-through writes only a free    |          |
|      | its own-row flag, and a later move  | and a move or write-through writes  | row or its own open batch.          |          |
|      | overwrites the closed batch there.  | only a free row or its own (5.3).   |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| N4   | A pick of CQ 3 whose batch closes   | The pick is dropped when its CQ's   | Unit bench: the eighth and a        | fault    |
|      | full in the pick cycle closes the   | batch closes in the pick cycle or   | further mini-CQE of a due CQ in the |          |
|      | next, fresh batch by its timer.     | later (5.6).                        | pick cycle; no early timer CQE.     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| N5   | A far write made in the cycle of a  | A write marks far only a CQ still   | Model at a period of 4,000: close   | fault    |
|      | close and reopen marks the new      | in writing mode, and a close or     | and reopen in the queue and write   |          |
|      | batch far with the old deadline, a  | open drops the CQ's write (5.6).    | cycles; timer CQE within its bound. |          |
|      | timer CQE 1,759 cycles early.       |                                     |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| N6   | MOD_PERIOD written while a long     | The outcome is given: a timer close | Unit bench: period written during   | fault    |
|      | batch is open changes its far       | between open plus the smaller and   | an open long batch, both ways.      |          |
|      | deadline at the checkpoint.         | the larger period and the bound     |                                     |          |
|      |                                     | (5.6).                              |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| N7   | If the next entry of a CQ became    | A link set at the push makes the    | Single queue, one-stride buffers:   | ambiguity|
|      | first only at the read, one CQ      | next entry first in the cycle after | one CQE a cycle, in order.          |          |
|      | would drain one batch in 2 or 3     | the pick (5.2).                     |                                     |          |
|      | cycles.                             |                                     |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| N8   | Drains from the middle of a queue   | The queue is compacting, and a      | Model: 256 CQs due beside one-slot  | ambiguity|
|      | with pointers leave holes, and the  | picked entry leaves it at the pick  | traffic, a timer close granted in   |          |
|      | timer close then finds no room.     | (5.2).                              | every cycle.                        |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| N9   | Section 5.4 put the move after the  | The move stands ahead of the        | Model: quiet lines with cqe_ready   | contra-  |
|      | flushes, the schedule ahead of      | flushes in both (5.4, 5.5).         | low, the waiting lane granted       | diction  |
|      | them.                               |                                     | within about 10 cycles.             |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| N10  | The grant saw the moves and flushes | Moves and flushes are decided in    | Synthesis at SS of the merger.      | fault    |
|      | decided in its own cycle, about 30  | M − 2 with the drain, and the grant |                                     |          |
|      | gate levels.                        | sees registers only (5.5).          |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| N11  | The open epoch was not fixed from   | Far deadline ceil(((Ec − 28) × 64   | Model: all 64 open phases at 3,713, | ambiguity|
|      | the code, and one reading gives 190 | + P) / 64) from the checkpoint      | 4,000 and 2^31 − 1 cycles, due 0 to |          |
|      | cycles of delay.                    | epoch Ec (5.6).                     | 127 cycles after the deadline.      |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| N12  | The size table's columns do not sum | Table corrected to +27,300 cells,   | Synthesis of the revised merger.    | fault    |
|      | and two rows are below their own    | a block of about 136,500 (5.10).    |                                     |          |
|      | cost figures.                       |                                     |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| N13  | cqe_valid at reset, CQEs held in    | Given, with the tick counter in the | Unit bench: reset in each cycle of  | ambiguity|
|      | the output, NOW and the tick        | reset list (5.9).                   | a burst; four-state simulation.     |          |
|      | counter were left open.             |                                     |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| N14  | The conditions of the rate of 4.0   | Stated, with the model's rate with  | Top-level bench, test=workload.     | note     |
|      | and the rate with short ports were  | short ports (5.1).                  |                                     |          |
|      | not given.                          |                                     |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+
| N15  | A code can lead by 30 epochs, rule  | Wording corrected, queue entry at   | None.                               | note     |
|      | 1 reads age bits, and an entry      | 36 bits.                            |                                     |          |
|      | needs more than 27 bits.            |                                     |                                     |          |
+------+-------------------------------------+-------------------------------------+-------------------------------------+----------+

The review recomputed the near and hop codes for every period up to 3,712
cycles and every open phase (due 0 to 63 cycles late, never early, no
alias), the long mode with the checkpoint epoch (0 to 126 cycles late), the
timer bound's sum and its age argument (452 cycles in its reduced model of
256 due CQs with one drain a cycle), and found the order of one CQ's CQEs,
the handling of a sweep read in flight, the own-row write-throughs, the
back-pressure without deadlock and the reset list otherwise sound.

The RTL of the revision (run 062) passed the merger's unit testbench and the
locked top-level testbench at 4.0 descriptors per cycle, but the tests of
N1, N4 and N6 at the merger's ports were not written, and the revision was
not taken into the block because it does not fit the frozen outline. The
findings therefore stay open with the revision.
