===================================
Run 048: tests for mutant survivors
===================================

The sign-off mutant check on the RTL of commit 716962f met both bars and
left seven mutants alive. Each was applied by hand to a copy of the RTL,
and the twelve sign-off runs were simulated on it with 4 threads of the team
simulator. The runs that a mutant changed were repeated in the sign-off
simulator, built as the sign-off builds the bench. Where no run changed, the
mutated signal was traced with a monitor in a copy of the testbench, which
was not committed.

1 Verdicts
==========

The survivors are listed below by their number in the draw.

+--------+-----------------------------------+-------------------------------+--------------------+
| Mutant | Change                            | Effect at the ports           | Verdict            |
+========+===================================+===============================+====================+
| 21, 22 | timer flag not cleared when the   | none                          | not observable     |
|        | sweep dispatches a timer request  |                               |                    |
+--------+-----------------------------------+-------------------------------+--------------------+
| 25     | bank 1 counts its post table with | idle cycles with one post     | caught by          |
|        | slot 1 inverted when it decides   | waiting, placements of port 1 | test=posts         |
|        | to ask for idle cycles            | one or two cycles late        |                    |
+--------+-----------------------------------+-------------------------------+--------------------+
| 94     | eviction held back after every    | rate only, no run changed     | not observable     |
|        | close of the victim's CQ          |                               |                    |
+--------+-----------------------------------+-------------------------------+--------------------+
| 99     | timer request dropped when no     | timer closes up to one sweep  | not observable     |
|        | line is free                      | lap later, inside the bound   | within the bounds  |
+--------+-----------------------------------+-------------------------------+--------------------+
| 105    | line 0 taken as spilled           | rate of cq_256 only, inside   | not observable     |
|        |                                   | the specification's range     | within the bounds  |
+--------+-----------------------------------+-------------------------------+--------------------+
| 109    | eviction ignored in the fill      | none, the case never arises   | not observable     |
|        | count of a held stage lane 3      |                               |                    |
+--------+-----------------------------------+-------------------------------+--------------------+

1.1 Mutant 25
-------------

The mutated count reads a post arriving at an empty table, or one post
waiting in slot 0, as two posts, and it reads posts in slots 0 and 1 as one.
Bank 1 then asks for idle cycles while a single post waits, and the crossbar
grants it nothing, so a descriptor of port 1 waits in E1. A bank asks for
idle cycles when its four-entry post table is nearly full (Fanworm-SRQ
Specification, Section 3.2), which one post is not. No run held placements
to 8 cycles while a post waited alone in a table. A port that sends every
cycle leaves the table no cycle to merge in, so a lone post stays until a
second one arrives and the bank then asks for idle cycles by its own rule.

The copy applied by hand also failed test=merger in both simulators, with
two placements of port 1 one or two cycles late in the phase where
cqe_ready is drawn at random. The sign-off's own build passed that run, so the catch
there rests on the draws.

A new phase of test=posts sends one post at a time to a queue that is not
cached, in each bank, while each port sends to a cached queue of its own
bank. The ports pause every other cycle in three rounds and after every
third descriptor in the other three, so each table merges its post before
the next arrives. Every placement of the phase is held to 8 cycles. The
mutant fails it with 9 errors in both simulators, and the unmutated RTL
passes.

.. code-block:: text

   ERROR cycle 34734: port 1 latency 10 cycles
   ERROR cycle 34756: port 1 latency 9 cycles
   test posts: 39719 cycles, 543 CQEs, 9 errors
   BENCH FAIL

The sign-off simulator gave the same errors from cycle 31294 on. Two
variants with the count wrong in only one of its two uses, for a post
arriving at the table or for the table alone, fail the phase with 2 and 7
errors.

1.2 Mutant 109
--------------

The mutated lane 3 ignores an eviction of its CQ in the cycle before while
it is held, and keeps the old fill count. A line can be evicted only while
it is open and not held by the stage, because the victim is masked with the
stage's lines. A held lane whose CQ has an open line holds that line, so its
CQ is never the one evicted. The monitor counted 1,893 evictions and 18,773
held lane cycles in the 12 runs, and no eviction of a held lane's
CQ. The mutated value is never used, and every run gave the same cycles and
CQEs as the unmutated RTL.

1.3 Mutants 21 and 22
---------------------

