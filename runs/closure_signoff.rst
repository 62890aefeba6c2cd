==========================================
Runs 8 to 17: Closure Against the Outline
==========================================

1 Runs
======

The review changes to the RTL (commit ``020a236``) were synthesized again and
laid out in the frozen outline, with a new grid for the rotary tables, the
SRAM clocks tapped two tree levels early, the scan chains ordered by clock
leaf, and the new ECO stage between routing and the final stage. Runs 8 to
11 were trials on the frozen netlist of run 6, each in a build folder of its
own and judged through detailed routing. Run 12 laid out the new RTL and was
judged with the timing, electrical, clock, power, IR and DRC checks of the
sign-off command at commit ``020a236``, which all passed (setup +27.4 ps,
hold +6.6 ps at FF, IR drop 1.51% and 1.73%). Its floorplan stage still derived the
outline from the netlist area, which had grown the box to 229.338 x
143.370 um, so the stage now reads the frozen outline instead. Run 13 was the first whole ``make signoff`` from a clean
checkout of commit ``5a1eb80``. It passed every design check and every own
check, and failed only the record check, because the cell area (9,885.5 um2
against 10,242) and the wire length (402,393 um against 413,268) had moved by
more than 2% from the figures of run 7::

    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 9885.5, recorded as 10242 (within 205)
            fail wire_length_um: 4.0239e+05, recorded as 4.1327e+05 (within 8.27e+03)
    SIGNOFF FAIL poteau_qkv (not signed off): 28 passed; failed: record; ...

The mutant check of run 13 also found a fourth survivor, the reset value of
the AW attribute entries (``aw_entry_prot``), which the interface defines as
3 and 0 until the first KV write. The testbench now checks that value after
every core reset. Run 14, from a clean checkout of commit ``f21a9f0``, wrote
the new figures with ``make signoff SIGNOFF_OPTS=--record`` in 48 minutes,
build included, and ended::

    PASS  mutants      2 of 2 items passed, 2291 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS poteau_qkv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its layout, and so every layout figure below, equals that of run 13. The
project's own checks passed on it, and ``signoff/pending`` holds no row.

2 IR Drop at the Rotary Tables
==============================

Run 6 read 2.98% on VDD, worst at the rotary-table macros east of the
drain::

    drop/VDD 2.9803 % (at most 3), 20.9 mV at u_rope_tables.u_state_sin.u_macro
    drop/VSS 2.7857 % (at most 3), 19.5 mV at u_rope_tables.u_scale_0.u_macro

These six small macros sit on the south edge, and the sign-off analysis gives
each about 4.4 mW: 3.9 mW from its typical Liberty view, as much as a large
macro's view, and the 0.5 mW of the specification's assumed power, which it
adds on top.
Their supply pins are M4 bars, which the core grid crossed only with its M5
straps. The current then reached M9 over the core's thin M6 straps (1.32 ohm
per um) to an M9 crossing about 5 um away, through single via stacks. The
fix gives the table macros a grid of their own (``flow/pdn.tcl``, grid
``tables``). Over the M5 straps of the macro grid it adds M6 straps at a
2.7 um pitch and M7 straps 0.544 um wide at a 2.688 um pitch, which take the
current straight up to the core's M8 straps, with vias at a cut pitch of
0.114 um from M6 up. The IR check of run 13 reads::

    drop/VDD 1.7343 % (at most 3), 12.1 mV at clkbuf_4_2__f_clk (24.57, 101.25)
    drop/VSS 1.8643 % (at most 3), 13.1 mV at _070112_ (24.435, 100.98)

The table below gives the worst instances before and after the grid change.

==================================  ===============  ===============
Instance                            Run 6            Run 13
==================================  ===============  ===============
``u_rope_tables.u_state_sin``, VDD  20.9 mV (2.98%)  7.4 mV (1.06%)
``u_rope_tables.u_scale_0``, VSS    19.5 mV (2.79%)  7.1 mV (1.02%)
Worst VDD instance of the run       20.9 mV          12.1 mV (1.73%)
Worst VSS instance of the run       19.5 mV          13.1 mV (1.86%)
==================================  ===============  ===============

