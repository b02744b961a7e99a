====================================================
Run 043: timer sweep held at flagged CQs, RTL change
====================================================

Run 043 changes the RTL under the RTL freeze, for a failing goal. The goal
``bench_max_timer_late_max`` is 0, and test=merger read 325 cycles past its
bound in the sign-off bench and 547 in the simulator at commit 62e9404. The run
consists of testbench runs, a traced copy of the merger and a scratch
synthesis. No layout was built.

1 Cause
=======

A copy of ``fw_merger.sv`` printed every sweep read, request load, timer
close and timer drain with NOW, and the bench printed each late close with
its CQ and cycle. The latest timer close in test=merger was CQ 53, a batch
of four spilled slots with no line. Its events are listed below, counted in
cycles from its stored deadline.

+---------------------------------------------------------------+-----------+
| Event                                                         | Cycle     |
+===============================================================+===========+
| Sweep reads the deadline, not yet passed                      | -58       |
+---------------------------------------------------------------+-----------+
| Sweep reads it again, expired, and sets the flag because the  | +233      |
| request register is busy                                      |           |
+---------------------------------------------------------------+-----------+
| Sweep passes the flagged CQ, register busy                    | +495      |
+---------------------------------------------------------------+-----------+
| Sweep passes the flagged CQ, register busy                    | +788      |
+---------------------------------------------------------------+-----------+
| Sweep hands the CQ to the request register                    | +1,170    |
+---------------------------------------------------------------+-----------+
| Timer close (a free line takes the spilled slots)             | +1,171    |
+---------------------------------------------------------------+-----------+
| Drain by the engine                                           | +1,175    |
+---------------------------------------------------------------+-----------+

Detection took 233 cycles and the hand-over 937, while the request, the
close and the engine took 5 cycles more. Over the whole run the engine
drained a timer close at most 10 cycles after the close (3.5 on average),
and the request register closed its CQ at most 5 cycles after the load. The
wait therefore lies in the sweep and not in the engine or the port.

The sweep moved past a flagged CQ whenever the request register was busy,
which a request holds for about two cycles. In test=merger it passed a
flagged CQ 28 times, and each pass cost that CQ a round of 256 to 499
cycles. The evictions that write the batch-state macro stretch a round from
256 cycles to as much as 499, which sets the detection time, but the misses
came from the passes.

2 Fix
=====

``sweep_move`` no longer holds the term ``pointer_flag``, so the sweep stops
at a flagged CQ until the request register is free and then hands the CQ
over. A spilled batch is then closed at most two rounds after its
deadline. The change removes one term, and a scratch synthesis gave
109,239 cells against 109,103 at commit 62e9404 (+136, with the same 35,232
registers). The sweep's pointer enable now also depends on
``request_valid``.

An assertion in the merger's checks fails when the sweep moves past a CQ
that is spilled and flagged without handing it over. It was seen to fail on
a copy with the old ``sweep_move``, 28 times in test=merger, the first
being::

    sweep passed CQ 43 with its timer flag set

The close-path model's sweep (``model/close_path.py``) stops in the same
way. Its self-tests pass, and only its 256-CQ case with CQE stalls moved
(old24 rate 0.691 to 0.674, no late close before or after), a case that
Run 033 left uncalibrated.

3 Results
=========

The sign-off bench, run with ``--only bench,goals``, passed all 16 items,
and its report gives ``bench_max_timer_late_max`` = 0 (325 before). The goals
that stay open are the two rates of 4.0::

    PASS  bench        16 of 16 items passed, 75 s
    figures: bench_desc_per_cycle=3.253 bench_placement_latency_max=8 bench_timer_late_max=0 bench_single_queue_per_cycle=1 bench_in_step_per_cycle=3.277

The lines of test=merger in the simulator were, before the change::

    RATE cq_256 0.626
    FIGURE timer_late_max 547
    late timer closes: 39

and after it::

    RATE cq_256 0.660
    FIGURE timer_late_max 0
    late timer closes: 0

