======================================
Run 6: Second Whole Sign-off Run
======================================

1 Run
=====

The layout of commit ``082c450`` (RTL of the freeze, ``936c3f2``) was built
with ``make final views`` and judged with
``signoff run signoff/poteau_qkv.toml -j 8 --record`` in both modes at the
SS, TT and FF corners, in 37.5 minutes. Every design check passed. The
verdict was SIGNOFF FAIL on one item only, because the pending row for the
missing record was still listed although the same run wrote the record::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD 2.9803 % (at most 3), 20.9 mV at u_rope_tables.u_state_sin.u_macro
          drop/VSS 2.7857 % (at most 3), 19.5 mV at u_rope_tables.u_scale_0.u_macro
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk 0.0045888 ns (at most 0.03545)
          slew/func/TT 23.681 ps (at most 60)
    PASS  mutants      2 of 2 items passed (28 of 30, and 19 of 20 in control)
    PASS  coverage     3 of 3 items passed (lines 99.45%, branches 98.27%)
    FAIL  record       nothing fails under the pending row poteau_qkv:record: remove the row

The row was removed and ``runs/signoff.csv`` was committed. Run 7, a third
whole run on the same layout at commit ``0f16c4c`` (35 minutes), then ended::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS poteau_qkv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed on that layout too::

    floorplan_check PASS: 44624 passed, 0 failed
    fanout_check PASS: no register over 48 sinks
    vt_share PASS: SLVT 4.3% of 66327 cells, limit 32%
    SCAN PASS 8 chains, 1857 shift cycles
    RESET-X PASS control outputs known in all 452 samples

2 Before and After
==================

The table below compares the figures with those of run 2.

==========================  ==============  ==============
Figure                      Run 2           Run 6
==========================  ==============  ==============
Setup slack, SS             +20.7 ps        +17.4 ps
Hold slack, worst corner    +4.5 ps         +1.7 ps (FF)
IR drop, VDD and VSS        4.67%, 4.64%    2.98%, 2.79%
Clock slew at TT            103.5 ps        23.7 ps
Port skew, clk at SS        42.8 ps         4.6 ps
Ports without a buffer      478             0
Placed cells                65,919          66,327
Cell area                   10,215 um2      10,242 um2
Power on the workload       120.2 mW        120.6 mW
==========================  ==============  ==============

3 Margins and What Was Not Checked
==================================

The VDD drop passes by 0.02 points. Its worst points are the rotary-table
macros east of the drain, which still take their current through their own
M5 straps and the core's M6 straps; a further grid change would be the next
step if any later change raises the drop. The hold slack at the fast corner
is 1.7 ps, on a weight input port into its port register.

Macro timing and power rest on typical-only SRAM views and are estimates.
The kit has no antenna rules and no LVS deck, so the sign-off command traced
the GDS's metal to the cells' pins and extracted no devices. The fakeram
macros have no layout and were taken as their LEF pins.