The worst drop is now in the dense logic of the weight intake's port
registers in the west leg, and both rails keep more than the 10% headroom
(2.7%) that the closure asked for. Macro power comes from typical-only views,
so these drops are estimates.

3 Hold at the Ports
===================

Run 7 read +1.7 ps of hold at FF on ``wgt_data[252]`` into its port register.
The port budgets count from the mean clock arrival at the registers, and that
register was clocked 20.7 ps after its reference pin, so the flow's extracted
figure (5.0 ps) was 3.3 ps better than sign-off's. The ECO stage now finds
every register pin whose hold path from an input port is under 10 ps, by
timing, so that a register behind an enable mux counts too, and puts up to
three delay buffers (``BUFx2_ASAP7_75t_L``) before each such pin. It does this
before any general hold repair, which pads every end under its margin. On the
layout of run 13 the stage read two port paths at -0.2 ps after routing. With
hold repair first it would have added 433 buffers and resized 114 cells. With
the port step first it added 102 buffers and nothing else. Sign-off then
read::

    hold/func/FF 0.006348 ns (at least 0), g_group[1].u_lane_group.g_lane[14].u_lane.weight_lane[4]$_DFF_P_/QN
        to g_group[3].u_lane_group.g_lane[13].u_lane.weight_lane[3]$_DFF_P_/SI

