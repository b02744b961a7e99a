=============================
Fanworm-SRQ Integration Notes
=============================

1 Block
=======

Fanworm-SRQ is delivered as one flat hard block, ``fanworm``, of
360.72 × 224.64 µm in ASAP7. Its function, floorplan and clocking are given
in Fanworm-SRQ Specification, and its ports, registers and formats in
Fanworm-SRQ Interface. Signals use M1 to M7 and the block's power uses M8 and
M9, so chip signals are not routed across the block.

2 Clocks
========

The block has two clocks, listed below.

+-----------+---------------+------------+--------+----------------------+
| Clock     | Pin           | Functional | Shift  | Relation             |
+===========+===============+============+========+======================+
| clk       | north centre  | 900 ps     | 10 ns  |                      |
+-----------+---------------+------------+--------+----------------------+
| mgmt_clk  | north centre  | 4.0 ns     | 10 ns  | asynchronous to clk  |
+-----------+---------------+------------+--------+----------------------+

The port budgets count from the mean clock arrival at the block's port
registers, and the Liberty view includes the block's clock insertion delay.
The chip clock tree must therefore be balanced against the port registers
inside the block, not against the clock pin. The block handles the crossings
between the two clocks with two-flop synchronizers on handshake levels, and
the chip needs no timing relation between them.

3 Resets
========

The resets and their minimum lengths are listed below. Both are active low.

+-------------+--------------------+--------------+--------------------------------------------+
| Reset       | Minimum length     | Assertion    | Release                                    |
+=============+====================+==============+============================================+
| rst_n       | 32 clk cycles      | asynchronous | synchronized inside by two clk flops       |
+-------------+--------------------+--------------+--------------------------------------------+
| mgmt_rst_n  | 8 mgmt_clk cycles  | asynchronous | synchronized inside by two mgmt_clk flops  |
+-------------+--------------------+--------------+--------------------------------------------+

Each clock must run while its reset is asserted, because the resets act
synchronously inside the block. Either reset may be applied alone, and in any
order with the other. After ``rst_n`` rises the block clears its queue contexts
for 256 cycles and accepts its first descriptor or post at the 262nd ``clk``
edge, or at the 263rd when the reset synchronizer loses the first edge after
the rise. STATUS[0] reads 1 in a read acknowledged at the fourth ``mgmt_clk``
edge after the 262nd ``clk`` edge or later (Fanworm-SRQ Specification, Section
7.4). All queues are then disabled until they are written over the register
port. A management reset alone leaves traffic running.

The descriptor and post ports accept no transfer after the fifth ``clk`` edge
that follows the fall of ``rst_n``, and the register port lowers ``reg_ack``
by the sixth ``mgmt_clk`` edge after ``mgmt_rst_n`` falls. The full edge
counts are given in Fanworm-SRQ Interface, Section 3.4.

4 Port timing
=============

The edges and budgets of the ports are listed below. The budgets are external
delays at the block pins, with a minimum of 0, and assume a
``BUFx2_ASAP7_75t_R`` driver on each input and 4 fF on each output. Wire and
buffers at the chip level come out of the partner's share. In scan shift all
ports have 40% of the 10 ns period.

+--------------------------+------------------+--------------+--------------+--------------+
| Interface                | Edge             | Clock        | Input delay  | Output delay |
+==========================+==================+==============+==============+==============+
| pN_desc_*, pN_plc_* (N = | west, p0 at the  | clk          | 585 ps       | 585 ps       |
| 0 to 3)                  | north end        |              |              |              |
+--------------------------+------------------+--------------+--------------+--------------+
| post_*                   | east             | clk          | 405 ps       | 405 ps       |
+--------------------------+------------------+--------------+--------------+--------------+
| cqe_*                    | east             | clk          | 495 ps       | 495 ps       |
+--------------------------+------------------+--------------+--------------+--------------+
| reg_*                    | north            | mgmt_clk     | 1.8 ns       | 1.8 ns       |
+--------------------------+------------------+--------------+--------------+--------------+
| scan_*                   | south            | clk,         | 40% of the   | 40% of the   |
|                          |                  | mgmt_clk     | period       | period       |
+--------------------------+------------------+--------------+--------------+--------------+

The placement output has no ready, and the partner must take each placement.
The register port is a four-phase handshake driven from ``mgmt_clk``.

5 Hand-off views
================

``make views`` writes the views below into ``build/fanworm/views`` from the
final database that the flow holds, and ``make eco-views`` writes the same
views of the headroom ECO into ``build/fanworm_eco/views``. They are not
committed. Each corner's timing is written in a session with only that
corner loaded, so that the FF model carries no SS delay. The ECO keeps the
outline, pins, pin order and macro placement of the base design, so the two
LEFs and placement records are the same and only the netlist, the timing
models, the SPEF and the GDS differ.

+------------------------+----------------------------+-------------------------------------------------+
| View                   | File                       | Content                                         |
+========================+============================+=================================================+
| GDS                    | fanworm.gds                | layout, merged with the macro layouts           |
+------------------------+----------------------------+-------------------------------------------------+
| LEF                    | fanworm.lef                | abstract with pins, obstructions and the M8 and |
|                        |                            | M9 power pins                                   |
+------------------------+----------------------------+-------------------------------------------------+
| Liberty                | fanworm_slow.lib,          | timing model at SS and at FF                    |
|                        | fanworm_fast.lib           |                                                 |
+------------------------+----------------------------+-------------------------------------------------+
| Netlist                | fanworm.v                  | Verilog of the final layout, scan chains        |
|                        |                            | stitched                                        |
+------------------------+----------------------------+-------------------------------------------------+
| SPEF                   | fanworm_slow.spef,         | extracted parasitics, one file for each corner  |
|                        | fanworm_fast.spef          | (the kit has one extraction model, so the two   |
|                        |                            | are the same wires)                             |
+------------------------+----------------------------+-------------------------------------------------+
| SDC                    | fanworm_func.sdc,          | constraints of each mode as the timer holds     |
|                        | fanworm_shift.sdc          | them, with the port budgets referred to the     |
|                        |                            | register nearest the mean SS clock arrival      |
|                        |                            | (``-reference_pin``) and no driving cell        |
+------------------------+----------------------------+-------------------------------------------------+
| Pin and macro record   | placement_record.rst       | pin order on each edge and the placement of     |
|                        |                            | each macro                                      |
+------------------------+----------------------------+-------------------------------------------------+

