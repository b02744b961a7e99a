===============================
Run 042: hold repair of scan_en
===============================

Sign-off run 040 timed ``scan_en`` in the shift mode for the first time.
Two SE pins missed hold, both at ``u_merger.push_place``:

::

    fail hold/shift/SS: -0.010994 ns, scan_en to u_merger.push_place[19]$_DFF_P_/SE; 2 of 109325 endpoints miss
    fail hold/shift/FF: -0.022664 ns, scan_en to u_merger.push_place[19]$_DFF_P_/SE; 2 of 109325 endpoints miss

The flow held ``scan_en`` false in every direction, so no repair looked at
its tree. The functional SDC now leaves out only its setup in the flow
(``set_false_path -setup``), which the shift mode times at 10 ns, and hold
repair pads the tree with the same minimum delay of 0 that the shift mode
times. Synthesis does not set SCAN_ENABLE_FREE, so its netlist (108,635
cells) and the clock tree were unchanged.

+--------------------------------+---------------------+---------------------+
| Flow check                     | Run 039             | Run 042             |
+================================+=====================+=====================+
| Setup, SS                      | +19.5 ps            | +2.1 ps             |
+--------------------------------+---------------------+---------------------+
| Hold, FF (func)                | +11.2 ps            | +8.2 ps             |
+--------------------------------+---------------------+---------------------+
| SRAM lead                      | 87.5 to 112.8 ps    | 87.1 to 112.6 ps    |
+--------------------------------+---------------------+---------------------+
| clk insertion, least / mean /  | 298.2 / 411.0 /     | 298.6 / 411.3 /     |
| most                           | 483.5 ps            | 468.6 ps            |
+--------------------------------+---------------------+---------------------+
| Router violations              | 0                   | 0                   |
+--------------------------------+---------------------+---------------------+

Every flow check passed. The setup margin at SS fell to 2.1 ps by the
flow's own timer, which read 3.7 ps less than sign-off on layout 030. A
whole sign-off run on this layout was started and stopped unfinished,
because its shift SDC still left ``scan_en`` free (run 040). The shift SDC
now holds it high, so sign-off does not judge this repair.
