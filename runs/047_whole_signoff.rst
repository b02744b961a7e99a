=====================================
Run 047: whole sign-off on layout 046
=====================================

Run 047 is ``signoff run signoff/fanworm.toml -j 12 --record`` on the
layout of run 046 (RTL of commit 62e9404 with the fix of V2, flow of commit
f6ed139), with the bench of commit 5c30378, in which test=posts ends with
the post_pressure rounds. The shift SDC left ``scan_en`` free, timed on
``clk`` alone (commit 2e61635). The run took 79 minutes, 78 of them in the
constraint audits of the two modes, which ran side by side. It ended
SIGNOFF FAIL on slack, with the rate and timer goals open.

The shift mode timed the ``scan_en`` tree for the first time in a finished
run. Its hold met at every SE pin, but the 125 SE pins of chain 15, on
``mgmt_clk``, were reached only through the crossing bound of 900 ps, with
the port's input budget of 4000 ps in front of it:

::

    fail setup/shift/SS: -5.1525 ns (at least 0), scan_en to u_regs.u_busy_sync.first_stage$_DFF_P_/SE; 125 of 109343 endpoints miss
    fail setup/shift/FF: -4.1662 ns (at least 0), scan_en to u_regs.u_busy_sync.first_stage$_DFF_P_/SE; 125 of 109343 endpoints miss

A second input delay on ``mgmt_clk`` with two cross-clock false paths
through ``scan_en`` failed the early audit (the false paths matched no path,
and they removed the crossing bound of every SE pin). The shift SDC now
bounds that crossing at 4,900 ps, the input budget and the 900 ps of the
other crossings (commit ab2892d), and the early audit passes.

+-------------+--------------------------------------------------------------+
| Check       | Result                                                       |
+=============+==============================================================+
| slack       | fail, 33 of 36 items: setup in the shift mode as above.      |
|             | Func setup +32.4 ps at SS, hold +5.8 ps at FF; shift hold    |
|             | +5.8 ps at FF                                                |
+-------------+--------------------------------------------------------------+
| goals       | open, 3 of 6: 3.253 and 3.277 descriptors per cycle against  |
|             | 4.0, timer_late_max 325                                      |
+-------------+--------------------------------------------------------------+
| crossings   | pass, 10 of 10, with the shift-mode entry of the reset pins  |
+-------------+--------------------------------------------------------------+
| bench       | pass, 16 of 16, post_pressure rounds inside test=posts       |
+-------------+--------------------------------------------------------------+
| gatesim     | pass, 24 of 24                                               |
+-------------+--------------------------------------------------------------+
| mutants     | pass, 27 of 30 (90%) and 16 of 20 (80%)                      |
+-------------+--------------------------------------------------------------+
| ir          | pass, 0.81% (5.6 mV)                                         |
+-------------+--------------------------------------------------------------+
| power       | pass, 324.5 mW, 291.1 mW of it in the SRAMs                  |
+-------------+--------------------------------------------------------------+
| others      | lock, design, size, placement, structure, grid, coverage,    |
|             | equiv, rtl, macros, lvs, electrical, parasitics, corners,    |
|             | drc, routing, exceptions, constrained, clocks and sdc pass   |
+-------------+--------------------------------------------------------------+

The mutants that survived are 21 and 22 (the timer flag clear), 25 (bank
1's post table count), and control mutants 94, 99, 105 and 109 of the
merger. Run 048 answers them. The hold margin at FF, 5.8 ps, is less than
the 12.0 ps of run 030. The project's own checks (floorplan, flow checks,
scan flush, four-state run, equivalence, Vt share, placement record) passed
7 of 7 on the same layout.
