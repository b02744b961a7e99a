=====================
Fanworm-SRQ Interface
=====================

1 Interfaces
============

Fanworm-SRQ has four descriptor ports, a buffer post input and a CQE output on
``clk``, and a register port on ``mgmt_clk``. Their edges and budgets are
listed below. A budget is the external delay at the pin, counted from the mean
clock arrival at the block's port registers, with a minimum of 0. Inputs are
driven by ``BUFx2_ASAP7_75t_R`` and outputs drive 4 fF. In scan shift all
ports have 40% of the 10 ns period.

+--------------------------+------------------+--------------+--------------+--------------+
| Interface                | Edge             | Clock        | Input delay  | Output delay |
+==========================+==================+==============+==============+==============+
| Descriptor and           | west, p0 at the  | clk          | 585 ps       | 585 ps       |
| placement, ports 0 to 3  | north end        |              |              |              |
+--------------------------+------------------+--------------+--------------+--------------+
| Buffer post              | east             | clk          | 405 ps       | 405 ps       |
+--------------------------+------------------+--------------+--------------+--------------+
| CQE write                | east             | clk          | 495 ps       | 495 ps       |
+--------------------------+------------------+--------------+--------------+--------------+
| Register port            | north            | mgmt_clk     | 1.8 ns       | 1.8 ns       |
+--------------------------+------------------+--------------+--------------+--------------+
| Clocks and resets        | north, centre    |              | asynchronous |              |
+--------------------------+------------------+--------------+--------------+--------------+
| Scan                     | south            | clk,         | 40% of the   | 40% of the   |
|                          |                  | mgmt_clk     | period       | period       |
+--------------------------+------------------+--------------+--------------+--------------+

2 Ports
=======

The module has one parameter, ``NUM_BANKS`` (4 in the delivered block, or 8),
which does not change the ports. The ports are listed below by interface, in
the order of the module header.

2.1 Clocks and resets
---------------------

The clock and reset pins are listed below. The resets are asserted
asynchronously and act synchronously, so each clock must run while its reset
is low. Their effects are given in Fanworm-SRQ Specification, Section 7.

+------------------------+-----------+-------+----------------------------------------------------------+
| Port                   | Direction | Width | Function                                                 |
+========================+===========+=======+==========================================================+
| clk                    | in        | 1     | core clock, 900 ps                                       |
+------------------------+-----------+-------+----------------------------------------------------------+
| rst_n                  | in        | 1     | core reset, active low, at least 32 clk cycles           |
+------------------------+-----------+-------+----------------------------------------------------------+
| mgmt_clk               | in        | 1     | management clock, 4.0 ns, asynchronous to clk            |
+------------------------+-----------+-------+----------------------------------------------------------+
| mgmt_rst_n             | in        | 1     | management reset, active low, at least 8 mgmt_clk cycles |
+------------------------+-----------+-------+----------------------------------------------------------+

2.2 Descriptor and placement
----------------------------

Each port N from 0 to 3 has the pins below.

+------------------------+-----------+-------+----------------------------------------------------------+
| Port                   | Direction | Width | Function                                                 |
+========================+===========+=======+==========================================================+
| pN_desc_valid          | in        | 1     | descriptor valid                                         |
+------------------------+-----------+-------+----------------------------------------------------------+
| pN_desc_ready          | out       | 1     | descriptor can be accepted, driven from a flop           |
+------------------------+-----------+-------+----------------------------------------------------------+
| pN_desc_data           | in        | 64    | descriptor (Section 4.1)                                 |
+------------------------+-----------+-------+----------------------------------------------------------+
| pN_plc_valid           | out       | 1     | placement valid, one cycle per accepted descriptor       |
+------------------------+-----------+-------+----------------------------------------------------------+
| pN_plc_data            | out       | 64    | placement (Section 4.4)                                  |
+------------------------+-----------+-------+----------------------------------------------------------+

2.3 Buffer post
---------------

The post interface has the pins below.

