===========================================
Run 049: layout of the timer sweep fix
===========================================

Run 049 is the layout of the RTL with the fixes of V2 (run 041) and of the
timer sweep (run 043), both made under the RTL freeze, for a failing test
and a failing goal. Synthesis gave 109,239 cells, 35,232 of them
registers. The flow is that of run 046, with the clock tree built from LVT
and SLVT buffers, at 8 threads (commit 4e6c276). The build in a second
checkout and the rebuild in the main one gave the same figures to the
tenth of a picosecond, so the flow repeats across folders.

The sweep's pointer enable now reads ``request_valid``. It met timing with
no repair of its own, and the flow checks are compared below with run 046.

+--------------------------+---------------------+---------------------+
| Flow check               | Run 046             | Run 049             |
+==========================+=====================+=====================+
| Setup, SS                | +28.6 ps            | +26.2 ps            |
+--------------------------+---------------------+---------------------+
| Hold, FF                 | +6.4 ps             | +9.9 ps             |
+--------------------------+---------------------+---------------------+
| SRAM lead                | 88.3 to 112.2 ps    | 87.6 to 112.8 ps    |
+--------------------------+---------------------+---------------------+
| clk insertion, least /   | 290.7 / 402.8 /     | 280.0 / 392.8 /     |
| mean / most              | 458.6 ps            | 442.3 ps            |
+--------------------------+---------------------+---------------------+
| 98% of registers from    | -20.3 to +32.7 ps   | -20.1 to +35.6 ps   |
| the mean                 |                     |                     |
+--------------------------+---------------------+---------------------+
| mgmt_clk insertion       | 165.5 to 169.1 ps   | 152.8 to 156.2 ps   |
+--------------------------+---------------------+---------------------+
| Router violations        | 0                   | 0                   |
+--------------------------+---------------------+---------------------+
| Hold buffers (tree,      | 869, 1,016          | 1,075, 1,154        |
| global route)            |                     |                     |
+--------------------------+---------------------+---------------------+
| Utilization              | 67%                 | 67% (52,382 um2)    |
+--------------------------+---------------------+---------------------+

The routed trim delayed nine SRAM clock pins whose lead was 113 to 121 ps,
to 87.6 to 95.8 ps. Every flow check passed, and the project's own checks
were run with the sign-off of this layout (run 051). The hold margin at FF
(9.9 ps) is still below the 12.0 ps of run 030.
