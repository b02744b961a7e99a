===========
Layout runs
===========

Every layout run of the flat block is listed below with the furthest stage
it reached. Setup is the worst slack at SS and hold the worst at FF, both
as the flow's own timer saw them at that stage. Overflow counts the tracks
over the global router's adjusted capacity. Area and utilization count
standard cells and macros over the core. Runs up to 9 ran at 4 threads,
later ones at 8.

+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| Run | Stage reached   | Setup    | TNS       | Hold    | Hold    | Overflow  | Router | Area (um2), |
|     |                 | (ps)     | (ns)      | (ps)    | buffers | (tracks)  | DRC    | utilization |
+=====+=================+==========+===========+=========+=========+===========+========+=============+
| 9   | global route    | -54      | -8.7      | +8.2    | 14,881  | 1,265     | --     | 49,183, 66% |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 010 | global route,   | -66 (1)  | --        | --      | 1,118   | failed    | --     | 47,832, 64% |
|     | failed          |          |           |         | (1)     |           |        | (1)         |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 011 | global route    | -212     | -19.8     | +0.7    | 4,773   | 42,670    | --     | 49,637, 66% |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 012 | global route    | -210     | -6.7      | -17.8   | 7,374   | 16,939    | --     | 50,991, 68% |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 013 | global route,   | -81 (1)  | --        | --      | 845 (1) | failed    | --     | 50,938, 65% |
|     | failed          |          |           |         |         |           |        | (1)         |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 014 | global route,   | -257 (1) | --        | --      | 1,291   | failed    | --     | --          |
|     | failed          |          |           |         | (1)     |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 015 | global route,   | -349 (1) | --        | --      | 1,527   | failed    | --     | --          |
|     | failed          |          |           |         | (1)     |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 016 | detailed route, | -286     | -49.6     | +12.4   | 2,818   | 4,656     | 1,224  | 51,494, 66% |
|     | failed (2)      |          |           |         |         |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 017 | detailed route, | -370     | -32.5     | +11.9   | 2,501   | 9,805     | 56     | 51,426, 65% |
|     | final DEF (2)   |          |           |         |         |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 018 | detailed route  | -261     | --        | +8.1    | --      | 9,727     | 307    | --          |
|     | (2)             |          |           |         |         |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 019 | global route    | -25.8    | -0.05     | --      | 1,917   | 20,480    | --     | 52,228, 67% |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 020 | global route    | -0.8     | -0.001    | --      | 7,026   | 692       | --     | 53,373, 68% |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 021 | detailed route  | +27.3    | 0         | +5.7    | 2,255   | 1,912     | 0      | 52,128, 66% |
|     | (3)             |          |           |         |         |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 022 | final (3)       | +5.3     | 0         | +8.1    | 1,721   | 2,070     | 0      | 52,083, 66% |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 024 | final (4)       | +6.5     | 0         | --      | --      | 606       | 0      | --          |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 025 | final (4)       | -14.8    | -0.52     | --      | --      | 2,042     | 0      | --          |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 026 | final (3)       | +22.0    | 0         | +12.0   | 5,632   | 1,850     | 0      | 52,496, 67% |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 027 | SRAM clock      | +22.0    | 0         | +12.0   | 5,632   | 1,850     | 0      | 52,496, 67% |
|     | trim, final (3) |          |           |         |         |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 028 | routed repair   | --       | --        | --      | --      | --        | 0      | --          |
|     | (5)             |          |           |         |         |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 029 | final (4)       | +10.7    | 0         | --      | --      | --        | 0      | --          |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 030 | routed ECO,     | +22.0    | 0         | +12.0   | 5,632   | 1,850     | 0      | 52,496, 67% |
|     | final (3)       |          |           |         |         |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 035 | final (3)       | +13.7    | --        | -3.2    | --      | --        | 0      | --          |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 036 | final (3)       | +5.1     | --        | +1.3    | --      | --        | 0      | --          |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 037 | clock tree,     | --       | --        | --      | --      | --        | --     | --          |
|     | stopped         |          |           |         |         |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 038 | final (3)       | +19.5    | --        | +11.2   | 2,651   | --        | 0      | 52,566, 67% |
|     |                 |          |           |         | (6)     |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 039 | routed ECO,     | +19.5    | --        | +11.2   | 2,651   | --        | 0      | 52,566, 67% |
|     | final (3)       |          |           |         | (6)     |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 042 | routed ECO,     | +2.1     | --        | +8.2    | --      | --        | 0      | --          |
|     | final (3)       |          |           |         |         |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 045 | routed ECO,     | -1.4     | --        | +0.9    | --      | --        | 0      | --          |
|     | final (3)       |          |           |         |         |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 046 | routed ECO,     | +28.6    | --        | +6.4    | 1,885   | --        | 0      | 52,301, 67% |
|     | final (3)       |          |           |         | (7)     |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 049 | routed ECO,     | +26.2    | --        | +9.9    | 2,229   | --        | 0      | 52,382, 67% |
|     | final (3)       |          |           |         | (7)     |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 062 | global route,   | -257 (1) | --        | --      | 139 (1) | failed    | --     | 58,504, 75% |
|     | failed          |          |           |         |         |           |        | (1)         |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 063 | routed ECO,     | +20.5    | --        | +10.3   | 1,405   | --        | 0      | 51,958, 66% |
|     | final (3)       |          |           |         | (7)     |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 066 | routed ECO,     | +5.4     | --        | +11.7   | 1,567   | 2,110     | 0      | 52,434, 67% |
|     | final (3)       |          |           |         | (7)     |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 067 | routed ECO,     | +20.1    | --        | +10.0   | 824 (7) | 1,363     | 0      | 53,017, 68% |
|     | final (3)       |          |           |         |         |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 068 | routed ECO,     | +9.8     | --        | +9.6    | 1,395   | 1,085     | 0      | 53,728, 68% |
|     | final (3)       |          |           |         | (7)     |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 069 | routed ECO,     | +25.4    | --        | +6.6    | 1,626   | 824       | 0      | 53,731, 68% |
|     | final (3)       |          |           |         | (7)     |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 070 | routed ECO,     | +2.2     | --        | +8.8    | 1,307   | 705       | 0      | 53,832, 69% |
|     | final (3)       |          |           |         | (7)     |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+
| 071 | routed ECO,     | +11.0    | --        | +13.7   | 1,586   | 771       | 0      | 53,679, 68% |
|     | final (3)       |          |           |         | (7)     |           |        |             |
+-----+-----------------+----------+-----------+---------+---------+-----------+--------+-------------+