+------------------------+-----------+-------+----------------------------------------------------------+
| Port                   | Direction | Width | Function                                                 |
+========================+===========+=======+==========================================================+
| post_valid             | in        | 1     | post valid                                               |
+------------------------+-----------+-------+----------------------------------------------------------+
| post_ready             | out       | 1     | post can be accepted, driven from a flop                 |
+------------------------+-----------+-------+----------------------------------------------------------+
| post_data              | in        | 64    | buffer post (Section 4.3)                                |
+------------------------+-----------+-------+----------------------------------------------------------+

2.4 CQE write
-------------

The CQE interface has the pins below.

+------------------------+-----------+-------+----------------------------------------------------------+
| Port                   | Direction | Width | Function                                                 |
+========================+===========+=======+==========================================================+
| cqe_valid              | out       | 1     | CQE valid                                                |
+------------------------+-----------+-------+----------------------------------------------------------+
| cqe_ready              | in        | 1     | host takes the CQE                                       |
+------------------------+-----------+-------+----------------------------------------------------------+
| cqe_data               | out       | 576   | CQE (Section 4.6)                                        |
+------------------------+-----------+-------+----------------------------------------------------------+

2.5 Register port
-----------------

The register port has the pins below. All of them are timed on ``mgmt_clk``.

+------------------------+-----------+-------+----------------------------------------------------------+
| Port                   | Direction | Width | Function                                                 |
+========================+===========+=======+==========================================================+
| reg_req                | in        | 1     | request, four-phase                                      |
+------------------------+-----------+-------+----------------------------------------------------------+
| reg_write              | in        | 1     | 1 for a write, 0 for a read                              |
+------------------------+-----------+-------+----------------------------------------------------------+
| reg_addr               | in        | 10    | word address (Section 5)                                 |
+------------------------+-----------+-------+----------------------------------------------------------+
| reg_wdata              | in        | 32    | write data                                               |
+------------------------+-----------+-------+----------------------------------------------------------+
| reg_ack                | out       | 1     | acknowledge, four-phase                                  |
+------------------------+-----------+-------+----------------------------------------------------------+
| reg_rdata              | out       | 32    | read data, valid while reg_ack is high                   |
+------------------------+-----------+-------+----------------------------------------------------------+
| reg_error              | out       | 1     | access refused, valid while reg_ack is high              |
+------------------------+-----------+-------+----------------------------------------------------------+

2.6 Scan
--------

The scan pins are listed below. Chains 0 to 14 are on ``clk`` and chain 15 on
``mgmt_clk``.

+------------------------+-----------+-------+----------------------------------------------------------+
| Port                   | Direction | Width | Function                                                 |
+========================+===========+=======+==========================================================+
| scan_en                | in        | 1     | 1 in scan shift, 0 in functional use                     |
+------------------------+-----------+-------+----------------------------------------------------------+
| scan_in                | in        | 16    | chain inputs, chain 15 on mgmt_clk                       |
+------------------------+-----------+-------+----------------------------------------------------------+
| scan_out               | out       | 16    | chain outputs, tied to 0 in the RTL                      |
+------------------------+-----------+-------+----------------------------------------------------------+

3 Handshakes
============

3.1 Valid and ready
-------------------

The descriptor, post and CQE interfaces transfer one word at each rising edge
of ``clk`` at which valid and ready are both high. ``pN_desc_ready`` and
``post_ready`` come straight from flops and do not depend on valid in the same
cycle. The block samples ``pN_desc_data`` and ``post_data`` only in a transfer,
so valid may fall and data may change in any cycle without one. Once
``cqe_valid`` is high it stays high, with ``cqe_data`` unchanged, until the
transfer. ``cqe_ready`` may stay low for any length of time, which stops the
ports once their credits are used (Fanworm-SRQ Specification, Section 5.2).
``post_ready`` is low while any bank holds two posts that wait to be written
into its macros (Fanworm-SRQ Specification, Section 3.2). Such a stop lasts
at most 48 cycles.

3.2 Placement
-------------

``pN_plc_valid`` is high for one cycle for each descriptor accepted at port N,
and ``pN_plc_data`` holds the placement in that cycle. A port's placements
leave in the order of acceptance. A descriptor accepted at the edge that ends
cycle t leaves in cycle t + 8 at the latest, and later only under bank
contention, whose cases are given in Fanworm-SRQ Specification, Section 6.
The wait under contention has no bound. The placement output has no ready,
and the receiver must take each placement.