The worst port path at FF is ``wgt_data[343]`` into its port register at
+6.7 ps (9.6 ps in the flow's extraction), so the whole block holds at least
+6.3 ps at FF, above the 5 ps that the flow's hold repair aims at.

4 Hold Buffers
==============

Run 6 held 9,516 hold buffers, and the README gave the stitching of the scan
chains before the clock tree as the cause. ``make hold-buffers`` counts them
by the class of path that each chain of buffers serves. The table below gives
run 6 and run 13, with the area and the workload power at TT of each class.

================================  ========================  ========================
Class                             Run 6                     Run 13
================================  ========================  ========================
Port (input port to register)     48, 4.7 um2, 28.5 uW      18, 1.7 um2, 6.8 uW
Scan (flop output to scan input)  2,349, 175.3 um2,         433, 34.4 um2, 74.5 uW
                                  313.7 uW
Functional                        7,119, 581.1 um2,         3,735, 319.3 um2,
                                  2,711.8 uW                1,692.3 uW
Total                             9,516, 761.1 um2,         4,186, 355.4 um2,
                                  3,054.0 uW                1,773.5 uW
================================  ========================  ========================

The stated cause was tested in trials on the frozen netlist of run 6, one
change at a time through detailed routing. Every one of the 2,320 buffered
scan hops of run 6 joined flops on different clock leaves, and no hop within
one leaf needed a buffer. Re-stitching each chain leaf by leaf once the tree
is built (``flow/scan_order.tcl``, run 9) took the scan class from 2,349 to
310, so the cause was right for that class. The functional class did not
move, because most of it stands before SRAM inputs, whose typical-only views
ask 50 ps of hold at every corner, and about 55% of a 1% sample fed the write
data and address pins. Tapping each SRAM clock one tree level above its leaf
(run 10) and then two (run 11) clocks the macros earlier, which turns that
hold requirement into slack, and took the functional class from 7,269 to
4,360. The ECO stage's port buffers are counted with the functional class
where their register sits behind logic. What is left is limited by the SRAM
hold requirement and by flop-to-flop paths between leaves of different
insertion delay.

=====  ==========================================  =======  =======  ========  ========
Run    Change                                      Scan     Funct.   Total     WNS ps
=====  ==========================================  =======  =======  ========  ========
8      Table grid only                             n/a      n/a      9,557     n/a
9      Chains ordered by leaf after the tree       310      7,269    7,610     +12.2
10     SRAM clock one level early                  n/a      n/a      5,756     +12.0
11     SRAM clock two levels early                 312      4,360    4,742     +15.0
13     New RTL, frozen outline, ECO stage          433      3,735    4,186     +19.4
=====  ==========================================  =======  =======  ========  ========

5 ECO Stage, First Runs
=======================

The ECO stage ran first on the routed database of run 11, where it found
nothing to repair (setup +17.1 ps, hold +14.9 ps at SS and +6.6 ps at FF, no
port pin under 10 ps) and passed the database on unchanged in about two
minutes. On the layout of run 13 it read the figures below from its own
extraction and made the listed changes.

=======================  ==========  ==========
Figure                   Before      After
=======================  ==========  ==========
Setup WNS, SS            +19.4 ps    +19.4 ps
Hold WNS, SS             +8.4 ps     +20.9 ps
Hold WNS, FF             -0.2 ps     +6.5 ps
Slew, capacitance,       0           0
fanout misses
Inserted buffers                     102
Resized cells                        0
Rerouted nets                        266
=======================  ==========  ==========

6 Utilization
=============

The outline stays as frozen (228.798 x 143.100 um, notch 91.530 x 64.530 um).
The new netlist has 54,092 cells and 12,814 registers in the sign-off count
(9,115.6 um2 at scan size), so the starting utilization of the L core
(26,035.9 um2) is 63.3%, against 63.0% at the freeze. After routing the
standard cells and macros fill 66.3% of it. Sign-off placed 61,875 cells, of
which 9,885.5 um2 of standard cells, and reads a die area of 32,741 um2 for
the bounding box, within the goal of 32,750 um2.

7 Sign-off Figures
==================

The table below gives the main figures of runs 13 and 14 beside run 7.
Coverage and mutants are those of run 14, whose testbench holds the reset
value check.

==========================  ==============  ==============
Figure                      Run 7           Runs 13 and 14
==========================  ==============  ==============
Setup slack, SS             +17.4 ps        +26.1 ps
Hold slack, worst corner    +1.7 ps (FF)    +6.3 ps (FF)
IR drop, VDD and VSS        2.98%, 2.79%    1.73%, 1.86%
Clock slew at TT            23.7 ps         26.9 ps
Port skew, clk at SS        4.6 ps          8.5 ps
Placed cells                66,327          61,875
Cell area                   10,242 um2      9,886 um2
Power on the workload       120.6 mW        119.2 mW
Line and branch coverage    99.45%, 98.27%  99.47%, 98.32%
Mutants, all and control    28/30, 19/20    28/30, 19/20
==========================  ==============  ==============

The project's own checks passed on the layout of runs 13 and 14::

    floorplan_check PASS: 44648 passed, 0 failed
    fanout: stall         69 registers, most sinks  48
    vt_share PASS: SLVT 6.8% of 61875 cells, limit 32%
    SCAN PASS 8 chains, 1858 shift cycles
    RESET-X PASS control outputs known in all 452 samples
    handoff_compare: PASS 40 slacks within 15 ps, largest 13.87 ps

8 Not Checked and Margins
=========================

Macro timing, power and IR drop rest on typical-only SRAM views and are
estimates. The kit has no antenna rules and no LVS deck, so the sign-off
command traced the GDS's metal to the cells' pins and extracted no devices,
and the fakeram macros were taken as their LEF pins. The DRC deck ran on a
sample of the die's windows. The stall fanout is at its limit of 48 sinks.
The timing model is 13.9 ps optimistic against flat timing on the ``m_axi_``
output setup at SS, within the 15 ps tolerance of the integration notes.

9 Release
=========

Run 15 judged the checkout of run 14, with ``runs/signoff.csv`` committed
(commit ``39854be``), with ``signoff run signoff/poteau_qkv.toml --release``,
and gave SIGNOFF PASS with 29 checks passed in 38 minutes. Commit ``6ab3b5e`` then added the reference model package to ``make views``
and changed no design file. Release 1.0 is that commit. From a clean
checkout of it, ``make signoff`` (run 16, 38 minutes) and then the
release run (run 17, 36 minutes) ended as below. The own checks passed,
and every figure equals that of run 14. ``make signoff``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS poteau_qkv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    handoff_compare: PASS 40 slacks within 15 ps, largest 13.87 ps

The release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS poteau_qkv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The continuous-integration script (``.ci/run``) passed all 16 steps on
another clean checkout of commit ``6ab3b5e`` with an empty home folder, in
about 17 minutes while run 16 was under way.