Without the clear at dispatch the flag stays set until the request ends.
Every timer request ends in a spill close of its CQ, by the request itself
or by a lane, which cancels the request, and each spill close clears the
CQ's flag and fill count. A request that waits for a whole lap finds the
flag set again by the sweep in the unmutated RTL as well. A monitor kept the
flag as the mutants would and compared it with the real one at each of the
sweep's 2,515 visits to a spilled CQ in the 12 runs, and no visit saw a
different flag. Every run gave the same cycles and CQEs as the unmutated RTL.
The timer logic may change, and these two should be drawn again on the new
RTL.

1.4 Mutant 94
-------------

The inverted term takes the line of every lane granted in the cycle before
as spilled, so an eviction is held back for a cycle after any close of the
victim's CQ and not only after the close of a spilled line. The mutant can
only hold back an eviction and never allows one. Every run gave the same
cycles, CQEs and figures as the unmutated RTL, and no limit of the
specification is reached by a delayed eviction.

1.5 Mutant 105
--------------

Line 0 is marked spilled from the first mini-CQE written into it. Its closes
then use the one spill close of a cycle and clear the CQ's fill count, which
is already zero because the line started at slot 0, and a closed line 0
holds back evictions of its CQ. The CQE contents do not change, only the
rate. The cq_256 rate of test=merger depends on the state that the earlier
phases leave, and the specification gives it as 0.609 to 0.617.

+-----------------------+-----------------+---------------+
| Simulator             | Unmutated RTL   | Mutant 105    |
+=======================+=================+===============+
| Team simulator        | 0.626           | 0.600 (fails) |
+-----------------------+-----------------+---------------+
| Sign-off simulator    | 0.609           | 0.617         |
+-----------------------+-----------------+---------------+

In the team simulator the run's floor of 0.609 catches it, and in the
sign-off simulator the mutant runs faster than the unmutated RTL. No rate
limit tighter than the specification's was added.

1.6 Mutant 99
-------------

A timer request for a spilled CQ that holds no line is dropped when no line
is free, where the unmutated RTL keeps it and asks for an eviction. The sweep
reads the CQ again about 256 cycles later and closes it then. In
test=spills the unmutated RTL held such a request with no line free in
3,749 cycles, 3,708 of them with cqe_ready low, and the bench adds stalled
cycles to the timer bound. Once cqe_ready is high, a closed line drains
every cycle and a line is soon free again, so the next visit succeeds.

+------------------------------------------+-----------------+---------------+
| Figure (team simulator)                  | Unmutated RTL   | Mutant 99     |
+==========================================+=================+===============+
| test=spills, 20 CQs: deadline to CQE,    | 299 cycles      | 485 cycles    |
| stalled cycles left out (bound 600 + 64) |                 |               |
+------------------------------------------+-----------------+---------------+
| test=merger: timer_late_max              | 547             | 1,122         |
+------------------------------------------+-----------------+---------------+

The second figure comes from cq_256, with more CQs holding open batches than
the bound of Fanworm-SRQ Specification, Section 5.1 covers, and has no
limit. A trial phase that closed every packet into a busy CQE port with
cqe_ready high left one line free in every cycle, so no eviction took place
and no request was dropped.

2 Figures
=========

The runs and figures before and after the change are compared below. The
figures are the same in both simulators unless two values are given.

+------------------------------+-------------------------+-------------------------+
| Figure                       | Before (commit 716962f) | After                   |
+==============================+=========================+=========================+
| desc_per_cycle, latency      | 3.253, 8                | 3.253, 8                |
+------------------------------+-------------------------+-------------------------+
| in_step_per_cycle            | 3.277                   | 3.277                   |
+------------------------------+-------------------------+-------------------------+
| single_queue_per_cycle       | 1.000                   | 1.000                   |
+------------------------------+-------------------------+-------------------------+
| cq_20, cq_256                | 3.254, 0.626 or 0.609   | 3.254, 0.626 or 0.609   |
+------------------------------+-------------------------+-------------------------+
| test=posts cycles (team,     | 39,033, 35,371          | 39,740, 36,011          |
| sign-off simulator)          |                         |                         |
+------------------------------+-------------------------+-------------------------+
| Other runs                   | pass                    | pass, same cycles       |
+------------------------------+-------------------------+-------------------------+
| Survivors caught (sign-off   | 0 of 7                  | 1 of 7 (mutant 25)      |
| simulator)                   |                         |                         |
+------------------------------+-------------------------+-------------------------+

The headroom ECO's bench patch still applies, and its 14 bench runs pass.

3 Not checked
=============

The sign-off command was not run, so the mutant figures of the check itself
were not taken again. Mutants 21, 22, 94, 99, 105 and 109 remain survivors,
for the reasons above.