The twelve sign-off runs are compared below, in the simulator with 4
threads and in the sign-off bench. Every run passes before and after.

+--------------+------------------------------------+-----------------------+-----------------------+
| Run          | Figures                            | Before                | After                 |
+==============+====================================+=======================+=======================+
| workload     | desc_per_cycle,                    | 3.253, 8, 0           | 3.253, 8, 0           |
|              | placement_latency_max,             |                       |                       |
|              | timer_late_max                     |                       |                       |
+--------------+------------------------------------+-----------------------+-----------------------+
| merger       | in_step_per_cycle, cq_20, cq_256,  | 3.277, 3.254, 0.626,  | 3.277, 3.254, 0.660,  |
| (simulator)  | timer_late_max                     | 547                   | 0                     |
+--------------+------------------------------------+-----------------------+-----------------------+
| merger       | in_step_per_cycle, cq_20, cq_256,  | 3.277, 3.254, 0.609,  | 3.277, 3.254, 0.669,  |
| (sign-off)   | timer_late_max                     | 325                   | 0                     |
+--------------+------------------------------------+-----------------------+-----------------------+
| single_queue | single_queue_per_cycle,            | 1.000, 0              | 1.000, 0              |
|              | timer_late_max                     |                       |                       |
+--------------+------------------------------------+-----------------------+-----------------------+
| cache        | case_segment_5, 64, 16,            | 1.000, 0.519, 0.541,  | 1.000, 0.519, 0.541,  |
|              | timer_late_max                     | 0                     | 0                     |
+--------------+------------------------------------+-----------------------+-----------------------+
| spills       | timer_late_max (simulator cycles)  | 0 (36,193)            | 0 (34,239)            |
+--------------+------------------------------------+-----------------------+-----------------------+
| fillers,     | timer_late_max                     | 0                     | 0                     |
| regs, posts, |                                    |                       |                       |
| reset_core,  |                                    |                       |                       |
| reset_mgmt,  |                                    |                       |                       |
| reset_both,  |                                    |                       |                       |
| shared_cq    |                                    |                       |                       |
+--------------+------------------------------------+-----------------------+-----------------------+

The workload and merger rates and the latency are unchanged in both
benches, apart from the 256-CQ rate, which rose. Only test=merger and
test=spills changed their cycle and CQE counts, because timer closes now
come at other times and batches split differently. test=merger with
simulator seeds 1 to 12 gave timer_late_max 0 each time, cq_256 from 0.634
to 0.694, and the latest timer close 34 to 88 cycles inside the bench's
limit. The headroom ECO's patches apply with ``--fuzz=0``, and its 14 bench
runs pass, with the same figures as before apart from test=merger (cq_256
0.626 to 0.660, timer_late_max 547 to 0).

A sign-off run of design, bench and coverage passed. Line coverage went
from 99.43% to 99.54% and branch coverage from 98.55% to 98.71%, because
the victim check against a carrier close (``fw_merger.sv``, line 777) is
now reached.

The mutant check fails after the change. Both runs drew the same 50
mutants. Before it, 26 of 30 drawn and 14 of 20 control mutants were
caught, the control share exactly at its bar of 70%. After it, control
mutant 104 survives as well, so 13 of 20 (65%) are caught::

    FAIL  mutants      1 of 2 items passed, 953 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

Mutant 104 inverts ``action_second`` of lane 2 in the logic of
``line[4].spilled_next`` only. test=spills caught it before and no longer
does, because its timer closes and batch splits now fall in other cycles.
The other six control survivors are those of the frozen RTL. No check was
added for it, and the failure stays until the bench catches that mutant
again.

4 Not checked
=============

* No layout was built, so the slack of the sweep pointer's enable, which
  now reads ``request_valid``, was not measured after placement. The
  scratch synthesis estimated a smaller clock miss than at 62e9404, on
  another path.
* The bound holds by measurement. Two rounds of the longest measured length
  (499 cycles) exceed 600, and traffic that keeps the request register busy
  for longer can still miss it.
* Gate-level simulation was not run on the change.
