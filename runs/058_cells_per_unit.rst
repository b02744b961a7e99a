==================================
Run 058: synthesized cells by unit
==================================

Run 058 splits the 109,239 cells of the release 1.0 netlist (Fanworm-SRQ
Specification, Section 1) among the units of the RTL, on the RTL of commit
f8db4c7. It ran on 2026-12-25 at 4 threads, in 2.2 minutes and 1.1 GB:

::

    make unit-cells UNIT_CELLS_DIR=/var/cache/fanworm/units NUM_CORES=4

The target first repeats the flow's flat synthesis, whose netlist equals the
flow's netlist of the release byte for byte (SHA-256 beginning
a5c349e0ff82b0c0). A second run with the same libraries, cells, register
policy and constraints keeps every module but optimises across the borders,
and only then groups the cells into the modules. Its flattened netlist was
compared with the flat one cell by cell, each cell by its type and the cells
that feed it back to the ports and the named registers, and matched::

    same: 110131 cells and output bits of units_flat.v match /var/cache/fanworm/units/flat/fanworm.v

The split below is therefore that of the netlist the flow lays out, and it
sums to the flat total with no cell left over. The target writes its reports
(``units.txt``, ``modules.txt``, ``top_cells.txt``, ``held_registers.txt`` and
``compare.txt``) into one folder for each run.

Cells by unit
=============

The table below gives each unit with the modules below it, the SRAM wrappers
included. The 424 clock gate wrappers have a row of their own, which holds the
gates and the 904 enable cells that synthesis moved into them, and the last
column counts the gates that sit in each unit.

+-----------------------------------------+---------+--------+--------+-------------+
| Unit                                    | Cells   | Flops  | Share  | Clock gates |
+=========================================+=========+========+========+=============+
| Ports (fw_port x4)                      | 2,144   | 1,060  | 1.96%  | 20          |
+-----------------------------------------+---------+--------+--------+-------------+
| Ingress crossbar (fw_ingress_xbar)      | 704     | 369    | 0.64%  | 5           |
+-----------------------------------------+---------+--------+--------+-------------+
| Result crossbar (fw_result_xbar)        | 752     | 260    | 0.69%  | 4           |
+-----------------------------------------+---------+--------+--------+-------------+
| Banks (fw_bank x4, 32 SRAM macros)      | 25,870  | 6,624  | 23.68% | 140         |
+-----------------------------------------+---------+--------+--------+-------------+
| Collector (fw_cpl_collect)              | 5,706   | 4,123  | 5.22%  | 49          |
+-----------------------------------------+---------+--------+--------+-------------+
| Merger (fw_merger, 9 SRAM macros)       | 69,439  | 22,376 | 63.57% | 196         |
+-----------------------------------------+---------+--------+--------+-------------+
| Post (fw_post)                          | 185     | 96     | 0.17%  | 3           |
+-----------------------------------------+---------+--------+--------+-------------+
| Registers, fw_regs with 3 fw_sync       | 273     | 118    | 0.25%  | 3           |
+-----------------------------------------+---------+--------+--------+-------------+
| Registers, fw_core_regs with 1 fw_sync  | 953     | 185    | 0.87%  | 4           |
+-----------------------------------------+---------+--------+--------+-------------+
| Registers, fw_reset_sync x2             | 8       | 4      | 0.01%  | 0           |
+-----------------------------------------+---------+--------+--------+-------------+
| Clock gates (fw_clock_gate x424)        | 1,328   | 0      | 1.22%  |             |
+-----------------------------------------+---------+--------+--------+-------------+
| Top level (fanworm)                     | 1,877   | 17     | 1.72%  | 0           |
+-----------------------------------------+---------+--------+--------+-------------+
| Total                                   | 109,239 | 35,232 | 100%   | 424         |
+-----------------------------------------+---------+--------+--------+-------------+

The merger with its own clock gate wrappers holds 70,352 cells (64.40%). They
split as below.

+---------------------------------------+--------+--------------+
| Merger cells                          | Cells  | Share of the |
|                                       |        | merger       |
+=======================================+========+==============+
| Flops                                 | 22,376 | 31.81%       |
+---------------------------------------+--------+--------------+
| Clock gates                           | 196    | 0.28%        |
+---------------------------------------+--------+--------------+
| SRAM macros                           | 9      | 0.01%        |
+---------------------------------------+--------+--------------+
| Sequential, in all                    | 22,581 | 32.10%       |
+---------------------------------------+--------+--------------+
| Combinational (717 of them in the     | 47,771 | 67.90%       |
| enable logic of its clock gates)      |        |              |
+---------------------------------------+--------+--------------+

The four ports differ by up to 22 cells and the four banks by up to 353,
because logic is optimised across the borders before the grouping. The top
level holds the 17 flops of the reset tree and 1,860 logic cells that
synthesis placed between units. Traced through the other logic cells of the
top, 794 of them drive the block's outputs from a single unit (mostly the
inverters behind the output flops of the merger on ``cqe_data`` and of the
ports on ``pN_plc_data``), 99 drive constant output bits (``scan_out`` and the
zero fields of ``cqe_data``), 6 belong to the reset tree and 961 join two or
more units. These are the cells that flattening shares across the units. The
merger's 70,352 cells compare with 54,157 in its own synthesis of run 002,
under other settings and an earlier RTL, and that difference was not traced.

