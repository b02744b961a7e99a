=====================================
Run 040: whole sign-off on layout 039
=====================================

Run 040 is ``signoff run signoff/fanworm.toml -j 12 --record`` on the
layout of run 039, with the bench of commit 94e6bf2 and the RTL of commit
1a1e4a9. It was the first run to time ``scan_en`` in the shift mode and to
hold the scan outputs to 320 ps.

The checks below reported before the run was stopped. Clocks,
constrained, sdc, exceptions, goals and record had not reported, so the run
has no verdict and wrote no record.

+-------------+--------------------------------------------------------------+
| Check       | Result                                                       |
+=============+==============================================================+
| slack       | fail, 33 of 36 items: hold in the shift mode, scan_en to     |
|             | u_merger.push_place[19]/SE, -11.0 ps at SS, -16.1 at TT,     |
|             | -22.7 at FF, 2 of 109,325 endpoints. Func: setup +30.1 ps at |
|             | SS, hold +9.1 ps at FF                                       |
+-------------+--------------------------------------------------------------+
| crossings   | fail, 8 of 9 items: rst_n and mgmt_rst_n to the first stage  |
|             | of their synchronizers in the shift mode, unlisted           |
+-------------+--------------------------------------------------------------+
| electrical  | pass, 13 of 13 (the scan outputs within 320 ps)              |
+-------------+--------------------------------------------------------------+
| ir          | pass, 0.91% VDD, 0.93% VSS                                   |
+-------------+--------------------------------------------------------------+
| mutants     | pass, 27 of 30 and 15 of 20                                  |
+-------------+--------------------------------------------------------------+
| gatesim     | pass, 24 of 24                                               |
+-------------+--------------------------------------------------------------+
| others      | pass: lock, size, placement, design, structure, bench,       |
|             | grid, coverage, equiv, rtl, lvs, macros, parasitics,         |
|             | corners, power, routing, drc (183,429 markers in 15 stock    |
|             | rules, not judged)                                           |
+-------------+--------------------------------------------------------------+

The bench figures were 3.253 and 3.277 descriptors per cycle, latency 8,
single queue 1.000 and timer_late_max 325. The crossing entry for the shift
mode was added, and ``signoff run --only crossings`` then passed 10 of 10
items. The shift-mode hold is repaired in the flow of run 042.

The run was stopped after 61 minutes, with the constraint audits of both
modes at SS still running (one of them for 32 minutes). On layout 030 the
same audit of the shift mode with ``scan_en`` free took 75 minutes. The
shift SDC therefore holds ``scan_en`` high again, and the shift-mode
crossing entry was taken out with it.