(1) After the clock tree, since global routing failed. (2) Timing and
overflow at global routing. (3) Timing on extracted wires from the flow
checks, overflow at global routing. (4) Timing from the flow's final report
on extracted wires, overflow at global routing. (5) Ran at six threads by
mistake, so no figure is carried forward. (6) Cells named hold* in the
final DEF; TNS and overflow of runs 035 to 039 were not read. Runs 023, 031,
040, 047, 050, 051, 053 and 054 were sign-off runs on the layouts of runs
022, 030, 039, 046, 049 and the ECO of run 049, and made no layout. Run 044
is the headroom ECO on the routed database, and run 052 a rebuild of both
layouts from a clean checkout. Run 055 is ``make signoff`` in a clean
checkout of release 1.0 (commit abed89a): it rebuilt both layouts, equal to
those of run 049 and its ECO, and signed them off, and run 056 put the same
build to the release bars. Runs 032 to 034, 041, 043 and 048 were a drop map, a cycle
model and four bench runs. Runs 057 to 061 made no layout: the close-path
model with the review's fixes, the cells of release 1.0 by unit, the hold of
``scan_en`` at chain 15 timed on the layout of release 1.0, the close-path
model on the register schedule of revision 1.1, and the cells recovered
outside the merger. Run 062 built the RTL of merger revision 1.1 and took it
to the testbenches, synthesis and global routing, which failed. Run 063 is
``make signoff`` in a clean checkout of release 1.1 (commit 61a8b3a). Run
064 is ``make signoff`` and ``make release`` in a clean checkout of commit
936d822: it rebuilt both layouts byte for byte equal to those of run 063,
so it has no row of its own. Run 065 made no layout: it mended the bank
and the merger for four faults seen at the ports. Run 066 laid out that RTL
and is ``make signoff`` in a clean checkout of commit 7559293. Its first
layout, at a placement density of 0.50, and two placements judged at
global routing are given in its record. Run 067 gave the bank caches ten
entries, laid out that RTL and is ``make signoff`` in the main checkout at
commit 970fb84. Run 068 added the post store and the pick fix, laid out
that RTL with the routed ECO stage's setup repair, and ran the steps of
``make signoff`` in the main checkout at commits 9af8e0b and d6b45aa; the
layout of the post store before the pick fix is given in its record. Run
069 bounded the wait of the post store, laid out that RTL with the settings
of run 068, and ran the steps of ``make signoff`` in the main checkout at
commits 467a627 and 465c313. Run 070 added the store stall, laid out that
RTL with the routed ECO stage's setup repair timed with ``scan_en`` low,
and ran the steps of ``make signoff`` in the main checkout at commits
623698e and 2907d7a; its first layout, with that repair timed with
``scan_en`` free, missed setup by 0.9 ps and is given in its record. Run
071 replaced the store stall by the lag count, laid out that RTL with the
routed ECO stage repairing hold again on extracted wires (127 more hold
buffers there), and ran the steps of ``make signoff`` in the main checkout
at commits 160e495 and d656d9c; the layouts of the two RTL versions before it
are given in its record. (7) Hold buffers inserted after the tree and at
global route, from the flow's log.

The runs used the following RTL and settings.