3.3 Register port
-----------------

An access is a four-phase handshake on ``mgmt_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block raises ``reg_ack`` with ``reg_rdata`` and ``reg_error`` valid.
3. The host lowers ``reg_req``, and may change the other inputs from then on.
4. The block lowers ``reg_ack``. The next access may start once it is low.

``reg_rdata`` and ``reg_error`` are valid while ``reg_ack`` is high, and
``reg_rdata`` carries no meaning after a write. A core-side access completes
when the core has answered across the clock crossing. ``reg_ack`` is low
during a management reset.

3.4 Ports during reset
----------------------

The reset pins pass a two-flop synchronizer and a registered tree
(Fanworm-SRQ Specification, Section 7.2), and the ports follow them by the
edge counts below. Edges are counted from the fall of the reset pin, and the
first synchronizer flop may lose one edge to metastability, which the counts
include.

+--------------------------------------------------+--------------------------------+
| Event                                            | Latest edge                    |
+==================================================+================================+
| pN_desc_ready and post_ready low, last transfer  | 5th clk edge after rst_n falls |
| accepted                                         |                                |
+--------------------------------------------------+--------------------------------+
| pN_plc_valid, cqe_valid and all leaf registers   | 6th clk edge after rst_n falls |
| reset                                            |                                |
+--------------------------------------------------+--------------------------------+
| reg_ack low, register port registers reset       | 6th mgmt_clk edge after        |
|                                                  | mgmt_rst_n falls               |
+--------------------------------------------------+--------------------------------+

Descriptors and posts still inside the block at the sixth edge are discarded
with the rest of the traffic in flight. ``pN_desc_ready`` and ``post_ready``
stay low until all banks have finished the context clear, so no transfer is
accepted while the logic behind a port is in reset or clearing.
``pN_plc_valid`` and ``cqe_valid`` stay low during the core reset and the
clear, and outputs are defined from the edges in the table.

4 Formats
=========

4.1 Descriptor
--------------

The descriptor has the fields below.

+------------+--------------------+------------------------------------------------------------+
| Bits       | Field              | Meaning                                                    |
+============+====================+============================================================+
| [12:0]     | queue              | receive queue number                                       |
+------------+--------------------+------------------------------------------------------------+
| [26:13]    | length             | packet length in bytes                                     |
+------------+--------------------+------------------------------------------------------------+
| [58:27]    | hash               | not used and not reported                                  |
+------------+--------------------+------------------------------------------------------------+
| [63:59]    | flags              | copied into the packet's mini-CQE                          |
+------------+--------------------+------------------------------------------------------------+

4.2 Queue context
-----------------

The queue context has the fields below. It is read and written over the
register port (Section 5). The placement rule that uses it is given in
Fanworm-SRQ Specification, Section 2.

+------------+--------------------+------------------------------------------------------------+
| Bits       | Field              | Meaning                                                    |
+============+====================+============================================================+
| [0]        | enable             | 0 drops all descriptors of the queue                       |
+------------+--------------------+------------------------------------------------------------+
| [3:1]      | stride code s      | stride of 64 << s bytes                                    |
+------------+--------------------+------------------------------------------------------------+
| [7:4]      | buffer code b      | 1 << b strides per buffer, b from 0 to 11, 12 to 15        |
|            |                    | refused on write                                           |
+------------+--------------------+------------------------------------------------------------+
| [15:8]     | CQ                 | completion queue of the queue's mini-CQEs                  |
+------------+--------------------+------------------------------------------------------------+
| [31:16]    | WQE index w        | buffer being filled                                        |
+------------+--------------------+------------------------------------------------------------+
| [42:32]    | stride offset o    | first free stride of buffer w, below 1 << b. A context     |
|            |                    | write with o of 1 << b or more is forbidden.               |
+------------+--------------------+------------------------------------------------------------+
| [58:43]    | producer index p   | one past the last posted WQE                               |
+------------+--------------------+------------------------------------------------------------+
| [59]       | headroom           | 1 adds a headroom stride ahead of each packet in the ECO   |
|            |                    | configuration fanworm_eco (Fanworm-SRQ Specification,      |
|            |                    | Section 13). Stored, read back and carried with no effect  |
|            |                    | in fanworm.                                                |
+------------+--------------------+------------------------------------------------------------+
| [63:60]    | reserved           | stored and read back, no effect                            |
+------------+--------------------+------------------------------------------------------------+

4.3 Buffer post
---------------

The buffer post has the fields below. It sets the producer index of the queue
to the posted value.

+------------+--------------------+------------------------------------------------------------+
| Bits       | Field              | Meaning                                                    |
+============+====================+============================================================+
| [12:0]     | queue              | receive queue number                                       |
+------------+--------------------+------------------------------------------------------------+
| [28:13]    | producer index     | new value of p                                             |
+------------+--------------------+------------------------------------------------------------+
| [63:29]    |                    | ignored                                                    |
+------------+--------------------+------------------------------------------------------------+

4.4 Placement
-------------

The placement has the fields below. Their values in each case of the
placement rule are given in Fanworm-SRQ Specification, Section 2.2.

+------------+--------------------+------------------------------------------------------------+
| Bits       | Field              | Meaning                                                    |
+============+====================+============================================================+
| [15:0]     | WQE index          | buffer of the packet, or the current buffer on a drop      |
+------------+--------------------+------------------------------------------------------------+
| [26:16]    | stride offset      | first stride of the packet, its headroom stride when the   |
|            |                    | queue has headroom (fanworm_eco)                           |
+------------+--------------------+------------------------------------------------------------+
| [38:27]    | strides used       | 0 on a drop, the headroom stride included (fanworm_eco)    |
+------------+--------------------+------------------------------------------------------------+
| [39]       | drop               | 1 when the packet was not placed                           |
+------------+--------------------+------------------------------------------------------------+
| [40]       | filler             | 1 when a filler retired the previous buffer                |
+------------+--------------------+------------------------------------------------------------+
| [53:41]    | queue              | queue of the descriptor                                    |
+------------+--------------------+------------------------------------------------------------+
| [63:54]    |                    | zero                                                       |
+------------+--------------------+------------------------------------------------------------+

4.5 Mini-CQE
------------

The mini-CQE has the fields below.

+------------+--------------------+------------------------------------------------------------+
| Bits       | Field              | Meaning                                                    |
+============+====================+============================================================+
| [12:0]     | queue              | receive queue number                                       |
+------------+--------------------+------------------------------------------------------------+
| [28:13]    | WQE index          | buffer of the packet or filler                             |
+------------+--------------------+------------------------------------------------------------+
| [39:29]    | stride offset      | first stride of the packet or of the unused strides, a     |
|            |                    | packet's headroom stride when the queue has headroom       |
|            |                    | (fanworm_eco)                                              |
+------------+--------------------+------------------------------------------------------------+
| [53:40]    | byte count         | packet length, 0 for a filler                              |
+------------+--------------------+------------------------------------------------------------+
| [54]       | filler             | 1 for a filler                                             |
+------------+--------------------+------------------------------------------------------------+
| [59:55]    | flags              | descriptor flags, 0 for a filler                           |
+------------+--------------------+------------------------------------------------------------+
| [63:60]    |                    | zero                                                       |
+------------+--------------------+------------------------------------------------------------+

4.6 CQE
-------

The CQE has the fields below. Each mini-CQE appears once, in a CQE of its CQ,
unless a core reset discards it. Slots fill in the order in which mini-CQEs
enter the merger, and the close reasons are given in Fanworm-SRQ
Specification, Section 5.

