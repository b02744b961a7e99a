===============================
Run 026: setup repair margin 25
===============================

Run 026 is run 025 with SETUP_SLACK_MARGIN at 25 ps (commit 473ec9f), so
that the repairs after the tree and after global routing aim above the
36 ps that the rerouted buffers cost in run 025.

+----------------------------------+-------------+-------------+
| Figure (flow's own timer)        | Run 025     | Run 026     |
+==================================+=============+=============+
| Setup at global routing          | -34.7 ps    | +6.6 ps     |
+----------------------------------+-------------+-------------+
| Setup, extracted (final report)  | -14.8 ps    | +4.3 ps     |
+----------------------------------+-------------+-------------+
| Global-route overflow            | 2,042       | 1,850       |
+----------------------------------+-------------+-------------+
| Router violations                | 0           | 0           |
+----------------------------------+-------------+-------------+

The flow checks then failed on two items. Their setup figure read -11.2 ps
at an input port, because the checks read the flow's written SDC and then
the committed one, each with its own reference pin for the port budgets,
and both before the extracted parasitics. Read in sign-off's order
(parasitics, then the committed SDC alone) they gave +22.0 ps, close to
the +25.7 ps that sign-off's timer gave on the same layout. The second was
the SRAM clock lead: 94.6 to 121.2 ps on extracted wires, against
100 +/- 15 ps, with the bank SRAMs up to 21 ps over the builder's estimate.
Run 027 mends it on the routed design.
