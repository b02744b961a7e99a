=====================================
Run 025: write-back count, RTL change
=====================================

Run 025 is the layout of commit 1a1e4a9, with the flow of run 024.

Gate-level simulation of run 023 failed test=merger from one random start.
The fault is in the RTL and shows with the traffic seed alone
(``+verilator+seed+3``): bank 1 left the entry copied for write-back out of
its count of clean entries because the next lookup read the same macro,
counted 3 against the reserve of 4 and asked for an idle cycle. Port 1 then
waited in E1, and two descriptors took 9 and 10 cycles. That lookup was a
hit on the same queue, so nothing was at risk. The count now takes the
entry as free and relies on the cycle after to take back a dropped write.
The crossbar's grant_macro register, read by nothing else, went with the
old term. test=merger passes with seeds 1 to 12, with and without random
start values, and with seeds 13 to 40 with them. Every assertion now waits
until reset has been high at two edges, since random start values stopped
the bench at time 0 with 8 of 12 seeds.

Synthesis gave 108,635 cells (109,302 before). The layout routed clean but
missed setup.

+----------------------------------+-------------+-------------+
| Figure (flow's own timer)        | Run 024     | Run 025     |
+==================================+=============+=============+
| Setup at global routing          | +16.6 ps    | -34.7 ps    |
+----------------------------------+-------------+-------------+
| Setup, extracted (final report)  | +6.5 ps     | -14.8 ps    |
+----------------------------------+-------------+-------------+
| TNS, extracted                   | 0           | -0.52 ns    |
+----------------------------------+-------------+-------------+
| Global-route overflow            | 606         | 2,042       |
+----------------------------------+-------------+-------------+
| Router violations                | 0           | 0           |
+----------------------------------+-------------+-------------+

The worst path ran from ``u_merger.d2_select[23]`` through six repair
buffers into the write data of pending macro 0. The repair after global
routing had ended at +1.7 ps by its own estimate, so the loss came from
the rerouted repair buffers and not from a new long path.
