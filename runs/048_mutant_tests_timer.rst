=================================================
Run 048: mutant survivors of the timer sweep RTL
=================================================

The mutant check of run 043 caught 13 of 20 control mutants on the RTL with
the new timer sweep, against a bar of 70%. Four of its survivors are traced
here: control mutants 104, 93 and 90 and drawn mutant 23. Each was applied
by hand to a copy of the RTL and run in the team simulator at 4 threads. Each
was also run in the sign-off simulator on the check's own mutated netlist,
with the check's start values and mutant select, so the verdicts below
are expected to match the check's. The RTL is unchanged. The sign-off command
was not run.

1 Survivors
===========

1.1 Mutant 104, spilled state of a reopened line
------------------------------------------------

The mutant inverts ``action_second`` of lane 2 in the logic of
``line[4].spilled_next`` only. When port 2's entry opens line 4 for a CQ
that has spilled slots, the line is not marked spilled. Its close then
reads the spilled slots but is not taken as a spill close, so the CQ keeps
its fill count and timer flag. The CQ's next batch starts at the stale
base, or the sweep closes the stale slots on their timer, and the same
mini-CQEs leave a second time. This breaks the rule that each mini-CQE
appears once (Fanworm-SRQ Interface, Section 4.6). The opposite case, a
packet behind a filler that begins a batch in line 4 while its CQ has
spilled slots, marks the line spilled without cause and costs only
throughput.

In the team simulator test=merger caught the mutant in its phase with
random ``cqe_ready``. The sign-off simulator draws other random values
there, and every run passed. Run 043 saw test=spills catch it before the
timer change and not after, because its closes moved to other cycles.

test=spills now ends with a phase of fixed traffic. Port 2 alone sends
eight rounds of 64-byte packets to the 40 queues of the second phase, one
CQ each, with a moderation period of 400 cycles. More CQs than lines are
open, so batches are evicted, reopened by lane 2 from the pending array and
closed full before their deadlines. The free-line FIFO rotates, and line 4
is reopened this way several times. The phase adds about 1,060 cycles.
The first errors on the mutant were, in the sign-off simulator::

   ERROR cycle 35008: CQE of CQ 202 slot 0 holds unexpected mini-CQE 0000400000007042

and in the team simulator::

   ERROR cycle 34852: CQE of CQ 236 slot 0 holds unexpected mini-CQE 0000400000007064
   test spills: 35253 cycles, 1757 CQEs, 6 errors

1.2 Mutant 93, sweep dispatch without spilled slots
---------------------------------------------------

The mutant holds ``sweep_spilled`` at 1 in ``sweep_dispatch``, so the sweep
would hand a flagged CQ to the request register even with no spilled slots.
That state is not reachable, so the mutant changes nothing:

* A timer flag is set one cycle after the sweep found its CQ expired with a
  nonzero fill count. That read forwards a spill close of the same cycle.
* A spill close clears the fill count and the flag at the same edge, and it
  wins over a flag set at that edge.
* An eviction writes a fill count of ``base`` + n, which is never zero, and
  a core reset clears both.

A flagged CQ therefore always has spilled slots, and the term is redundant.
A monitor in a copy of the merger checked every flag against its fill count
in all twelve runs and found no flag without slots. Flags were present in
314 cycles of test=merger and 2,085 of test=spills. With the mutant, every
run gave the same cycle counts, CQE counts and figures as the unmutated
RTL, in both simulators. The check's proof did not settle the mutant
within its time, and no test can catch it.

1.3 Mutant 90, line 18 taken as spilled
---------------------------------------

The mutant inverts ``action_carrier`` in the logic of
``line[18].spilled_next`` only, so line 18 is marked spilled from the cycle
after each lane write. A line that holds spilled slots is already marked,
so the change acts only on batches that started at base 0. Their CQ has a
fill count of zero, and the spill close that the line's close now counts
clears nothing. Its only effects are that this close takes the one spill
close of its cycle and that a closed line 18 blocks evictions of its CQ
until it drains. Both change throughput and nothing else.

The 256-CQ rate of test=merger moved from 0.660 to 0.703 in the team
simulator and from 0.694 to 0.677 on the check's mutated netlist, where
test=shared_cq also took 12,426 cycles instead of 12,421. The specification
gives only the lower rate of 0.609 for 256 CQs (Fanworm-SRQ Specification,
Section 6), which both values meet. No check was added, because any limit
that catches this would be tighter than the specification's.

1.4 Mutant 23, post table of bank 1
-----------------------------------

The mutant forces bit 0 of the sum of table entries 0 and 1 to 1 in
``table_room`` of bank 1. With a post staged, the bank then counts one
entry too many when those two entries are both free or both taken, and
lowers ``table_room`` while the post unit still sends it a post. The post
is lost, and later placements see the old producer index. This is a
functional failure (Fanworm-SRQ Specification, Section 2.2).

