==========================================
Run Record: Speed Grade at 1.5 GHz
==========================================

1 Release 1.1 at 666 ps
=======================

Run 23 timed release 1.1's final layout (ECO 1) at 666 ps before any work
on the grade. The sign-off command's slack check
(``signoff run signoff/poteau_qkv_1p5ghz.toml --only slack,clocks -D layout=eco1``)
failed setup in mode ``func`` at SS::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.018571 ns (at least 0), u_drain.coefficient_cos[8]$_DFFE_PP_/QN
            to u_drain.rotate_low_1[31]$_DFF_P_/D; 89 of 26844 endpoints miss, by 0.564 ns in all

The failing endpoints of that run, and those of the router's own timer on
the same database (``make grade-measure``), fall into the classes below.
Every one is a register at the end of a local multiply or add stage, but
for one drain register and ``scan_out[6]`` in the router's timer, which
reads about 6 ps more pessimistic than sign-off.

==============================  ===========  =========  ============  ===========  =========
Class                           Sign-off     Worst      Router's      Worst        Cone SLVT
                                endpoints               timer
==============================  ===========  =========  ============  ===========  =========
Lane ``product``                39           -13.7 ps   75            -18.0 ps     12.9%
Rotator ``rotate_low_*``        22           -18.6 ps   28            -24.5 ps     21.0%
Requantizer ``requant_*``       14           -7.9 ps    22            -11.7 ps     23.0%
Rotator ``rotate_high_*``       11           -10.2 ps   21            -16.5 ps     22.6%
Lane ``accumulator``            3            -7.8 ps    12            -14.8 ps     3.3%
Other drain register            0            ---        1             -3.2 ps      7.1%
``scan_out[6]``                 0            ---        1             -21.4 ps     ---
All                             89           -18.6 ps   160           -24.5 ps     6.8%
==============================  ===========  =========  ============  ===========  =========

The cone SLVT share is that of the standard cells that reach the class's D
pins through logic alone. No failing path passes a macro or crosses the
bend, and the drain's gather, whose select runs from ``u_drain`` to the lane
groups around the notch, keeps +82.2 ps at sign-off
(``u_drain.select_count[2]`` to ``g_group[2].u_lane_group.gather_pair[1]``),
so the macro placement of release 1.0 was kept.

2 Attempt 1: synthesis at 666 ps
================================

The first lever was synthesis at the grade's period, since the failing
stages are arithmetic that synthesis had built for 709 ps. Run 24
synthesized the patched RTL at 666 ps with the release's settings and laid
it out with the release's flow on the frozen outline. The netlist grew from
53,915 to 56,363 cells, and its starting utilization to 64.0%. Every stage
then met setup: +20.9 ps after placement, +0.9 ps after the clock tree and
+11.5 ps after the ECO stage in the router's timer, with hold at FF
+7.9 ps. Sign-off's slack check passed (setup +17.3 ps at SS, hold +2.2 ps
at FF), so SLVT in the cones and an earlier launch clock were not needed.

Two other checks failed. The project's fanout check found one stall
register over the limit on the placed design::

    FAIL stall: g_group[1].u_lane_group.g_lane[4].u_lane.valid_lane$_DFF_P_ drives 49 sinks

Synthesis at 666 ps had folded the product's enable into the last gates of
that lane's multiplier, so the register read 48 cell pins in the netlist,
and scan stitching added its successor's scan input. Release 1.1's netlist
had at most 47. Sign-off's electrical check also failed::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, s_axil_wdata[6]

Setup repair had rebuffered the two port nets and joined a gate straight to
each port, because the reset and configuration paths have 43 and 86 ps
less at 666 ps. The sign-off run was stopped once these had failed.

3 Attempt 2: sink limit and port buffers
========================================

Run 25 made two changes, each for one of the failures. Synthesis now holds
the registers of the broadcast, freeze and stall networks to 47 sinks
(``SINK_LIMIT``), which leaves room for the scan input. No register was
copied, and the mapper kept every ``valid_lane`` register at 47 cell pins
or fewer, for 949 more cells than attempt 1 (57,312). The grade's layout
settings keep every port buffer (``keep_port_buffers``). Starting
utilization rose to 64.4%, which the grade's settings now state. The
fanout check then gave 26, 17 and 48 sinks on the placed and the routed
design, and ``rst_n`` and ``s_axil_wdata[6]`` each drive only their input
buffer.

Setup met at every stage: +7.9 ps after placement, +2.2 ps after the clock
tree, +11.8 ps after routing and +13.3 ps after the ECO stage, whose 94
port hold buffers took hold at FF from -3.3 to +7.5 ps. The whole sign-off
of run 25 passed every check but the record check, which had no row for
the new configuration yet. Setup at SS was +18.9 ps and hold at FF
+4.5 ps, on the input path from ``m_axi_bvalid`` to
``u_kv_writer.response_count[6]``.

The third lever, an earlier clock at the launch registers, stays unused.
No endpoint fails, and with hold at FF at +4.5 ps no launch register has
the 5 ps that the rule of the design review (item G4) keeps back. SLVT was
not added by hand either: synthesis and repair chose 4.1% SLVT cells, fewer
than release 1.1's 6.8%.

4 Figures
=========

The figures below compare release 1.1 at 709 ps and the grade at 666 ps,
both from run 26, with release 1.1's layout at 666 ps (run 23). Run 26
rebuilt the layouts of runs 21 and 25 byte for byte, and its figures equal
theirs. Slack, power and IR drop are sign-off's; the class shares come from
``checks/endpoint_classes.tcl``, the hold buffers from ``make hold-buffers``
and the trees from ``checks/clock_tree.tcl``, whose spread runs over every
register and SRAM clock pin, the SRAMs being clocked early on purpose.

