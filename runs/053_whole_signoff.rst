=====================================
Run 053: whole sign-off on layout 049
=====================================

Run 053 is ``make signoff-run`` (``signoff run signoff/fanworm.toml -j 12
--record``) on the layout of run 049, at commit 95754f5. The RTL holds the
fixes of V2 and of the timer sweep, the bench the mutant tests of run 048,
and the shift SDC leaves ``scan_en`` free, with its crossing to the SE pins
of chain 15 bounded at 9,000 ps. The run took 65 minutes and ended::

    SIGNOFF OPEN fanworm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Only the two rate goals are open, each on the pending list:

::

    fail bench_desc_per_cycle: 3.253 (at least 4) [open: ...]
    fail bench_in_step_per_cycle: 3.277 (at least 4) [open: ...]

The project's own checks (floorplan, flow checks, scan flush, four-state
run, equivalence, Vt share, placement record) passed 7 of 7 on the same
layout at commit 7a30092, whose RTL, constraints of the functional mode and
flow are those of commit 95754f5.

Figures
=======

The main figures of the run are listed below.

+------------------------------+----------------------------------------------+
| Figure                       | Run 053                                      |
+==============================+==============================================+
| Setup slack, func            | +28.1 ps at SS, +148.7 ps at FF              |
+------------------------------+----------------------------------------------+
| Hold slack, func and shift   | +9.7 ps at FF, +27.1 ps at SS                |
+------------------------------+----------------------------------------------+
| Setup slack, shift           | +144.7 ps at SS                              |
+------------------------------+----------------------------------------------+
| Clock                        | latency 364.2 ps, skew 70.8 ps, port skew    |
|                              | 43.4 ps, slew 28.6 ps                        |
+------------------------------+----------------------------------------------+
| Bench                        | 16 of 16 items, 3.253 and 3.277 descriptors  |
|                              | per cycle, latency 8, single queue 1.000,    |
|                              | timer_late_max 0                             |
+------------------------------+----------------------------------------------+
| Gate-level simulation        | 24 of 24                                     |
+------------------------------+----------------------------------------------+
| Coverage                     | lines 99.54%, branches 98.71%                |
+------------------------------+----------------------------------------------+
| Mutants                      | 28 of 30 (93.3%), control 14 of 20 (70.0%,   |
|                              | the bar)                                     |
+------------------------------+----------------------------------------------+
| Static IR drop               | 0.81% (5.6 mV)                               |
+------------------------------+----------------------------------------------+
| Power                        | 324.3 mW, 291.1 mW of it in the SRAMs,       |
|                              | leakage 5.6 mW                               |
+------------------------------+----------------------------------------------+
| Cells                        | 109,198 logic cells in the sign-off count,   |
|                              | 141,348 placed, 66.7% utilization            |
+------------------------------+----------------------------------------------+
| Router and deck violations   | 0 and 0                                      |
+------------------------------+----------------------------------------------+

The mutants that survived are 21 and 22 of the drawn set and control
mutants 90, 93, 94, 99, 105 and 109, each traced in run 048 to no effect at
the ports or to a rate inside the specification's bounds.

Not checked
===========

The hold of ``scan_en`` at the 125 SE pins of chain 15 is not timed, since
that path is a crossing to ``mgmt_clk``. The hold margin at FF (9.7 ps) is
less than the 12.0 ps of run 030. The ECO's sign-off is run 054.