The post_pressure rounds at the end of test=posts (commit f3c96bd) already
catch the mutant. They reached the timer branch with the merge of commit
48cc45a, after the check of run 043 had run on the older bench, in which
test=posts took 38,283 cycles instead of 39,033. The first error is the
same in both simulators apart from the descriptor's random hash bits::

   ERROR cycle 38870: port 1 queue 4801 placement 0025828000001000, expected 0025820008001000 (context 0080080010001d01, descriptor 69484667780812c1)

No change was needed.

2 Results
=========

The verdicts before and after are listed below. Before is the check of run
043, and after is this branch in the sign-off simulator.

+--------+----------+--------------+--------------+--------------------------------------+
| Mutant | Group    | Before       | After        | Caught by                            |
+========+==========+==============+==============+======================================+
| 104    | control  | survived     | caught       | test=spills, new last phase          |
+--------+----------+--------------+--------------+--------------------------------------+
| 93     | control  | survived     | survived     | none, redundant term                 |
+--------+----------+--------------+--------------+--------------------------------------+
| 90     | control  | survived     | survived     | none, throughput only                |
+--------+----------+--------------+--------------+--------------------------------------+
| 23     | drawn    | survived     | caught       | test=posts, post_pressure rounds     |
+--------+----------+--------------+--------------+--------------------------------------+

All 50 mutants of the check's draw were run in the sign-off simulator with
the twelve runs in order of length. The totals are compared below.

+-----------------------------+--------------------+--------------------+
| Figure                      | Run 043            | This branch        |
+=============================+====================+====================+
| Drawn mutants caught        | 26 of 30 (86.7%)   | 27 of 30 (90.0%)   |
+-----------------------------+--------------------+--------------------+
| Control mutants caught      | 13 of 20 (65%)     | 14 of 20 (70%)     |
+-----------------------------+--------------------+--------------------+
| Control survivors           | 90, 93, 94, 99,    | 90, 93, 94, 99,    |
|                             | 104, 105, 109      | 105, 109           |
+-----------------------------+--------------------+--------------------+

The control share meets its bar of 70% with nothing to spare. The figures
of the twelve runs on the RTL are compared below, in the team simulator
and, where marked, in the sign-off simulator built from the RTL as the
bench check builds it. Only test=spills changed.

+--------------+----------------------------------+------------------------+------------------------+
| Run          | Figures                          | Before                 | After                  |
+==============+==================================+========================+========================+
| workload     | desc_per_cycle,                  | 3.253, 8               | 3.253, 8               |
|              | placement_latency_max            |                        |                        |
+--------------+----------------------------------+------------------------+------------------------+
| merger       | in_step_per_cycle, cq_20, cq_256 | 3.277, 3.254, 0.660    | 3.277, 3.254, 0.660    |
| (team)       |                                  |                        |                        |
+--------------+----------------------------------+------------------------+------------------------+
| merger       | in_step_per_cycle, cq_20, cq_256 | 3.277, 3.254, 0.669    | 3.277, 3.254, 0.669    |
| (sign-off)   |                                  |                        |                        |
+--------------+----------------------------------+------------------------+------------------------+
| single_queue | single_queue_per_cycle           | 1.000                  | 1.000                  |
+--------------+----------------------------------+------------------------+------------------------+
| cache        | case_segment_5, 64, 16           | 1.000, 0.519, 0.541    | 1.000, 0.519, 0.541    |
+--------------+----------------------------------+------------------------+------------------------+
| spills       | cycles, CQEs                     | 34,239, 1,703          | 35,253, 1,756          |
| (team)       |                                  |                        |                        |
+--------------+----------------------------------+------------------------+------------------------+
| spills       | cycles, CQEs                     | 33,010, 1,709          | 34,014, 1,761          |
| (sign-off)   |                                  |                        |                        |
+--------------+----------------------------------+------------------------+------------------------+
| every run    | timer_late_max                   | 0                      | 0                      |
+--------------+----------------------------------+------------------------+------------------------+

Every run passes in both simulators. The twelve runs took 19.4 s in the
team simulator at 4 threads. In the sign-off simulator they took 20.4 to
21.7 s before and 18.6 to 19.5 s after, on a machine with a load of about
13, so the added phase is lost in the noise. On the check's mutated netlist
with no mutant on, the 256-CQ rate is 0.694 and test=spills grew from
34,260 to 35,318 cycles. The headroom ECO's bench patch was rebased on the
longer test=spills and applies without fuzz, and its 14 bench runs pass
with the figures of run 043 (test=spills at 35,253 cycles).

3 Not checked
=============

* The sign-off command was not run, so its mutant, coverage and bench
  verdicts on this branch are predicted from the runs above and not
  recorded.
* The redundancy of mutant 93 rests on the argument of Section 1.2 and on
  the monitor in the twelve runs, and not on a proof.
* Mutants 90, 93, 94, 99, 105 and 109 still survive. The control share is
  exactly at its bar, so any new control survivor fails the check again.
