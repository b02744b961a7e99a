========================
Run 029: slew margin 10%
========================

Run 029 is run 027 with SLEW_MARGIN and CAP_MARGIN at 10 in the flow, so
that repair on estimated wires keeps room for the routed ones. The whole
flow ran again at eight threads.

The margin left one pin over the limit all the same (``rebuffer27911/A``,
320.58 ps, driven by an INVx1 over 45 um), and the new clock tree came out
with the pending and batch-state SRAMs late instead of early. The trim
stage can only take lead away, so the leads stayed out of bounds.

+-----------------------------------+-------------------+-------------------+
| Figure                            | Run 027           | Run 029           |
+===================================+===================+===================+
| SRAM clock lead after the trim    | 87.4 to 112.4 ps  | 76.2 to 112.4 ps  |
+-----------------------------------+-------------------+-------------------+
| SRAMs trimmed                     | 11                | 14                |
+-----------------------------------+-------------------+-------------------+
| Cell pins over the slew limit     | 1 (333 ps)        | 1 (320.6 ps)      |
+-----------------------------------+-------------------+-------------------+
| Setup, extracted (final report)   | +4.3 ps           | +10.7 ps          |
+-----------------------------------+-------------------+-------------------+
| Router violations                 | 0                 | 0                 |
+-----------------------------------+-------------------+-------------------+

The margins were taken out again, and run 030 rebuilds run 027.
