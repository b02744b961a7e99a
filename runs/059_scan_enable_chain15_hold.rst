=====================================================
Run 059: hold of scan_en at the SE pins of chain 15
=====================================================

In the shift mode ``scan_en`` reaches 125 endpoints on ``mgmt_clk``: the SE
pins of the 122 scan flops of chain 15 and of 3 clock gates. Their setup is
bounded at 9,000 ps from the port, but their hold was not timed.
``scan_en`` is timed on ``clk``, and the hold false path from ``clk`` to
``mgmt_clk``, written for the words of the register port, removed these
paths as well. Sign-off runs 053 and 055 listed them as not checked.

Constraint change
=================

The tester drives both clocks at 100 MHz from one timing set, so
``scan_en`` also changes no earlier than its hold value of 0 after the
``mgmt_clk`` edge. The shift SDC now gives the port a second input delay,
minimum only, on ``mgmt_clk``::

    set_input_delay {*}$mgmt_clock -min 0 -add_delay [get_ports scan_en]

The hold at the 125 endpoints is then timed from ``mgmt_clk`` to
``mgmt_clk``. No maximum delay is given on ``mgmt_clk``, so setup is still
judged against the 9,000 ps bound, and the false paths of the register port
are unchanged.

Slack on the release 1.0 layout
===============================

The routed layout of release 1.0 was timed without a rebuild, from the
final DEF and the parasitics of sign-off run 055 with the Liberty files
that run read, in one OpenROAD session for each corner and SDC::

    CORNER=SS SDC=constraints/fanworm_shift.sdc openroad -no_init -no_splash -threads 4 -exit se_hold.tcl

The script sources the SDC after ``set ::clock_tree_built 1``, takes the
endpoints from ``find_timing_paths -path_delay max -from [get_ports
scan_en] -to [get_clocks mgmt_clk]`` and reads ``slack_min`` and
``slack_max`` of each. The slack at the 125 endpoints is given below, in ps.

+----------------------+-------------+-------------+-------------+-------------+
| Slack                | SS, before  | SS, after   | FF, before  | FF, after   |
+======================+=============+=============+=============+=============+
| Hold, worst          | not timed   | +430.1      | not timed   | +206.9      |
+----------------------+-------------+-------------+-------------+-------------+
| Hold, best           | not timed   | +747.3      | not timed   | +376.3      |
+----------------------+-------------+-------------+-------------+-------------+
| Setup, worst         | +3,616.9    | +3,616.9    | +4,262.0    | +4,262.0    |
+----------------------+-------------+-------------+-------------+-------------+
| Setup, best          | +3,979.8    | +3,979.8    | +4,444.3    | +4,444.3    |
+----------------------+-------------+-------------+-------------+-------------+

The worst setup slack at SS is the 3.617 ns that sign-off run 055 gave
``u_regs.reg_error$_DFFE_PP_/SE``. The worst hold path at FF ends at
``u_regs.xaddr[8]$_DFF_P_/SE`` (the path at SS ends there too)::

                     7.4    0.2   74.8 ^ u_regs.xaddr[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            0.0   74.8 v input external delay
         1    1.3    6.6    2.0   76.8 v scan_en (in)
         1    5.7   19.3   17.5   94.3 v input639/Y (BUFx2_ASAP7_75t_R)
    ...
        11   17.0   44.8   29.7  300.1 v rebuffer11699/Y (INVx3_ASAP7_75t_R)
                    44.9    1.0  301.2 v u_regs.xaddr[8]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
    ...
                     8.1    0.3   86.4 ^ u_regs.xaddr[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            8.0   94.4   clock uncertainty
                            0.0   94.4   clock reconvergence pessimism
                           -0.1   94.3   library hold time
    ...
                                 206.9   slack (MET)

The input delay counts from the reference pin of the mean ``mgmt_clk``
arrival. ``scan_en`` takes 226.4 ps from there to the SE pin, and the check
needs 19.5 ps: the 11.6 ps by which the capture clock trails the reference
pin, the 8.0 ps of uncertainty and the hold time. At SS the figures are
458.7 and 28.6 ps.

The chain 15 boundary ports are on ``mgmt_clk`` and were timed for hold
before the change. Both SDCs give the same slack there.

+--------------------------------+-----------+-----------+
| Hold slack (ps)                | SS        | FF        |
+================================+===========+===========+
| ``scan_in[15]`` to chain 15    | +154.8    | +75.8     |
+--------------------------------+-----------+-----------+
| chain 15 to ``scan_out[15]``   | +434.0    | +202.0    |
+--------------------------------+-----------+-----------+

Scan paths between the clocks
=============================

With both hold false paths between the clocks taken out
(``unset_path_exceptions -hold``), every hold path at FF between ``clk``
and ``mgmt_clk`` that starts at a scan port or ends at an SE or SI pin or
a ``scan_out`` port was listed. Only ``scan_en`` was found. From ``clk``
it reaches the 125 endpoints above, now timed from ``mgmt_clk``. From its
new arrival on ``mgmt_clk`` it reaches the 35,531 SE pins on ``clk``, where
the false path from ``mgmt_clk`` to ``clk`` removes it, because those pins
are timed from the ``clk`` arrival. No SI pin and no ``scan_out`` port is
reached across the clocks, so no other scan path is left without hold.

Constraint checks
=================

The new SDC read with no warning in all four sessions. The only warnings
were the 30 of STA-1212 on the Liberty files, as with the old SDC.
``check_setup -verbose`` printed the same at SS and FF as the old SDC did
at SS: ``rst_n`` and ``mgmt_rst_n`` without an input delay, and the D pins
of their first synchronizer stages unconstrained.
``report_check_types -max_delay -min_delay -violators`` found no violation
in the shift mode at either corner.

Layout flow
===========

The layout flow never reads the shift SDC. Its repairs after the clock tree
and after global routing read the functional SDC with SCAN_ENABLE_FREE,
where ``scan_en`` is timed on ``clk`` alone and the hold from ``clk`` to
``mgmt_clk`` is false, and the flow checks hold ``scan_en`` low. The flow
therefore does not see the new check and would not repair it. A failure
would show only in sign-off's shift hold. With 206.9 ps of margin against
a need of 19.5 ps at FF, the flow scripts were not changed. For the flow to
repair this hold, the same minimum arrival would go into the
SCAN_ENABLE_FREE branch of the functional SDC.

Not checked
===========

* No sign-off run read the new SDC, so its audits (sdc, constrained,
  exceptions, crossings) have not judged it.
* The TT corner, the functional mode and the headroom ECO's layout were
  not timed.