+------------+--------------------+------------------------------------------------------------+
| Bits       | Field              | Meaning                                                    |
+============+====================+============================================================+
| [511:0]    | slots              | mini-CQEs in arrival order, slot k at [64k+63:64k], unused |
|            |                    | slots zero                                                 |
+------------+--------------------+------------------------------------------------------------+
| [519:512]  | CQ                 | completion queue                                           |
+------------+--------------------+------------------------------------------------------------+
| [523:520]  | count              | mini-CQEs in the CQE, 1 to 8                               |
+------------+--------------------+------------------------------------------------------------+
| [525:524]  | close reason       | 0 array full, 1 buffer consumed, 2 timer                   |
+------------+--------------------+------------------------------------------------------------+
| [575:526]  |                    | zero                                                       |
+------------+--------------------+------------------------------------------------------------+

5 Registers
===========

The registers are listed below by word address. Registers on the mgmt side
are reset by ``mgmt_rst_n`` and those on the core side by ``rst_n``. Unused
bits read 0 and are ignored on a write, except in CTX_CMD. The counters are 32
bits wide and wrap.

+------------+-------------+--------+------+-------------+----------------------------------------------------+
| Address    | Name        | Access | Side | Reset       | Content                                            |
+============+=============+========+======+=============+====================================================+
| 0x000      | ID          | RO     | mgmt | 0x4657_5351 | block identifier                                   |
+------------+-------------+--------+------+-------------+----------------------------------------------------+
| 0x001      | SCRATCH     | RW     | mgmt | 0           | no effect                                          |
+------------+-------------+--------+------+-------------+----------------------------------------------------+
| 0x002      | STATUS      | RO     | mgmt |             | [0] core ready, the core is out of reset and its   |
|            |             |        |      |             | context clear is done. It follows the core through |
|            |             |        |      |             | a synchronizer and is not reset by mgmt_rst_n, so  |
|            |             |        |      |             | a management reset alone leaves it at 1, and core  |
|            |             |        |      |             | accesses are answered from the first access after  |
|            |             |        |      |             | that reset.                                        |
+------------+-------------+--------+------+-------------+----------------------------------------------------+
| 0x010      | MOD_PERIOD  | RW     | core | 1024        | moderation period in clk cycles, below 2^31        |
+------------+-------------+--------+------+-------------+----------------------------------------------------+
| 0x011      | NOW         | RW     | core | 0           | free-running clk cycle counter, loaded by a write  |
+------------+-------------+--------+------+-------------+----------------------------------------------------+
| 0x020      | CTX_QUEUE   | RW     | core | 0           | [12:0] queue for CTX_CMD                           |
+------------+-------------+--------+------+-------------+----------------------------------------------------+
| 0x021      | CTX_DATA_LO | RW     | core | 0           | context [31:0]                                     |
+------------+-------------+--------+------+-------------+----------------------------------------------------+
| 0x022      | CTX_DATA_HI | RW     | core | 0           | context [63:32]                                    |
+------------+-------------+--------+------+-------------+----------------------------------------------------+
| 0x023      | CTX_CMD     | WO     | core |             | 1 reads the context of CTX_QUEUE into CTX_DATA_LO  |
|            |             |        |      |             | and CTX_DATA_HI, 2 writes CTX_DATA_LO and          |
|            |             |        |      |             | CTX_DATA_HI into that context, reads return 0. The |
|            |             |        |      |             | command is the whole 32-bit word, and any other    |
|            |             |        |      |             | value is refused.                                  |
+------------+-------------+--------+------+-------------+----------------------------------------------------+
| 0x030 + 2N | PN_ACCEPT   | RO     | core | 0           | descriptors accepted at port N (N = 0 to 3)        |
+------------+-------------+--------+------+-------------+----------------------------------------------------+
| 0x031 + 2N | PN_DROP     | RO     | core | 0           | placements of port N with the drop bit             |
+------------+-------------+--------+------+-------------+----------------------------------------------------+
| 0x038      | CQE_COUNT   | RO     | core | 0           | CQEs written                                       |
+------------+-------------+--------+------+-------------+----------------------------------------------------+

An access completes with the outcomes below in the cases listed, and a read
that completes with ``reg_error`` returns 0. A CTX_CMD access completes only
when the bank has performed it.