=================================  =================  ==================  =================
Figure                             Release 1.1,       Release 1.1,        Grade,
                                   709 ps             666 ps              666 ps
=================================  =================  ==================  =================
Setup WNS at SS                    +24.4 ps           -18.6 ps            +18.9 ps
Setup TNS at SS                    0                  -564 ps             0
Hold at FF                         +6.3 ps            +6.3 ps             +4.5 ps
SLVT share, all cells              6.8%               6.8%                4.1%
SLVT, ``product`` cone             12.9%              12.9%               6.1%
SLVT, ``accumulator`` cone         3.3%               3.3%                2.7%
SLVT, ``rotate_low_*`` cone        21.0%              21.0%               15.0%
SLVT, ``rotate_high_*`` cone       22.6%              22.6%               11.3%
SLVT, ``requant_*`` cone           23.0%              23.0%               21.5%
SLVT, registers                    4.9%               4.9%                1.3%
Synthesized cells                  53,915             53,915              57,312
Placed cells                       62,188             62,188              65,035
Cell area                          9,914.6 um2        9,914.6 um2         10,188.0 um2
Starting utilization               63.3%              63.3%               64.4%
Power, workload                    119.17 mW          ---                 127.35 mW
Macros                             72.36 mW           ---                 76.99 mW
Sequential                         23.30 mW           ---                 24.34 mW
Combinational                      16.51 mW           ---                 18.76 mW
Clock                              7.00 mW            ---                 7.25 mW
Leakage                            2.05 mW            ---                 2.04 mW
Workload time                      74,235 ns          ---                 69,733 ns
Workload energy                    8,847 nJ           ---                 8,880 nJ
Static IR drop, VDD and VSS        1.73%, 1.87%       ---                 2.23%, 2.48%
Hold buffers                       4,186              4,186               4,073
Hold buffers: port, scan, logic    18, 433, 3,735     18, 433, 3,735      32, 412, 3,629
Hold buffer power, workload        1.77 mW            ---                 1.88 mW
``clk`` tree: mean, spread         233.6, 62.6 ps     233.6, 62.6 ps      237.3, 59.7 ps
``cfg_clk`` tree: mean, spread     135.2, 12.7 ps     135.2, 12.7 ps      143.9, 6.7 ps
Clock skew, sign-off               19.4 ps            ---                 26.5 ps
Port skew, sign-off                8.6 ps             ---                 12.4 ps
Clock slew at TT                   30.9 ps            ---                 29.9 ps
=================================  =================  ==================  =================

The workload's energy rose by 0.4%, against the 5% that the limits allow,
because the grade does the same work in less time. Its macro energy is
unchanged (5,369 against 5,372 nJ), its sequential and clock energy fall by
2 to 3%, and the larger combinational logic adds 83 nJ (1,308 against
1,226 nJ). The IR drop rose with the macro power
of the grade (1.6 and 0.54 mW for each macro) and the shorter period.
Of the 4,073 hold buffers 32 stand on port paths, 412 on scan paths and
3,629 on functional paths, mostly before SRAM inputs, as in release 1.0.

The grade's worst setup path at SS runs from an activation byte register to
the lane's product register, through the multiplier's compressor and its
final adder::

    Startpoint: g_group[1].u_lane_group.g_lane[1].u_lane.act_byte_lane[2]$_DFF_P_
    Endpoint: g_group[1].u_lane_group.g_lane[1].u_lane.product[14]$_DFFE_PP_
        0.2352 ^ act_byte_lane[2]$_DFF_P_/CLK
        0.3195 v act_byte_lane[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        0.5834 ^ _087015_/CON (FAx1_ASAP7_75t_L)
        0.7250 v _087193_/Y (MAJx2_ASAP7_75t_L)
        0.8386 v _087263_/Y (AO331x1_ASAP7_75t_L)
        0.8386   data arrival time
        0.8575   data required time
        0.0189   slack (MET)

The picture shows the grade's routed layout, with the macros where release
1.0 placed them.

.. image:: grade_1p5ghz_layout.png
   :width: 480
   :alt: Routed layout of the 1.5 GHz grade

5 Sign-off
==========

Run 26, ``make signoff SIGNOFF_OPTS=--record`` from a clean checkout of
commit ``d9f1ed9``, rebuilt releases 1.0 and 1.1 and the grade, with final
DEFs equal byte for byte to those of the session's first build and of run
25, and gave SIGNOFF PASS for the three configurations. The project's own
checks passed on the three layouts. The last lines of the grade's report
were these::

    PASS  frozen       4 of 4 items passed, 310 s
    PASS  ir           2 of 2 items passed, 1657 s
            note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 21 pin shapes on M9
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS poteau_qkv_1p5ghz: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its checkout had no lock to compare, so run 27 ran ``signoff run --release``
of the three configurations on a second checkout of the same commit with the
same build, where the lock and record checks ran too. It gave SIGNOFF PASS
with nothing open for each: 29 checks passed for release 1.0, 30 for ECO 1
and 30 for the grade::

    SIGNOFF PASS poteau_qkv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS poteau_qkv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS poteau_qkv_1p5ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

6 Not checked
=============

The slack, power and IR drop of paths through the macros rest on their
typical-only views and are estimates, as for the releases. The grade's
hold at FF (+4.5 ps) is 1.8 ps under release 1.1's, on a port path that the
flow's ECO stage read at +10.0 ps. The +7.5 ps of the ECO stage's report is
its worst hold overall, a scan path. The record of release 1.3
(``runs/spares.rst``, section 5) gives the cause. The stall network stays at its limit of 48
sinks.
