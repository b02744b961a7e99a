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
| R1   | A single-port context macro cannot | Eight-entry context cache per      | test=cache               | pass   |
|      | take a read and a write-back at    | bank, write-backs in cycles        |                          |        |
|      | one edge, and offsets are lost.    | without a read.                    |                          |        |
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
| R5   | With more than eight open CQs the  | 24 lines, and the rates beyond     | sixteen CQs in step      | open   |
|      | lines thrash, near one descriptor  | them stated.                       | 3.253, 256 CQs 0.609     |        |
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
| S4   | No rate was given beyond sixteen   | Rates measured and stated.         | 20 CQs 3.254, 256 CQs    | open   |
|      | open CQs.                          |                                    | 0.609                    |        |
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

Two faults of the RTL itself were found after the RTL freeze by runs of the
testbench and by probes with directed traffic. They are listed below.

+------+------------------------------------+------------------------------------+--------------------------+--------+
| No.  | Fault                              | Fix                                | Evidence                 | Status |
+======+====================================+====================================+==========================+========+
| V1   | A bank left the entry copied for   | The entry counts as free, and a    | test=merger with traffic | pass   |
|      | write-back out of its clean count  | dropped write is taken back the    | seeds 1 to 40 (runs/025) |        |
|      | when the next lookup read its      | cycle after (commit 1a1e4a9).      |                          |        |
|      | macro, raised an idle request and  |                                    |                          |        |
|      | delayed a placement to 9 and 10    |                                    |                          |        |
|      | cycles.                            |                                    |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+
| V2   | Under post-table pressure (several | Banks take every post and the post | test=posts, which ends   | closed |
|      | posts to one bank in a row, some   | pins close ahead by a per-bank     | with the post_pressure   |        |
|      | to uncached queues, while a port   | backlog (Run 041, in the RTL from  | rounds, fails on the     |        |
|      | sends to a cached queue of that    | commit 62e9404).                   | frozen RTL (85 errors)   |        |
|      | bank) the bank refuses a post, and |                                    | and passes on the fixed  |        |
|      | the next post to that bank waits   |                                    | RTL, in the sign-off     |        |
|      | in the post skid longer than the   |                                    | bench and at gate level  |        |
|      | visibility bound of t + 8.         |                                    | (Run 047).               |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+

4 Findings on the signed-off layout
===================================

The layout of run 030 and its sign-off were read again after the sign-off
run, and the findings below were raised. Each is listed with its fix and
the run that shows the result.

+------+------------------------------------+------------------------------------+--------------------------+--------+
| No.  | Finding                            | Fix                                | Evidence                 | Status |
+======+====================================+====================================+==========================+========+
| L1   | scan_en was timed in no mode: case | The flow repairs its hold with a   | Run 040: 2 SE pins miss  | open   |
|      | analysis held it at 0 in func and  | minimum delay of 0 (run 042).      | hold (-22.7 ps at FF)    |        |
|      | at 1 in shift.                     | Left free in the shift SDC, it     | with scan_en free. Run   |        |
|      |                                    | made the sign-off audit run over   | 042 repairs them in the  |        |
|      |                                    | an hour, so the SDC holds it again.| flow; sign-off does not  |        |
|      |                                    |                                    | time it.                 |        |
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
| L4   | 4 of 30 drawn and 5 of 20 control  | Reset values of the register port, | Runs 034 and 048. Run    | open   |
|      | mutants survived, with no spare.   | its low address map, post rounds   | 051 gives the check's    |        |
|      |                                    | on every bank pair, the CQ rates,  | own figures on the final |        |
|      |                                    | single posts to uncached queues    | RTL.                     |        |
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
| L5   | The cell count was reported as     | The specification gives 108,635    | Specification, Section 1 | closed |
|      | over a planned 82,000 that was an  | cells from the final synthesis and |                          |        |
|      | estimate.                          | the cause of the growth.           |                          |        |
+------+------------------------------------+------------------------------------+--------------------------+--------+

A revised close path for the merger (lines that hold only open batches and
a pool of pending rows) was modelled in Run 033 and drafted in Completion
Merger, Draft Revision. The candidate that reaches 4.0 descriptors per
cycle is estimated at about 128,400 cells for the block, over the 110,000
that one sign-off run fits, so it was not taken to the RTL, and the review
of that draft that must precede its RTL has not been held.