+----------------------------------------------------------+--------------------------------+
| Access                                                   | Outcome                        |
+==========================================================+================================+
| address not in the map                                   | reg_error, no effect           |
+----------------------------------------------------------+--------------------------------+
| write to a read-only register                            | reg_error, no effect           |
+----------------------------------------------------------+--------------------------------+
| CTX_CMD write of a value other than 1 or 2               | reg_error, no effect           |
+----------------------------------------------------------+--------------------------------+
| CTX_CMD write of 2 with CTX_DATA_LO[7:4] at 12 or more   | reg_error, context unchanged   |
+----------------------------------------------------------+--------------------------------+
| MOD_PERIOD write of 2^31 or more                         | reg_error, register unchanged  |
+----------------------------------------------------------+--------------------------------+
| core-side access while STATUS[0] is 0, or waiting when   | reg_error, no effect           |
| the core is reset                                        |                                |
+----------------------------------------------------------+--------------------------------+

6 Contention and order
======================

The outcome where requests meet on one queue, line or port is given below.
Where the order is free, a checker must accept either.

+--------------------------------+------------------------------------------------------------------------+
| Requests                       | Outcome                                                                |
+================================+========================================================================+
| Two ports send to one queue in | Served one at a time in grant order, which is free. Each descriptor    |
| one cycle                      | sees the context left by the one before it. The queue's placements     |
|                                | leave in the order they were processed, and each port's placements     |
|                                | keep their order.                                                      |
+--------------------------------+------------------------------------------------------------------------+
| Several ports send to one bank | The bank grants round-robin over the ports and the side slot. The wait |
|                                | adds latency in E1 only. A bank that asks for idle cycles is granted   |
|                                | nothing until its request falls. It asks while too few of its cache    |
|                                | entries are free, and while lookups and write-backs keep its waiting   |
|                                | posts out of their macro (Fanworm-SRQ Specification, Sections 3.2 and  |
|                                | 6).                                                                    |
+--------------------------------+------------------------------------------------------------------------+
| A post and a descriptor on one | A post accepted at the pins in cycle t is seen by every placement that |
| queue                          | leaves in cycle t + 8 or later. An earlier placement may see it or     |
|                                | not.                                                                   |
+--------------------------------+------------------------------------------------------------------------+
| Two posts to one queue         | Applied in acceptance order, and the later value stands.               |
+--------------------------------+------------------------------------------------------------------------+
| A register context write and   | The write replaces the whole context, producer included, at one point  |
| traffic on one queue           | of the queue's stream, after every descriptor granted before it and    |
|                                | before every descriptor granted after it. Descriptors whose placements |
|                                | left before reg_req rose see the old context, and descriptors accepted |
|                                | after reg_ack rose see the new one.                                    |
+--------------------------------+------------------------------------------------------------------------+
| A register context read and    | Returns the context as left by every operation before it in the        |
| traffic on one queue           | queue's stream, with the same bounds as a write. A post accepted 8 or  |
|                                | more cycles before reg_req rises is in the read, and a later one may   |
|                                | be.                                                                    |
+--------------------------------+------------------------------------------------------------------------+
| A register context write and a | Whether the post lands before or after the write is free.              |
| post to one queue              |                                                                        |
+--------------------------------+------------------------------------------------------------------------+
| Queues that share a CQ         | Mini-CQEs of one queue appear in the CQ's CQEs in processing order.    |
|                                | The order between queues is free, and a CQE may hold mini-CQEs of      |
|                                | several queues.                                                        |
+--------------------------------+------------------------------------------------------------------------+
| A close and an append on one   | The closing mini-CQE is the last of its batch, which waits in its line |
| line in one cycle              | for the CQE port. The remaining mini-CQEs begin the next batch in a    |
|                                | free line.                                                             |
+--------------------------------+------------------------------------------------------------------------+
| A filler and its packet in one | The filler comes first and closes its batch, and the packet begins the |
| completion entry               | next one.                                                              |
+--------------------------------+------------------------------------------------------------------------+
| Two accesses on the register   | One at a time. A request may rise only after the acknowledge of the    |
| port                           | previous access has fallen.                                            |
+--------------------------------+------------------------------------------------------------------------+

The effect of a reset on accesses and traffic in flight is given in
Fanworm-SRQ Specification, Section 7.3.
