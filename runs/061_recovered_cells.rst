===========================================
Run 061: cells recovered outside the merger
===========================================

Run 061 removes the registers of release 1.0 that run 058 found to serve no
function outside the merger, and synthesizes the block again with
``make unit-cells`` at 4 threads (2026-12-25), on the RTL of commits 6dbaaff
to f38f8d1 with the merger of release 1.0. The locked testbench passed after
every commit (``signoff run signoff/fanworm.toml --only design,bench``, design
14 of 14, bench 16 of 16, ``bench_desc_per_cycle`` 3.253 as before), and so
did ``sim-four-state`` and ``post-pressure``.

The changes are the following. The port entries and the ingress crossbar's
hold registers no longer store the descriptor hash (bits 58 to 27), which
Fanworm-SRQ Interface, Section 4.1 leaves unused, while side writes keep
their own 64-bit path. Placement bits 38 to 36 and 63 to 54, always zero,
are driven as constants in the ports and the result crossbar. The bank takes
its E4 length from the payload register and cuts each per-code width
register to the bits that its code can use. ``moderation_period[31]``, which
a write can never set, is a constant.

The cells and flops by unit are given below, before (run 058) and after.

+-------------------------+-----------------+-----------------+
| Unit                    | Cells           | Flops           |
+=========================+=================+=================+
| Ports (x4)              | 2,144 to 1,850  | 1,060 to 752    |
+-------------------------+-----------------+-----------------+
| Ingress crossbar        | 704 to 452      | 369 to 241      |
+-------------------------+-----------------+-----------------+
| Result crossbar         | 752 to 684      | 260 to 208      |
+-------------------------+-----------------+-----------------+
| Banks (x4)              | 25,870 to       | 6,624 to 6,524  |
|                         | 25,409          |                 |
+-------------------------+-----------------+-----------------+
| Block                   | 109,239 to      | 35,232 to       |
|                         | 108,097         | 34,643          |
+-------------------------+-----------------+-----------------+

The flop counts are exact. The cell counts move by a few hundred cells from
one synthesis to the next with no change of RTL (the merger moved by −396
to +434), so the gain per step is known only to that accuracy. The headroom
ECO's RTL patch still applies to the bank. Not run: gate-level simulation,
coverage, mutants and the netlist checks, which follow on the next layout.