+-----+-----------------------------------------------------------------------+
| Run | RTL and change                                                        |
+=====+=======================================================================+
| 9   | 94,755 cells, 40 macros; chains by location (before these records)    |
+-----+-----------------------------------------------------------------------+
| 010 | as run 9; chains by clock gate group                                  |
+-----+-----------------------------------------------------------------------+
| 011 | 99,342 cells; chains again in clock tree order after the tree         |
+-----+-----------------------------------------------------------------------+
| 012 | as run 011; tree skew bounded to 40 ps, leaves to 20 um               |
+-----+-----------------------------------------------------------------------+
| 013 | 104,910 cells; clock nets without spacing rule, density 0.60, larger  |
|     | outline                                                               |
+-----+-----------------------------------------------------------------------+
| 014 | final RTL, 106,305 cells, 41 macros; frozen outline, density 0.50     |
+-----+-----------------------------------------------------------------------+
| 015 | as run 014; batch-state macro at the north edge of the east column    |
+-----+-----------------------------------------------------------------------+
| 016 | as run 015; M6 adjustment 0.10 for global routing                     |
+-----+-----------------------------------------------------------------------+
| 017 | as run 016; M6 adjustment 0.15, macro M6 straps at 10.8 um pitch      |
+-----+-----------------------------------------------------------------------+
| 018 | as run 017; M6 adjustment 0.20                                        |
+-----+-----------------------------------------------------------------------+
| 019 | merger rows, stages, sweep and head loaded by enable, 107,611 cells;  |
|     | floorplan of run 017                                                  |
+-----+-----------------------------------------------------------------------+
| 020 | 109,370 cells; pending east column at the east core edge, batch-state |
|     | macro in the merger channel, stacked macros 0.48 um apart             |
+-----+-----------------------------------------------------------------------+
| 021 | merger row and stage in two copies, 109,302 cells; as run 020         |
+-----+-----------------------------------------------------------------------+
| 022 | as run 021; SRAM clock lead aimed at 93 ps for the tree builder       |
+-----+-----------------------------------------------------------------------+
| 024 | as run 022; scan_en free and untimed in the flow, macro M6 straps at  |
|     | 5.4 um, M8 and M9 at 6.48 um                                          |
+-----+-----------------------------------------------------------------------+
| 025 | write-back count fixed, grant_macro removed, 108,635 cells            |
+-----+-----------------------------------------------------------------------+
| 026 | as run 025; setup repairs aim at +25 ps; flow checks in sign-off's    |
|     | order                                                                 |
+-----+-----------------------------------------------------------------------+
| 027 | as run 026; 11 early SRAM clocks trimmed after routing                |
+-----+-----------------------------------------------------------------------+
| 028 | as run 027; slew repair on extracted wires after routing              |
+-----+-----------------------------------------------------------------------+
| 029 | as run 027; slew and capacitance repair with 10% margin               |
+-----+-----------------------------------------------------------------------+
| 030 | as run 027; drivers sized for slew after routing                      |
+-----+-----------------------------------------------------------------------+
| 035 | post pins at 405 ps, scan_out buffers at the pins, 108,928 cells      |
+-----+-----------------------------------------------------------------------+
| 036 | as run 035 without the scan output limit in the functional SDC        |
+-----+-----------------------------------------------------------------------+
| 037 | as run 036 with a leaf slew of 33 ps for the tree builder             |
+-----+-----------------------------------------------------------------------+
| 038 | as run 036, synthesis with the post pins at 585 ps, 108,635 cells     |
+-----+-----------------------------------------------------------------------+
| 039 | as run 038; late SRAM clock drivers made faster by Vt after routing   |
+-----+-----------------------------------------------------------------------+
| 042 | as run 039; hold repair of scan_en in the flow                        |
+-----+-----------------------------------------------------------------------+
| 045 | V2 fix (commit 62e9404), 109,103 cells; tree cells picked by the      |
|     | builder (RVT alone)                                                   |
+-----+-----------------------------------------------------------------------+
| 046 | as run 045; tree built from LVT and SLVT buffers only                 |
+-----+-----------------------------------------------------------------------+
| 049 | timer sweep fix (run 043), 109,239 cells; as run 046                  |
+-----+-----------------------------------------------------------------------+
| 062 | merger revision 1.1 (patch beside the record), 162,420 cells; as run  |
|     | 049, at 6 threads                                                     |
+-----+-----------------------------------------------------------------------+
| 063 | release 1.1: unused registers removed (run 061), 108,097 cells; as    |
|     | run 049, with the chain 15 hold of scan_en in the shift SDC           |
+-----+-----------------------------------------------------------------------+
| 066 | bank and merger mended (run 065), 110,991 cells; as run 063, with a   |
|     | placement density of 0.55                                             |
+-----+-----------------------------------------------------------------------+
| 067 | ten-entry bank caches (run 067), 114,861 cells; as run 066            |
+-----+-----------------------------------------------------------------------+
| 068 | post store and pick fix (run 068), 120,343 cells; as run 067, with    |
|     | setup sizing on extracted wires in the routed ECO stage               |
+-----+-----------------------------------------------------------------------+
| 069 | store wait (run 069), 120,477 cells; as run 068                       |
+-----+-----------------------------------------------------------------------+
| 070 | store stall (run 070), 119,869 cells; as run 069, with the routed ECO |
|     | stage's setup repair timed with scan_en held low                      |
+-----+-----------------------------------------------------------------------+
| 071 | store lag (run 071), 120,062 cells; as run 070, with hold repaired    |
|     | again on extracted wires in the routed ECO stage                      |
+-----+-----------------------------------------------------------------------+
