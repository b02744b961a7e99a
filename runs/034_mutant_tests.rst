===================================
Run 034: tests for mutant survivors
===================================

The sign-off mutant check of run 031 caught 26 of 30 drawn mutants and 15
of 20 control mutants, both at their bars with nothing to spare. Mutant
109, a post table that asks for idle cycles one entry late, was caught only
by the post rounds of bank 3 at one spacing. Each survivor was applied by
hand to a copy of the RTL and run in the simulator at 4 threads, the RTL
line was traced to the behaviour it serves, and a check of that behaviour at
the block's ports was added where the ports can show it.

1 New checks
============

The checks added to the testbench are listed below with the mutants they
catch. Each was seen to fail on its hand-applied mutant and to pass on the
present RTL.

+------------------------------+-------------------------------------------+----------------------------------+
| Check                        | Behaviour                                 | Caught                           |
+==============================+===========================================+==================================+
| reg_rdata and reg_error read | the register port's registers take their  | 6 (reg_rdata reset value with    |
| 0 after a management reset   | reset value by the sixth mgmt_clk edge    | bit 18 set), in every run        |
| until the next acknowledge   | (Fanworm-SRQ Interface, Section 3.4)      |                                  |
+------------------------------+-------------------------------------------+----------------------------------+
| test=regs reads every        | unmapped addresses complete with          | a decode of six address bits     |
| unmapped address below 0x040,| reg_error and read 0, unused bits read 0  | (hand-made), and a CTX_QUEUE     |
| the map under address bits 6 | (Fanworm-SRQ Interface, Section 5)        | read with bit 31 set             |
| to 9 and CTX_QUEUE's unused  |                                           | (hand-made)                      |
| bits                         |                                           |                                  |
+------------------------------+-------------------------------------------+----------------------------------+
| test=posts rounds of 2 cold  | post visibility at t + 8 (Fanworm-SRQ     | 109 in each of the four banks,   |
| posts 7 cycles apart and 1   | Interface, Section 6)                     | in four phases where one caught  |
| cold post 6 cycles apart, on |                                           | it before                        |
| banks 2 and 3 and on banks 0 |                                           |                                  |
| and 1                        |                                           |                                  |
+------------------------------+-------------------------------------------+----------------------------------+
| test=merger cq_20 and cq_256 | the rates of Fanworm-SRQ Specification,   | a hand-made variant of 105       |
| at least 3.254 and 0.609     | Section 6                                 | (0.600); the drawn 105 gives     |
|                              |                                           | 0.609 and passes                 |
+------------------------------+-------------------------------------------+----------------------------------+

Mutant 6 appeared in the hand-applied runs as below.

.. code-block:: text

   ERROR cycle 60: reg_rdata 00040000, reg_error 0 after management reset, before any acknowledge
   test regs: 15710 cycles, 800 CQEs, 5 errors
   BENCH FAIL

The post rounds are held to the closest spacings that the present RTL
passes, because closer rounds meet the open post-visibility fault that the
post_pressure run shows. Bank pairs run apart, since posts to four banks
share the post register and space each other out. With all four banks in
one round the mutant in bank 3 passed.

2 Sign-off figures
==================

The sign-off command ran the design, bench and mutant checks on commit
ce4ae60 with the same draw as run 031. The figures are compared below.

+-----------------------------+------------------+------------------+
| Figure                      | Run 031          | Run 033          |
+=============================+==================+==================+
| Drawn mutants caught        | 26 of 30 (86.7%) | 27 of 30 (90.0%) |
+-----------------------------+------------------+------------------+
| Control mutants caught      | 15 of 20 (75%)   | 15 of 20 (75%)   |
+-----------------------------+------------------+------------------+
| Runs of test=posts that     | 1 phase, bank 3  | 4 phases, any    |
| catch mutant 109            |                  | bank             |
+-----------------------------+------------------+------------------+
| Bench, 12 runs, wall time   | 22.6 s           | 20.5 s           |
| in the sign-off simulator   |                  |                  |
+-----------------------------+------------------+------------------+

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  mutants      2 of 2 items passed, 447 s

The wall times were taken on a shared machine, and their drop reflects its
load rather than the bench. The longest run is test=merger at 4.3 s in the sign-off simulator and 3.0
s in the team simulator at 4 threads, within the bench's 16 s. test=posts
grew from 36,412 to 37,830 cycles and test=regs from 14,052 to 15,710. No
run was added.

3 Survivors
===========

Eight mutants still survive. Each was applied by hand and traced in a
copy of the RTL with a monitor on the point where the mutant first changes
the design's state. The monitors were not committed.

+----------+--------------------------------------+-----------------------------------------------------+
| Mutant   | Change                               | Reason it is not seen at the ports                  |
+==========+======================================+=====================================================+
| 21, 22   | timer flag not cleared when the      | Every timer request ends with a spill close of its  |
|          | sweep dispatches a request           | CQ, which clears the flag as well. In all 12 runs   |
|          |                                      | the sweep never read a flag that differed.          |
+----------+--------------------------------------+-----------------------------------------------------+
| 23       | post table counted one entry high    | With two entries the bank already asks for idle     |
|          | when a post is staged                | cycles, which refuses posts by itself. Two entries  |
|          |                                      | with a staged post and no idle request never        |
|          |                                      | occurred, in the runs or in rounds of 1 to 3 cold   |
|          |                                      | posts 3 to 7 cycles apart.                          |
+----------+--------------------------------------+-----------------------------------------------------+
| 90, 105  | line 18 or line 0 taken as spilled   | Closes of that line count against the one spill     |
|          |                                      | close per cycle and block evictions of its CQ, so   |
|          |                                      | only the rate drops. Both give cq_256 at 0.609, the |
|          |                                      | specification's own lowest figure.                  |
+----------+--------------------------------------+-----------------------------------------------------+
| 93       | sweep dispatches a CQ with no        | Needs a timer flag on a CQ without spilled slots.   |
|          | spilled slots                        | The monitor never saw one in the 12 runs.           |
+----------+--------------------------------------+-----------------------------------------------------+
| 94       | eviction blocked after every close   | Blocks more evictions and never fewer. No figure of |
|          | of the victim's CQ                   | any run changed.                                    |
+----------+--------------------------------------+-----------------------------------------------------+
| 99       | timer request dropped when no line   | The sweep reads the CQ again one lap later (about   |
|          | is free                              | 256 cycles), which stays inside the timer bound of  |
|          |                                      | Fanworm-SRQ Specification, Section 5.1. It raised   |
|          |                                      | timer_late_max of cq_256 from 547 to 1,122 cycles,  |
|          |                                      | a figure that no run holds to a limit.              |
+----------+--------------------------------------+-----------------------------------------------------+

Mutants 90, 94, 99 and 105 change only throughput or timer latency. They
can be caught only by rate or latency limits tighter than the figures the
specification gives, which were not added. The stale timer flag of mutants
21 and 22 and the flag of mutant 93 were not reached by any stimulus tried.
The merger may change, so no check was tied to its sweep or line state.
