=====================================================
Run 064: ``make signoff`` and ``make release`` of 1.1
=====================================================

Run 064 is ``make signoff SIGNOFF_JOBS=8`` and then ``make release
SIGNOFF_JOBS=8`` in a fresh clone of commit 936d822 (release 1.1), with
``build/`` an empty folder and 8 flow threads. It repeats run 063 in one
uninterrupted run: in run 063 the ECO's sign-off passed only on a repeat,
after commit 936d822 wrote the ECO's frozen table anew. Both targets ran
on the machine alone, one after the other (2026-12-25).

``make signoff``
================

The target took 2 h 10 min (20:23:50 to 22:33:59 UTC). Synthesis and the
layout of the base design reached its GDS at 20:28:55 and the ECO's layout
its GDS at 20:30:14; the own checks and the hand-off views of both took
until about 20:37, the base design's sign-off run 3,581 s and the ECO's
3,439 s. It ended::

    12 passed, 0 failed

The own checks printed the same figures as in run 063. The flow checks of
the two layouts (the base design's ``make flow-checks`` first, then the
ECO's ``make eco-flow-checks``)::

    PASS   flow-wns-setup         20.5  slow 20.5 ps, fast 152.0 ps
    PASS   flow-wns-hold          10.3  slow 37.9 ps, fast 10.3 ps
    PASS   flow-sram-lead          3.2  lead 88.2 to 111.8 ps at 41 SRAMs
    PASS   flow-clock-tree         6.1  clk insertion 285.0 / 396.8 / 443.1 ps (least, mean, most) at 34562 registers, 98% from -20.7 to +33.9 ps of the mean; mgmt_clk 182.0 to 186.7 ps

    PASS   flow-wns-setup         20.5  slow 20.5 ps, fast 152.4 ps
    PASS   flow-wns-hold          10.3  slow 37.9 ps, fast 10.3 ps
    PASS   flow-sram-lead          3.1  lead 88.3 to 111.9 ps at 41 SRAMs
    PASS   flow-clock-tree         6.2  clk insertion 285.0 / 396.9 / 443.1 ps (least, mean, most) at 34562 registers, 98% from -20.7 to +33.8 ps of the mean; mgmt_clk 182.0 to 186.1 ps

The floorplan check, scan flush, four-state run, equivalence (base layout
to RTL with ``scan_en`` at 0), Vt share and placement record passed; the
ECO's own checks passed 5 of 5 (flow checks, equivalence to the patched
RTL, the base layout against the patched RTL NOT EQUIVALENT as it must,
frozen placement with 0 differences, and a copy with one macro and one pin
moved failing).

The two sign-off runs ended::

    SIGNOFF OPEN fanworm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fanworm_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Excerpts of the base design's run::

    PASS  bench        16 of 16 items passed, 115 s
    PASS  lvs          7 of 7 items passed, 623 s
    PASS  slack        36 of 36 items passed, 987 s
    PASS  ir           2 of 2 items passed, 1595 s
    PASS  gatesim      24 of 24 items passed, 1736 s
    PASS  drc          3 of 3 items passed, 2383 s
    PASS  mutants      2 of 2 items passed, 2598 s
    OPEN  goals        4 of 6 items passed, 0 s
            fail bench_desc_per_cycle: 3.253 (at least 4) [open: ...]
            fail bench_in_step_per_cycle: 3.277 (at least 4) [open: ...]
    figures: ... synth_cells=1.0806e+05 ... cell_area_um2=23138 wire_length_um=2.0223e+06 power_mw=323.09 period_ns=0.9 setup_slack_ns=0.037225 hold_slack_ns=0.0091 ...

and of the ECO's::

    PASS  frozen       7 of 7 items passed, 388 s
            note: placement: frozen.except allows 430 changes
    OPEN  goals        7 of 8 items passed, 0 s
            fail bench_desc_per_cycle: 3.253 (at least 4) [open: ...]
    figures: ... bench_headroom_desc_per_cycle=3.349 ... synth_cells=1.0816e+05 ... cell_area_um2=23209 ... power_mw=323.15 period_ns=0.9 setup_slack_ns=0.037453 hold_slack_ns=0.009401 ... cells_changed=1578

The ECO's frozen check passed on its first run this time. Every figure
that ``--record`` wrote equals run 063's: the ``runs/signoff.csv`` that
the run wrote in the clone is byte for byte the one committed from run
063. Static IR drop was 0.97% on VDD and 0.78% on VSS in both designs, at
clock leaf buffers, coverage 99.54% of lines and 98.71% of branches (the
ECO 98.87%), and mutants 28 of 30 (all) and 14 of 20 (control) in both.

The final DEFs of both designs equal those of the main build byte for byte
(``cmp``), as in run 063.

The record of run 063 and the README's targets table had given the flow
checks' SRAM lead, clock insertion and fast setup of the two designs the
wrong way round (the base design's figures under the ECO and the reverse).
The log order above, which both runs share, settled it; both documents now
give the base design 88.2 to 111.8 ps of SRAM lead and 98% of its
registers from -20.7 to +33.9 ps of the mean, and the ECO 88.3 to 111.9 ps
and -20.7 to +33.8 ps.

``make release``
================

The target ran ``signoff run --release`` on each configuration, keeping
every layout stage (00:39:16 ended it, 2 h 5 min after ``make signoff``).
Against the release bars nothing may stay open, so the pending list does
not excuse a goal. It ended::

    0 passed, 2 failed

with the two runs::

    FAIL  goals        4 of 6 items passed, 0 s
            fail bench_desc_per_cycle: 3.253 (at least 4) [open: ...]
            fail bench_in_step_per_cycle: 3.277 (at least 4) [open: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL fanworm (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  goals        7 of 8 items passed, 0 s
            fail bench_desc_per_cycle: 3.253 (at least 4) [open: ...]
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL fanworm_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The base design's run took 3,658 s and the ECO's 3,859 s. Every other
check passed in both, as in ``make signoff``, and the record check found
each figure of ``runs/signoff.csv`` (20 for the base design, 23 for the
ECO) equal to the run's. The throughput goals are the only release bars
that release 1.1 misses, as for release 1.0 (run 056).

Time, memory and disk
=====================

The memory in use on the machine (``free -m``, sampled every 30 s) peaked
at 35.9 GB at 21:44, in the base design's sign-off run, and at 33.5 GB in
the ECO's, with nothing else running. ``make signoff`` wrote 25 GB below
``build/`` (43 GB of the disk in use at the start, 68 GB at the end).
During ``make release`` the memory in use peaked at 36.2 GB at 23:43, in
the base design's run; the disk in use rose by 6 GB more, to 74 GB.
