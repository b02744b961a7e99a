========================================
Run 044: headroom ECO on the routed base
========================================

The headroom option (Section 13 of the specification) was put into the routed
layout of run 045 (commit 62e9404) as a functional ECO, with the base's
floorplan, clock tree, scan chains and wiring kept. The stage runs at 8 cores
and gave the same counts and slack in two runs.

1 Stage
=======

The patched RTL was synthesized with the base's script and settings. The two
netlists were simulated on the same random register, port and macro values
(32,768 sets), and 84 D pins differed: ``e5_limit`` (11 bits),
``e5_strides`` (9 bits) and ``e5_pre_drop`` in each of the four banks. No
clock gate enable, macro input or output port differed. The fan-in cones of
those D pins in the ECO netlist hold 1,100 cells.

The cones were added to a copy of the base's final database, with each cone
input on the net of its register or macro pin, and the 84 D pins were moved
to them. The gates that then drove nothing were removed, 460 in all (411 of
synthesis, 29 hold buffers and 20 repair buffers). The new cells started at
the mean of their pins and were legalized with every other cell locked. Nine
of them moved over 12 rows, the furthest by 7.5 um. Placed, the patched
registers missed setup by up to 140 ps on global-route estimates:

::

    bank[3].u_bank.e5_pre_drop$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1371.03 1510.69 -139.66 (VIOLATED)
    bank[0].u_bank.e5_strides[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1390.92 1506.54 -115.61 (VIOLATED)

Repair then worked with every untouched cell and net held. It resized 1,051
of the new cells, inserted 74 buffers and removed 5, and added 11 hold
buffers. The 2,280 nets whose pins changed were routed again incrementally.
The router's first pass left 1,611 violations and its second none.

2 Cells
=======

The counts below are taken against the base's 143,305 cells without fill,
decap and taps. The figures are those of the stage report and of the sign-off
check ``frozen``.

+------------------------------+-----------+-----------------------------+
| Figure                       | Cells     | Share of the base's cells   |
+==============================+===========+=============================+
| Added                        | 1,182     | 0.82%                       |
+------------------------------+-----------+-----------------------------+
| Removed                      | 460       | 0.32%                       |
+------------------------------+-----------+-----------------------------+
| Resized                      | 0         | 0                           |
+------------------------------+-----------+-----------------------------+
| Moved                        | 0         | 0                           |
+------------------------------+-----------+-----------------------------+
| Added, removed and resized   | 1,642     | 1.15% (goal under 3%)       |
+------------------------------+-----------+-----------------------------+

Fill was laid again around the new cells and the holes of the removed
ones: 1,383 fill and decap cells were added, 1,559 removed and 598 changed
in size, out of 172,490.

3 Before and after
==================

The flow checks of the base and of the ECO layout are compared below. Both
read extracted wires with the functional SDC.

+----------------------------------+------------------------+------------------------+
| Flow check                       | Base (run 045)         | ECO (run 044)          |
+==================================+========================+========================+
| Cells, macros included           | 143,305                | 144,027                |
+----------------------------------+------------------------+------------------------+
| Standard-cell area               | 24,190.9 um2           | 24,264.6 um2           |
+----------------------------------+------------------------+------------------------+
| Signal nets                      | 146,257                | 146,979                |
+----------------------------------+------------------------+------------------------+
| Setup, SS / FF                   | -1.4 / +141.5 ps       | -1.4 / +141.4 ps       |
+----------------------------------+------------------------+------------------------+
| Hold, SS / FF                    | +7.3 / +0.9 ps         | +7.4 / +1.0 ps         |
+----------------------------------+------------------------+------------------------+
| Patched registers, setup SS / FF | --                     | +23.6 / +258.9 ps      |
+----------------------------------+------------------------+------------------------+
| Patched registers, hold SS / FF  | --                     | +61.8 / +26.6 ps       |
+----------------------------------+------------------------+------------------------+
| SRAM lead                        | 87.5 to 112.2 ps       | 87.7 to 112.2 ps       |
+----------------------------------+------------------------+------------------------+
| clk insertion, least / mean /    | 476.1 / 588.3 /        | 476.5 / 588.7 /        |
| most                             | 661.8 ps               | 662.0 ps               |
+----------------------------------+------------------------+------------------------+
| Router violations                | 0                      | 0                      |
+----------------------------------+------------------------+------------------------+

The worst setup path at SS is the base's own, ``port[2].u_port.entry[1]``
data at -1.41 ps, and the clock tree misses its skew band by 11.3 ps as in
the base. Both failed the flow checks before the ECO, and the ECO leaves them
as they were. The rebuilt tree of run 046 was not patched here.

4 Checks
========

The project's own checks gave the results below.

+---------------------------+------------------------------------------------------------+
| Check                     | Result                                                     |
+===========================+============================================================+
| Equivalence               | ECO layout against the patched RTL, scan_en at 0:          |
|                           | equivalent. Base layout against the same RTL: not          |
|                           | equivalent, as it must be.                                 |
+---------------------------+------------------------------------------------------------+
| Frozen placement          | 41 macros and 1,283 pins as in the base. A copy with one   |
|                           | macro a row north and reg_ack a track east fails on both.  |
+---------------------------+------------------------------------------------------------+
| Flow checks               | all pass but setup at SS and the clock tree, as the base   |
+---------------------------+------------------------------------------------------------+

5 Sign-off
==========

A run of ``signoff run signoff/fanworm_eco.toml --only logic,layout,timing``
on this layout was stopped at 00:11 UTC, before its layout and timing groups
ended, so that the whole sign-off runs of the rebuilt base could have the
machine. The checks that ended are listed below.

+---------------+---------+------------------------------------------------------+
| Check         | Verdict | Note                                                 |
+===============+=========+======================================================+
| size          | PASS    | 2 of 2 items                                         |
+---------------+---------+------------------------------------------------------+
| placement     | PASS    | 4 of 4 items                                         |
+---------------+---------+------------------------------------------------------+
| structure     | PASS    | 7 of 7 items, 82 listed constant outputs and 35      |
|               |         | listed unread inputs                                 |
+---------------+---------+------------------------------------------------------+
| grid          | PASS    | 7 of 7 items                                         |
+---------------+---------+------------------------------------------------------+
| crossings     | PASS    | 7 of 7 items                                         |
+---------------+---------+------------------------------------------------------+
| frozen        | PASS    | 7 of 7 items, the 460 listed removals allowed        |
+---------------+---------+------------------------------------------------------+
| equiv         | PASS    | 6 of 6 items, scan_en at 0                           |
+---------------+---------+------------------------------------------------------+
| rtl           | PASS    | 6 of 6 items, scan_en at 0                           |
+---------------+---------+------------------------------------------------------+
| antenna       | N/A     | the kit has no antenna rules                         |
+---------------+---------+------------------------------------------------------+

The timer's reports of the stopped run, which carry no verdict, gave the
worst slacks below. The shift mode at FF was not reached.

+-------+--------+-----------+-----------+
| Mode  | Corner | Setup     | Hold      |
+=======+========+===========+===========+
| func  | SS     | +3.4 ps   | +6.0 ps   |
+-------+--------+-----------+-----------+
| func  | FF     | +140.2 ps | +1.7 ps   |
+-------+--------+-----------+-----------+
| shift | SS     | +158.8 ps | +6.0 ps   |
+-------+--------+-----------+-----------+

Not checked on this layout: routing, macros, power and drop, the timing
group's verdicts, the DRC and LVS decks, the gate-level bench and the
project checks. Without rows for ``fanworm_eco`` in ``runs/signoff.csv``
the record check cannot pass a first whole run, and the bench goals of the
base (``bench_desc_per_cycle`` and two more) are missed by the ECO too. The
same stage, run from make on the rebuilt base of run 049, added 1,195 cells
and removed 410, with none resized or moved and the patched registers at
+46.6 ps setup (SS) and +34.9 ps hold (FF).
