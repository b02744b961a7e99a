===========================================
Run 054: whole sign-off of the headroom ECO
===========================================

Run 054 is ``make eco-signoff-run`` (``signoff run signoff/fanworm_eco.toml
-j 12 --record``) on the ECO of layout 049, at commit 0fa87ca. The ECO stage
patched the cones of ``e5_limit``, ``e5_strides`` and ``e5_pre_drop`` of the
four banks into the routed base database (run 044, again on layout 049 in
run 052). The run took 76 minutes and ended::

    SIGNOFF OPEN fanworm_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    fail bench_desc_per_cycle: 3.253 (at least 4) [open: 3.253 against 4.0, the base design's miss ...]

The run's main figures are compared below with those of the base design in
run 053.

+------------------------------+---------------------------+---------------------------+
| Figure                       | Base, run 053             | ECO, run 054              |
+==============================+===========================+===========================+
| Setup slack, func, SS / FF   | +28.1 / +148.7 ps         | +27.4 / +148.7 ps         |
+------------------------------+---------------------------+---------------------------+
| Hold slack, FF, both modes   | +9.7 ps                   | +9.7 ps                   |
+------------------------------+---------------------------+---------------------------+
| Setup slack, shift, SS       | +144.7 ps                 | +144.7 ps                 |
+------------------------------+---------------------------+---------------------------+
| Frozen                       | none                      | 7 of 7: ports, pins, pin  |
|                              |                           | order, outline, placement |
|                              |                           | and clock tree            |
+------------------------------+---------------------------+---------------------------+
| Cells added / removed /      | none                      | 1,195 / 410 / 0 / 0,      |
| resized / moved              |                           | 1,605 against 4,241       |
+------------------------------+---------------------------+---------------------------+
| Bench                        | 16 of 16                  | 16 of 16, headroom        |
|                              |                           | workload 3.349, latency 8 |
+------------------------------+---------------------------+---------------------------+
| Gate-level simulation        | 24 of 24                  | 24 of 24                  |
+------------------------------+---------------------------+---------------------------+
| Coverage, lines / branches   | 99.54% / 98.71%           | 99.54% / 98.87%           |
+------------------------------+---------------------------+---------------------------+
| Mutants, all / control       | 28 of 30, 14 of 20        | 28 of 30, 14 of 20        |
+------------------------------+---------------------------+---------------------------+
| Static IR drop, power        | 0.81%, 324.3 mW           | 0.81%, 324.4 mW           |
+------------------------------+---------------------------+---------------------------+
| Goals                        | 4 of 6                    | 7 of 8                    |
+------------------------------+---------------------------+---------------------------+

The ECO's own checks (``make eco-own-checks``) passed 5 of 5 on the same
layout. Its design file lists ten of the base's twelve bench runs and the
two headroom runs, since the sign-off command allows twelve. reset_mgmt and
reset_both, which reach no logic that the ECO changes, run in ``make
eco-bench`` only. The ECO's hand-off views were built by ``make
eco-views``. No ``--release`` run was made.
