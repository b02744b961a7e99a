===========================================
Run 024: scan_en buffer tree, denser grid
===========================================

Run 024 is the layout of commit 61fda90, made for two misses of run 023.
The RTL is that of run 022.

The 81 slew misses of run 023 were all on scan_en, which the functional
constraints held at 0, so the flow never saw a transition on it and left
long branches into the merger's clock-gate test enables. The flow now runs
with ``SCAN_ENABLE_FREE`` set, under which the functional SDC leaves scan_en
free and declares its paths false instead. Repair then buffers the net by
slew, as a tree of 15 levels at most. Sign-off still holds scan_en constant
in both modes, so it times none of those paths either. A first try that
timed scan_en as a 360 ps input made the repair after the tree give up
(WNS -452 ps through u_regs clock-gate enables, 9,528 failing ends) and was
stopped.

The drop of run 023 (3.84%) came from the path into each macro. The current
of a macro (about 7 mW with its workload) entered at three M6 to M7
crossings, which carried up to 5.7 mA each, then ran along 0.288 um M6
straps and 0.12 um M5 straps. Denser grids were compared with it on the
routed database of run 022 with the workload's instance powers, fed over the
M9 straps. The study's own figures read about 1.46 times sign-off's, so only
their ratios were used.

+-----------------------------------------------+----------------+
| Grid                                          | Study drop     |
+===============================================+================+
| As run 022 (M6 over macros 10.8 um, M8/M9     | 5.61%          |
| 21.6 um)                                      |                |
+-----------------------------------------------+----------------+
| M8 and M9 at 10.8 um                          | 4.08%          |
+-----------------------------------------------+----------------+
| M8 and M9 at 6.48 um                          | 3.50%          |
+-----------------------------------------------+----------------+
| and M5 over macros at 1.35 um                 | 2.38%          |
+-----------------------------------------------+----------------+
| and M6 over macros at 5.4 um                  | 1.61%          |
+-----------------------------------------------+----------------+

The last grid was taken. M8 and M9 carry no signals, and M6 at 5.4 um over
the macros gave no routing trouble this time: global routing overflowed
by 606 tracks (2,070 in run 022) and detailed routing ended with no
violation.

``signoff run --only timing,power,ir`` on this layout gave the lines below.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row ...: remove the row
   PASS  slack        36 of 36 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/drop/*: nothing fails under the pending row ...: remove the row
   Worstcase IR drop: 5.65e-03 V   Percentage drop  : 0.81 %    (VDD)
   Worstcase IR drop: 5.37e-03 V   Percentage drop  : 0.77 %    (VSS)

+----------------------------+----------------------+-------------------+
| Figure                     | Run 023              | Run 024           |
+============================+======================+===================+
| Slew misses at SS          | 81, worst 463 ps     | none              |
+----------------------------+----------------------+-------------------+
| IR drop VDD / VSS          | 3.84% / 3.75%        | 0.81% / 0.77%     |
+----------------------------+----------------------+-------------------+
| Setup at SS (sign-off)     | met                  | +6.1 ps           |
+----------------------------+----------------------+-------------------+
| Hold at FF (sign-off)      | met                  | +9.5 ps           |
+----------------------------+----------------------+-------------------+

The clocks, sdc, constrained and exceptions checks of this run were
stopped before they ended, since run 027 superseded the layout; they were
judged there.