The timing models are written from constraints without a driving cell,
because a driving cell on the clock port would be counted into every arc.
Exceptions with ``-through`` or ``-to`` (the crossings of the register port
and the reset bounds) are left out of the models, which makes them
pessimistic there. The clock latency of the layout of release 1.1 (run
063) at SS is 285.0 to 443.1 ps at the clk registers (mean 396.8 ps) and
182.0 to 186.7 ps at the mgmt_clk registers, by the flow's own timer. The
ECO's latencies are within 0.6 ps of these. The chip's clock tree must
balance against these latencies, which the models carry. As a sign that
each model holds its own corner's delays, the clock-to-output of
``cqe_valid``, at a clock slew of 0 and the smallest load of its table, is
564.1 ps in fanworm_slow.lib and 327.1 ps in fanworm_fast.lib of run 063.

The block's own hold margin is +9.1 ps at FF in both modes, and its setup
margin +37.2 ps at SS (the ECO +37.5 ps), in run 063. The chip's flat
timing, with its own wires at the block's edge, should recheck hold at the
block's ports and inside it, since that margin is small.

6 Macros
========

The block holds the 41 macros below. Each stands against the north or south
core edge, or 0.48 µm off the macro that does, and keeps a 2 µm halo.

+------------------+------------------+-------+------------+----------------------------------------------+
| Function         | Master           | Count | Size (µm)  | Placement                                    |
+==================+==================+=======+============+==============================================+
| context memory   | fakeram_256x64   | 32    | 16.72 × 42 | bank b in column b from the west, macros 0   |
|                  |                  |       |            | to 3 north and 4 to 7 south, west column of  |
|                  |                  |       |            | each block mirrored (MY)                     |
+------------------+------------------+-------+------------+----------------------------------------------+
| pending array    | fakeram_256x64   | 8     | 16.72 × 42 | macros 0 to 3 north and 4 to 7 south, 0, 1,  |
|                  |                  |       |            | 4 and 5 east of the banks and mirrored (MY), |
|                  |                  |       |            | 2, 3, 6 and 7 upright (R0) against the east  |
|                  |                  |       |            | core edge, pins facing the merger channel    |
|                  |                  |       |            | between the two columns                      |
+------------------+------------------+-------+------------+----------------------------------------------+
| batch state      | fakeram7_256x32  | 1     | 8.36 × 42  | north edge, in the middle of the merger      |
|                  |                  |       |            | channel, upright (R0), pins facing west      |
+------------------+------------------+-------+------------+----------------------------------------------+

The macro views are typical only. Timing through them carries a 10% derate and
is an estimate, and their 50 ps input hold is met by an early SRAM clock
(Fanworm-SRQ Specification, Section 9).

7 Power
=======

The VDD and VSS pins lie on the M8 and M9 mesh, and M8 and M9 carry no
signals. The block's static drop must stay within 3% of the supply on each
rail when it is fed at these pins. Sign-off run 063 of release 1.1 read
0.97% (6.8 mV) at 323.1 mW on the throughput workload, about a third of
that limit, and the rest is left to the chip grid. The ECO read 0.97% at
323.1 mW. 291.1 mW of that power is in the SRAMs,
taken from their typical-only views, so the power and the drop are
estimates.

8 Scan
======

The block has 16 scan chains, listed below, on ``scan_in[k]`` and
``scan_out[k]``.

+----------+-----------+--------------------------------------------------+
| Chains   | Clock     | Content                                          |
+==========+===========+==================================================+
| 0 to 14  | clk       | core flops, lengths within 10% of each other     |
+----------+-----------+--------------------------------------------------+
| 15       | mgmt_clk  | management flops                                 |
+----------+-----------+--------------------------------------------------+

Each ``scan_out`` pin is driven by a BUFx4f placed at the pin and is held
to the library's 320 ps slew limit with the 4 fF load. The shift SDC
leaves ``scan_en`` free, so its tree is timed, setup and hold, to the SE
pins of chains 0 to 14 on ``clk``. It reaches the 125 SE pins of chain 15
across the crossing to ``mgmt_clk``, bounded for setup at 9,000 ps from the
pin (the shift period less 10%, clock latency left out). In shift the tester
drives both clocks from one timing set, so ``scan_en`` is also timed for hold
on ``mgmt_clk`` at those pins, with a hold value of 0 after the ``mgmt_clk``
edge. ``scan_en`` high selects shift at 100 MHz on both clocks. It also
holds all SRAM enables low and opens all clock gates. ``scan_en`` must be tied low in
functional use. Each scan cell has only a QN output, so data shifted through
a chain of n cells comes out inverted when n is odd. The chain order and
lengths are in the netlist. Because the RTL ties ``scan_out`` to 0, the RTL and
the netlist are equal with ``scan_en`` at 0 on all outputs except ``scan_out``.
