===========================================
Run 032: IR drop map of layouts 024 and 030
===========================================

The static drop on VDD rose from 0.81% on the layout of run 024 to 1.36% on
that of run 030, with the same grid. The voltage maps of the two sign-off
runs (ir/VDD.voltage.csv of runs 024 and 031) were read cell by cell and
binned in 30 µm squares.

In run 024 the worst cells were the bank 1 context macros (0.69435 V at
``bank[1].u_bank.ctx_macro[2]``), as the power plan expects. In run 030 the
worst cells lie in the top row (y = 222.21 µm) at x = 119.7 to 121.2 µm:

::

    sram_clock_trim51387        BUFx12f_ASAP7_75t_R   0.690476 V
    PHY_EDGE_ROW_814_4_Right    (row end)             0.690502 V
    clkbuf_5_10__f_clk          BUFx16f_ASAP7_75t_SL  0.690602 V
    rebuffer22086               INVx2_ASAP7_75t_L     0.691590 V

That spot is the north end of the pocket between ``bank[1]`` context macros
0 (x = 88.07 to 104.79 µm) and 2 (x = 123.29 to 140.01 µm), which stand flush
with the north core edge. With their 2 µm halos the rows there are 14.5 µm
wide and end at the core edge. The routed SRAM clock trim of run 027 put a
BUFx12f beside a BUFx16f leaf driver of the tree in that corner, and their
current reaches the mesh over the rails of the short row segment.

+--------------------------------+--------------+--------------+
| Figure                         | Run 024      | Run 030      |
+================================+==============+==============+
| Worst drop, VDD                | 0.81%        | 1.36%        |
+--------------------------------+--------------+--------------+
| Drop in the 30 µm square at    | 4.4 mV       | 9.5 mV       |
| x = 90 to 150, top row         |              |              |
+--------------------------------+--------------+--------------+
| Squares that rose by more than |              | 12 of 92     |
| 1 mV / fell by more than 1 mV  |              | / 6 of 92    |
+--------------------------------+--------------+--------------+
| Next worst squares (x, y from  | 4.0 / 4.8 mV | 8.4 / 7.1 mV |
| 90, 210 and 210, 210 µm)       |              |              |
+--------------------------------+--------------+--------------+

Most of the other squares that rose lie along the north edge or in the
pending array. Their cells were not traced one by one. The drop stays
within the 3% limit, so the grid was not changed. Keeping the trim buffers
out of the rows that end at a macro's halo should lower the worst point,
which was not tried. VSS was not mapped in this way.
