===============================
Run 031: whole sign-off, run 030
===============================

The sign-off command ran whole on the layout of run 030 (commit 0f13270,
RTL of commit 1a1e4a9), in both modes at SS and FF, with eight cores and
``--record``, which wrote runs/signoff.csv. It took 73 minutes, most of
it in the audit of the exceptions and the port budgets. Every layout,
timing and logic check passed:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  goals        2 of 5 items passed

The bench that this run compiled was an unfinished edit of test=posts, and
gatesim and mutants failed on it (test=posts on both netlists, 25 of 30
drawn mutants). The checks that read the bench were run again on the
committed bench of commit dac96cc (``--only
design,bench,coverage,mutants,gatesim,goals --record``), which renewed
their figures in runs/signoff.csv:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
           lines 99.428 % (at least 90), branches 98.546 % (at least 90)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           all 86.667 % (at least 85), 26 of 30 caught
           control 75 % (at least 70), 15 of 20 caught
   OPEN  goals        2 of 5 items passed

The main figures of the run are compared with run 023 below.

+-----------------------------------+----------------------+----------------------+
| Figure                            | Run 023 (layout 022) | Run 031 (layout 030) |
+===================================+======================+======================+
| Setup slack, worst mode at SS     | +5.3 ps              | +25.7 ps             |
+-----------------------------------+----------------------+----------------------+
| Hold slack at FF                  | +8.1 ps              | +12.0 ps             |
+-----------------------------------+----------------------+----------------------+
| Slew misses                       | 81                   | none                 |
+-----------------------------------+----------------------+----------------------+
| IR drop VDD / VSS                 | 3.84% / 3.75%        | 1.36% / 0.96%        |
+-----------------------------------+----------------------+----------------------+
| Power (workload, TT)              | 324 mW               | 325.5 mW             |
+-----------------------------------+----------------------+----------------------+
| Clock latency / skew / port skew  | --                   | 417 / 68 / 23.8 ps   |
+-----------------------------------+----------------------+----------------------+
| Clock-pin slew                    | --                   | 30.3 ps              |
+-----------------------------------+----------------------+----------------------+
| DRC markers beyond stock rules    | not finished         | 0                    |
+-----------------------------------+----------------------+----------------------+
| Utilisation (cells, taps, macros) | --                   | 66.9%                |
+-----------------------------------+----------------------+----------------------+
| Gate-level simulation             | test=merger fails    | 24 of 24 pass        |
+-----------------------------------+----------------------+----------------------+
| Mutants, all / control            | 26 / 14 of 30 / 20   | 26 / 15 of 30 / 20   |
+-----------------------------------+----------------------+----------------------+

The drop is higher than the 0.81% of run 024, on the netlist and grid of
that run. The cause was not traced, and the drop stays well within 3%. The three goals that are pending (two throughput figures and the timer
bound) are unchanged. Not run: frozen (nothing is frozen), rebuilt (no
committed views), levels (no hardened block), faults (none listed), antenna
(ASAP7 has no antenna rules).

A second whole run on the same layout, with the committed bench of commit
f5672c0 and without ``--record``, passed 28 checks, record among them (20
of 20 figures within 2%), and ended as below.

.. code-block:: text

   SIGNOFF OPEN fanworm (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults
