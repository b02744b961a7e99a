=====================================================
Run 062: RTL of merger revision 1.1, bench and layout
=====================================================

Run 062 builds the completion merger of revision 1.1 (Completion merger,
revision 1.1) in RTL, with its timer as a module of its own, and takes it to
the testbenches, synthesis and a first layout in the frozen outline. It is
the third attempt at four descriptors per cycle, after the 52 lines and the
closed-batch buffer of run 002. The RTL is kept as a patch beside this
record (062_merger_revision.patch, written by ``git diff`` from commit
61a8b3a: ``rtl/fw_merger.sv`` rewritten, ``rtl/fw_cq_timer.sv`` new, and both
design files listing it), and the block keeps the merger of release 1.0.

Result
======

The revised merger reaches the goal in RTL: the locked testbench gives 4.0
descriptors per cycle on the workload and in step, with every run passing
and no timer close past its bound. It does not fit the block. It
synthesizes to 162,420 cells, against the 164,000 of the limits and the
about 113,000 that one sign-off run has been seen to fit on the build
machine, it misses 900 ps by 257 ps after placement, and its global routing
fails in the frozen outline with 16% of the die above what detailed routing
can fill. The throughput goals therefore stay open at 3.253 and 3.277 with
the merger of release 1.0.

Figures
=======

The figures of the first RTL and of the final one (the patch) are given
below. The first RTL followed the section as written. The final RTL came
from two rounds of restructuring for timing and size, on the merger and on
the timer, with both testbenches run after every step.

+--------------------------------------+-------------------------+-------------------------+
| Figure                               | First RTL               | Final RTL (patch)       |
+======================================+=========================+=========================+
| Locked testbench, 16 runs            | 16 pass                 | 16 pass                 |
+--------------------------------------+-------------------------+-------------------------+
| bench_desc_per_cycle (workload)      | 4.0                     | 4.0                     |
+--------------------------------------+-------------------------+-------------------------+
| bench_in_step_per_cycle              | 4.0                     | 4.0                     |
+--------------------------------------+-------------------------+-------------------------+
| bench_timer_late_max                 | 0                       | 0                       |
+--------------------------------------+-------------------------+-------------------------+
| Merger unit testbench, 6 runs        | 6 pass, in step 4.000   | 6 pass, in step 4.000   |
+--------------------------------------+-------------------------+-------------------------+
| Coverage, lines / branches           | 99.55% / 98.39%         | not run                 |
+--------------------------------------+-------------------------+-------------------------+
| Mutants, all / control               | 24 of 30 (bar 26) /     | not run                 |
|                                      | 16 of 20                |                         |
+--------------------------------------+-------------------------+-------------------------+
| Synthesized cells, registers         | 173,729, 37,247         | 162,420, 35,676         |
+--------------------------------------+-------------------------+-------------------------+
| Merger with its timer                | 135,738 (timer 22,434)  | 124,318 (timer 19,171)  |
+--------------------------------------+-------------------------+-------------------------+
| Clock missed at SS, synthesis's      | by 1,222 ps             | by 204 ps               |
| layout estimate                      |                         |                         |
+--------------------------------------+-------------------------+-------------------------+
| Utilization after the clock tree     | 77.1%                   | 74.7%                   |
+--------------------------------------+-------------------------+-------------------------+
| Worst slack after the clock tree and | −994.6 ps               | −257.1 ps               |
| its repair                           |                         |                         |
+--------------------------------------+-------------------------+-------------------------+
| Global routing                       | failed, 23.3% of the    | failed, 16.4% of the    |
|                                      | die above 100%, 154% at | die above 100%, 145% at |
|                                      | (270.2, 88.9) um        | (303.2, 180.1) um       |
+--------------------------------------+-------------------------+-------------------------+

The testbench figures come from ``signoff run signoff/fanworm.toml --only
design,bench -j 4`` and ``make merger-bench MERGER_PLUSARGS=+min_rate=4.0``
on the patched tree, the cells from ``tools/synth.tcl`` and ``make
unit-cells``, and the layout figures from ``make final NUM_CORES=6``, which
stopped at global routing. The final RTL's last lines from global routing
were::

    [WARNING GRT-9012] 16% of the die asks for more than detailed routing can fill, up to 145% near (303.2, 180.1) um.
    [INFO GRT-9011] Tightest area (303.2, 180.1) (305.5, 182.4) um: 145% of what detailed routing can fill; 16.4% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion.

and its worst path after the clock tree ran from ``u_merger.leave1_valid[2]``
to ``u_merger.taken_row[4]``, needing a period of 1,157 ps.

Cause
=====

The lines, their read ports and the close queue sit next to the pending
macros at the east edge, where the merger of release 1.0 already took most
of the rows. The largest parts of the final merger are the line slots
(about 16,000 cells), the line read ports (14,500), the per-CQ state and
lookups (14,000), the timer (19,200), the close queue (11,000) and the
candidate lists (8,000). The congestion peaks in that region. The logic
of one cycle is also long: the flush decision, the drain shift of the
compacting queue and the grant into the line registers each still miss by
about 450 ps in synthesis, and closing them needs a two-cycle grant or
pre-shifted queue places, more registers again. Three restructurings that
shortened them cost rate (3.86 to 3.95 in step) and were dropped.

Departures of the final RTL from the section: the next entry of a drained CQ
becomes first a cycle later (the head always counts as first); the flush
candidates come from a list made a cycle ahead, and a close of the cycle
before is a candidate only when that list was not cut short; the output is
the CQE register and a four-place skid; the timer keeps a CQ's state in
three bits with one write register, and writes a code only at the open and
at the far write. None of them changes a figure above.

Not run on the final RTL: coverage, mutants, gate-level simulation,
equivalence, and any layout step after global routing.
