=================================================
Run 063: ``make signoff`` of release 1.1
=================================================

Run 063 is ``make signoff SIGNOFF_JOBS=8`` in a fresh clone of commit 61a8b3a
(release 1.1), with ``build/`` an empty folder and 8 flow threads. Release
1.1 is release 1.0 with the registers that served no function outside the
merger removed (run 061) and the hold of ``scan_en`` at chain 15 timed in
the shift SDC (run 059). The target rebuilt the base design and the headroom
ECO from the RTL to the GDS, ran the project's own checks of both, wrote
the hand-off views of both and ran the whole sign-off command on each, one
after the other, with ``--record``. It took 2 h 33 min (15:52 to 18:25
UTC, 2026-12-25): the flow of both layouts took 7 minutes (the base design's
GDS was written at 15:57 and the ECO's at 15:59), the own checks and views
8, and the two sign-off runs 68 and 64. The target ended::

    11 passed, 1 failed

The ECO's sign-off run failed on its frozen check alone, every other check
passing::

    FAIL  frozen       5 of 7 items passed, 477 s
            fail placement: 428 changes: _112531_ (removed), _112532_ (removed), ... and 423 more
            fail listed: 408 frozen.except names that match no change: _113751_, _113752_, ... and 403 more

The ECO's frozen table still named the cells that the ECO removed from the
layout of release 1.0, and the new base netlist names its cells anew.
Commit 936d822 wrote the table again from the ECO layout's report (``make
eco-frozen-list``, 430 removed cells), and ``make eco-signoff-run
SIGNOFF_JOBS=8`` was repeated in the same clone at that commit, with every
layout stage kept (18:27 to 19:26 UTC).

Own checks
==========

The flow checks of the two layouts printed the lines below (the base
design first, then the ECO). An earlier version of this record gave the two
blocks the other way round; the run's log, in which ``make flow-checks``
of the base design comes before the ECO's ``make eco-flow-checks``, and
run 064 settle the order.

::

    PASS   flow-wns-setup         20.5  slow 20.5 ps, fast 152.0 ps
    PASS   flow-wns-hold          10.3  slow 37.9 ps, fast 10.3 ps
    PASS   flow-sram-lead          3.2  lead 88.2 to 111.8 ps at 41 SRAMs
    PASS   flow-clock-tree         6.1  clk insertion 285.0 / 396.8 / 443.1 ps (least, mean, most) at 34562 registers, 98% from -20.7 to +33.9 ps of the mean; mgmt_clk 182.0 to 186.7 ps

    PASS   flow-wns-setup         20.5  slow 20.5 ps, fast 152.4 ps
    PASS   flow-wns-hold          10.3  slow 37.9 ps, fast 10.3 ps
    PASS   flow-sram-lead          3.1  lead 88.3 to 111.9 ps at 41 SRAMs
    PASS   flow-clock-tree         6.2  clk insertion 285.0 / 396.9 / 443.1 ps (least, mean, most) at 34562 registers, 98% from -20.7 to +33.8 ps of the mean; mgmt_clk 182.0 to 186.1 ps

The scan flush passed on all 16 chains, the four-state run passed, the
layout netlist of the base design was EQUIVALENT to its RTL with
``scan_en`` at 0, SLVT was 15.08% of the standard cells against 28%, and the
placement record listed 1,283 signal pins and 41 macros. The ECO's layout
was EQUIVALENT to the patched RTL, the base layout against the patched RTL
came out NOT EQUIVALENT as it must, and the ECO's placement record showed 0
differences from the base's, while a copy with one macro and one pin moved
failed with 4. The ECO's cones held 84 changed register inputs and 1,085
cone cells.

Sign-off
========

The two sign-off runs ended as below.

::

    SIGNOFF OPEN fanworm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fanworm_eco (not signed off): 27 passed; failed: frozen; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fanworm_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The second ECO line is the repeated run, whose frozen check passed 7 of 7
with the 430 removed cells listed and 1,578 cells changed (1.15% of
137,016).

The main figures against release 1.0 (run 055) are given below.

+------------------------------------+----------------------+----------------------+
| Figure                             | Run 055 (release     | Run 063 (release     |
|                                    | 1.0)                 | 1.1)                 |
+====================================+======================+======================+
| Synthesized cells (sign-off's own  | 109,198              | 108,056              |
| count)                             |                      |                      |
+------------------------------------+----------------------+----------------------+
| Setup at SS, base / ECO            | +28.1 / +27.4 ps     | +37.2 / +37.5 ps     |
+------------------------------------+----------------------+----------------------+
| Hold at FF, base / ECO             | +9.7 / +9.7 ps       | +9.1 / +9.4 ps       |
+------------------------------------+----------------------+----------------------+
| Power, TT, test=workload           | 324.3 mW             | 323.1 mW             |
+------------------------------------+----------------------+----------------------+
| Static IR drop, VDD / VSS          | 0.81% / 0.77%        | 0.97% / 0.78%        |
+------------------------------------+----------------------+----------------------+
| Cell area                          | 23,632 um2           | 23,138 um2           |
+------------------------------------+----------------------+----------------------+
| Coverage, lines / branches         | 99.54% / 98.71%      | 99.54% / 98.71%      |
+------------------------------------+----------------------+----------------------+
| Mutants, all / control             | 28 of 30 / 14 of 20  | 28 of 30 / 14 of 20  |
+------------------------------------+----------------------+----------------------+
| Excepted endpoints                 | 1,263                | 71,225               |
+------------------------------------+----------------------+----------------------+

The excepted endpoints rose because the second, minimum-only arrival of
``scan_en`` on ``mgmt_clk`` reaches the SE pins of chains 0 to 14, where the
register port's hold false path from ``mgmt_clk`` to ``clk`` covers it in
each mode. Those pins keep their hold check from the arrival on ``clk``, and
the exceptions audit passed. The worst VDD drop moved to a clock leaf
buffer at (219.3, 43.5) um.

The clean build's final DEFs of both designs equal those of the main build
byte for byte, and their GDS files equal them record for record apart from
the write dates (``scripts/compare_gds.py``). The memory in use on the
machine, sampled every 30 s, peaked at 33.5 GB during the base design's
sign-off run, with other work beside it; later peaks of up to 44 GB came
with a CI run in parallel. ``make release`` was not run.
