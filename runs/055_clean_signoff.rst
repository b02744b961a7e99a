=================================================
Run 055: ``make signoff`` from a clean checkout
=================================================

Run 055 is ``make signoff`` in a fresh clone of commit abed89a, with
``build/`` an empty folder, on 8 flow threads and ``-j 12`` for each sign-off
run. It rebuilt the base design and the headroom ECO from the RTL to the
GDS, ran the project's own checks of both, wrote the hand-off views of both
and ran the whole sign-off command on each, one after the other, with
``--record``. It took 2 h 28 min (04:32 to 07:00 UTC, 2026-12-25), of which
the flow of both layouts took 6 minutes (the base design's GDS was written
at 04:37 and the ECO's at 04:39), the own checks and views 9, and the two
sign-off runs 70 and 63. The peak memory in use on the machine, sampled every 30 s, was
35 GB, in the first ten minutes of the base design's sign-off run. The
target ended::

    12 passed, 0 failed

Its twelve targets were the own checks check-floorplan, flow-checks,
scan-flush, sim-four-state, equivalence, check-vt and placement-record, then
eco-own-checks (eco-flow-checks, eco-equivalence, eco-equivalence-fault,
eco-placement and eco-placement-fault, 5 passed), views, eco-views,
signoff-run and eco-signoff-run.

Own checks
==========

The flow checks of the two layouts printed the lines below (the base
design first, then the ECO), as in runs 049 and 052.

::

    PASS   flow-wns-setup         26.2  slow 26.2 ps, fast 149.2 ps
    PASS   flow-wns-hold           9.9  slow 28.9 ps, fast 9.9 ps
    PASS   flow-sram-lead          2.2  lead 87.6 to 112.8 ps at 41 SRAMs
    PASS   flow-clock-tree         4.4  clk insertion 280.0 / 392.8 / 442.3 ps (least, mean, most) at 35151 registers, 98% from -20.1 to +35.6 ps of the mean; mgmt_clk 152.8 to 156.2 ps

    PASS   flow-wns-setup         26.1  slow 26.1 ps, fast 149.2 ps
    PASS   flow-wns-hold           9.9  slow 28.9 ps, fast 9.9 ps
    PASS   flow-sram-lead          2.0  lead 87.8 to 113.0 ps at 41 SRAMs
    PASS   flow-clock-tree         4.6  clk insertion 280.0 / 393.0 / 442.3 ps (least, mean, most) at 35151 registers, 98% from -20.1 to +35.4 ps of the mean; mgmt_clk 152.8 to 156.2 ps

The scan flush passed on all 16 chains, the four-state run passed, the
layout netlist of the base design was EQUIVALENT to its RTL with
``scan_en`` at 0, SLVT was 13.61% of the standard cells against 28%, and
the placement record listed 1,283 signal pins and 41 macros. The ECO's
layout was EQUIVALENT to the patched RTL, and the base layout against the
patched RTL, its failing case, came out NOT EQUIVALENT. The ECO's placement
record showed 0 differences from the base's over 41 macros and 1,283 pins,
and a copy with one macro and one pin moved failed with 4 differences.

Sign-off
========

The two sign-off runs ended as below.

::

    SIGNOFF OPEN fanworm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
            fail bench_desc_per_cycle: 3.253 (at least 4) [open: ...]
            fail bench_in_step_per_cycle: 3.277 (at least 4) [open: ...]

    SIGNOFF OPEN fanworm_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
            fail bench_desc_per_cycle: 3.253 (at least 4) [open: 3.253 against 4.0, the base design's miss: ...]

In both, every check but goals passed, and every failing goal is on the
pending list with its cause. The figures are listed below.

+------------------------------+---------------------------+---------------------------+
| Figure                       | Base design               | Headroom ECO              |
+==============================+===========================+===========================+
| Setup slack, func, SS / FF   | +28.1 / +148.7 ps         | +27.4 / +148.7 ps         |
+------------------------------+---------------------------+---------------------------+
| Hold slack, FF, both modes   | +9.7 ps                   | +9.7 ps                   |
+------------------------------+---------------------------+---------------------------+
| Setup slack, shift, SS       | +144.7 ps                 | +144.7 ps                 |
+------------------------------+---------------------------+---------------------------+
| Slack items                  | 36 of 36                  | 36 of 36                  |
+------------------------------+---------------------------+---------------------------+
| Clock latency, skew, port    | 364.2, 70.8, 43.4 ps,     | 364.4, 70.8, 43.3 ps,     |
| skew, slew                   | 28.6 ps                   | 28.6 ps                   |
+------------------------------+---------------------------+---------------------------+
| Frozen                       | none                      | 7 of 7: ports, pins, pin  |
|                              |                           | order, outline, placement |
|                              |                           | and clock tree            |
+------------------------------+---------------------------+---------------------------+
| Cells added / removed /      | none                      | 1,195 / 410 / 0 / 0,      |
| resized / moved              |                           | 1,605 against 4,241;      |
|                              |                           | 3,117 nets rerouted       |
+------------------------------+---------------------------+---------------------------+
| Bench                        | 16 of 16; 3.253 and 3.277 | 16 of 16; headroom        |
|                              | descriptors per cycle,    | workload 3.349, latency 8 |
|                              | latency 8, single queue   |                           |
|                              | 1.000, timer 0 late       |                           |
+------------------------------+---------------------------+---------------------------+
| Gate-level simulation        | 24 of 24                  | 24 of 24                  |
+------------------------------+---------------------------+---------------------------+
| Coverage, lines / branches   | 99.54% / 98.71%           | 99.54% / 98.87%           |
+------------------------------+---------------------------+---------------------------+
| Mutants, all / control       | 28 of 30 (93.3%), 14 of   | 28 of 30 (93.3%), 14 of   |
|                              | 20 (70.0%, the bar)       | 20 (70.0%, the bar)       |
+------------------------------+---------------------------+---------------------------+
| Static IR drop               | 0.81% (5.6 mV)            | 0.81% (5.6 mV)            |
+------------------------------+---------------------------+---------------------------+
| Power                        | 324.3 mW, 291.1 mW in the | 324.4 mW, 291.1 mW in the |
|                              | SRAMs, leakage 5.6 mW     | SRAMs, leakage 5.6 mW     |
+------------------------------+---------------------------+---------------------------+
| Cells                        | 109,198 in the sign-off   | 109,358 in the sign-off   |
|                              | count, 141,348 placed,    | count, 142,133 placed,    |
|                              | 66.7% utilization         | 66.8% utilization         |
+------------------------------+---------------------------+---------------------------+
| Router and deck violations   | 0 and 0                   | 0 and 0                   |
+------------------------------+---------------------------+---------------------------+
| Goals                        | 4 of 6                    | 7 of 8                    |
+------------------------------+---------------------------+---------------------------+

The recorded figures equal those of runs 053 and 054 to the last digit, so
``runs/signoff.csv`` is unchanged by this run. The drc check ran its deck
on 171 of the die's 851 windows, as the command draws them. The surviving
mutants are those of runs 053 and 054 (21 and 22 of the drawn set, control
mutants 90, 93, 94, 99, 105 and 109), traced in run 048.

Repeatability
=============

The clean build was compared with the main build, whose layouts are those
of runs 049 and 053 (the ECO of run 054). The final DEFs of both designs
are equal byte for byte. ``scripts/compare_gds.py`` found both final GDS
files equal record for record apart from the write dates of their 294 and
325 BGNLIB and BGNSTR records, which are all that a byte comparison had
found to differ. Of the hand-off views, the LEF, netlist, Liberty models,
SPEF and placement records of both designs are equal byte for byte. The
shift SDC of the clean build holds the 9,000 ps bound of commit 95754f5,
where the main build's views, written before that commit, still held
4,900 ps.

Not run or not judged
=====================

* The hold of ``scan_en`` at the 125 SE pins of chain 15 is not timed,
  since that path is a crossing to ``mgmt_clk``.
* The SRAM views are typical only, so timing through the SRAMs, the power
  and the IR drop are estimates, as the sign-off notes say.
* The kit has no antenna rules and no device-level LVS deck; lvs traced the
  GDS's metal and vias to the cells' pins.
* The release bars are run 056.
