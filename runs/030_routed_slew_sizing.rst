=============================
Run 030: slew sizing, routed
=============================

Run 030 is the flow of run 027 rebuilt at eight threads (commit 0f13270).
The rebuild gave the same layout: the same 11 SRAMs were trimmed, to the
same leads of 87.4 to 112.4 ps. The stage after routing now also times
the design on extracted wires against 90% of the 320 ps slew limit and
gives the driver of each cell pin over it the next larger size of its own
family, up to three steps, before the incremental route.

.. code-block:: text

   2 drivers sized for slew
   rebuffer47481        BUFx6f_ASAP7_75t_L -> BUFx12_ASAP7_75t_L
   rebuffer27943        INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L
   0 cell pins over the slew limit after routing

A first version also sized a scan flop whose output runs 270 um to
``scan_out[5]``. The legalizer moved the larger flop, and the port read
392 ps against the limit that the stage sets on the whole design. Flops
and clock gates now keep their size, and ports are left out, since they
have no slew limit of their own in the constraints.

The flow checks on the final database gave the figures below.

+------------------------------------+-----------------------------+
| Figure                             | Run 030                     |
+====================================+=============================+
| Setup at SS, extracted             | +22.0 ps, TNS 0             |
+------------------------------------+-----------------------------+
| Hold at FF, extracted              | +12.0 ps                    |
+------------------------------------+-----------------------------+
| SRAM clock lead at SS              | 87.4 to 112.4 ps            |
+------------------------------------+-----------------------------+
| clk insertion delay at SS          | 331.6 / 444.0 / 498.3 ps    |
|                                    | (least, mean, most)         |
+------------------------------------+-----------------------------+
| clk registers within the mean      | 98% from -20.4 to +33.2 ps  |
+------------------------------------+-----------------------------+
| Router violations                  | 0                           |
+------------------------------------+-----------------------------+
| Unrouted signal nets               | 0 of 145,582                |
+------------------------------------+-----------------------------+
| Hold buffers                       | 5,632                       |
+------------------------------------+-----------------------------+
| Standard cells (no fill or taps)   | 142,558                     |
+------------------------------------+-----------------------------+
| SLVT share                         | 14.73%                      |
+------------------------------------+-----------------------------+

The whole sign-off run on this layout is recorded in run 031.