Cells that do not serve the function
====================================

Another run of the same script lets synthesis drop registers that are constant
or equal to another, which the flow's register policy keeps. It came out at
106,611 cells and 34,315 flops, 2,628 cells and 917 flops fewer. The
candidates below come from that run's list of dropped bits and from the RTL.
The estimate counts the flops and the logic cells of the release netlist that
feed only them, so it is a lower bound where the readers of a constant bit
would shrink too.

+-------------+---------------------------------------------+-------+------------------------------------------+
| Unit        | Candidate                                   | Cells | Evidence                                 |
+=============+=============================================+=======+==========================================+
| Ports,      | Descriptor hash [58:27], which Interface    | 512   | fw_port.sv:84 stores all 64 bits,        |
| ingress     | Section 4.1 leaves unused, stored in both   |       | fw_ingress_xbar.sv:176 holds them, and   |
| crossbar    | port entries and the ingress hold registers |       | fw_bank.sv:1097 takes the payload into   |
|             | (384 flops, 128 select cells)               |       | e5_side_data on side writes alone        |
+-------------+---------------------------------------------+-------+------------------------------------------+
| Merger      | ``spare`` equals ``row_incoming`` in every  | 278   | dropped as equal, fw_merger.sv           |
|             | cycle after the first (278 flops)           |       | lines 203 and 221                        |
+-------------+---------------------------------------------+-------+------------------------------------------+
| Merger      | ``flag_clear_select`` equals                | 256   | dropped as equal, both load              |
|             | ``swept_select`` (256 flops)                |       | ``sweep_select`` (fw_merger.sv:1576 and  |
|             |                                             |       | :1640)                                   |
+-------------+---------------------------------------------+-------+------------------------------------------+
| Ports,      | Placement bits [38:36] and [63:54] are      | 156   | dropped as constant, 13 bits in each     |
| result      | always zero, yet registered in              |       | port and 13 in each port register of the |
| crossbar    | ``plc_data`` and in the result crossbar     |       | result crossbar                          |
+-------------+---------------------------------------------+-------+------------------------------------------+
| Banks       | ``e4_length`` repeats                       | 56    | dropped as equal, fw_bank.sv:1055 and    |
|             | ``e4_payload[26:13]`` (14 flops a bank)     |       | :1057                                    |
+-------------+---------------------------------------------+-------+------------------------------------------+
| Banks       | Upper bits of the per-code ``width``        | 44    | dropped as constant in every state,      |
|             | registers (11 flops a bank)                 |       | fw_bank.sv:703                           |
+-------------+---------------------------------------------+-------+------------------------------------------+
| Merger      | Constant bits of ``push_place`` (37),       | 76    | dropped as constant, fw_merger.sv:1348   |
|             | ``action_pick`` (24), ``forward_stay`` (10) |       | sets ``push_place[0]`` to 1              |
|             | and ``action_reason`` (4)                   |       |                                          |
+-------------+---------------------------------------------+-------+------------------------------------------+
| Registers   | ``moderation_period[31]`` stays 0, because  | 1     | fw_core_regs.sv:142 and :143, not found  |
|             | a write with bit 31 set is refused          |       | by synthesis                             |
+-------------+---------------------------------------------+-------+------------------------------------------+

These add up to about 1,380 cells (1.3% of the block). The script also prices
copies that look deliberate, most of them with a comment on timing in the RTL,
and they should stay unless timing allows otherwise. They are the merger's
``victim_copy`` (24 flops), ``drain_pick`` (24), ``request_copy`` (8 flops and
8 cells) and the extra ``stage_advanced`` and ``row_reloaded`` bits (6), the
banks' second fill select beside ``fill_field_select`` (32 flops and 32 cells)
and ``e3_valid`` beside ``e3_alloc_valid`` (4), and five of the seventeen
reset leaves at the top, 143 cells in all.

Every logic cell drives a cell or a port, and a run that removes registers on
which no output depends kept all 35,232 flops. That run still came out 385
cells smaller, which is the size of the change that another build of the same
registers brings. The port counters and ``CQE_COUNT`` are 32 bits wide, as
their fields are (Interface, Section 5), and unread register bits, such as the
88 bits of ``stage_incoming`` and ``stage_held``, have no flop already.

Not measured
============

The saving of each candidate after an RTL change was not synthesized. The hash
bits were found by reading the RTL, and their 128 select cells were counted by
a one-off query of the same kind on the kept netlist, which the script does
not repeat. The logic that reads a constant or duplicate bit, and the
descriptor legs of the banks' payload select, are left out of the estimates.
The split of the 961 shared top cells among units, the timing effect of the
listed copies, and the area of each unit (only cells were counted) were not
measured. The run record itself is not in the run index.
