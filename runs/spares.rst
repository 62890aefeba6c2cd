==========================================
Run Record: Release 1.3 with Spare Cells
==========================================

1 Spare mix
===========

Release 1.3 lays release 1.1's sources out again at 709 ps with spare
cells for metal-only fixes (Poteau-QKV Block Specification, section 17).
The mix is counted from two fixes taken from the known weaknesses. Fix 1
drops a page-table or position access that has reached the core when a
configuration reset asserts, and records the drop in the slave: 4 INV,
3 NOR2, 1 NAND2, 1 AO21, 1 AO22 and 2 BUF, with one ``cfg_clk`` register in
the slave. Fix 2 reads the page table again after a ``PAGE`` write within one
address key: one ``clk`` register, 2 INV and 2 AO21. A grid group holds the
larger count of each type, an OA21 and a second register, 17 cells and
1.85 um2 with its tie cell. Each ``cfg_clk`` position holds one register and
its tie.

The final layout (run 32) holds 59 ``clk`` groups, 27 on the 25.2 um grid,
20 on the centre lines of the six pin channels deeper than 20 um and 12 in
the gaps left, and 2 ``cfg_clk`` positions in the slave's region, which is
the box of the central 90% of its 142 registers. The spare cells are listed
below, from the project's spare check on the routed design.

=========================  =====  ==============================
Cell                       Count  Where
=========================  =====  ==============================
``SDFHx1_ASAP7_75t_L``     118    ``clk`` groups, on ``clk``
``SDFHx1_ASAP7_75t_L``     2      Slave, on ``cfg_clk``
``INVx1_ASAP7_75t_L``      236    ``clk`` groups
``NOR2x1_ASAP7_75t_L``     177    ``clk`` groups
``AO21x1_ASAP7_75t_L``     118    ``clk`` groups
``BUFx2_ASAP7_75t_L``      118    ``clk`` groups
``NAND2x1_ASAP7_75t_L``    59     ``clk`` groups
``OA21x2_ASAP7_75t_L``     59     ``clk`` groups
``AO22x1_ASAP7_75t_L``     59     ``clk`` groups
``TIELOx1_ASAP7_75t_L``    61     One in every group
All                        1,007  110.1 um2, 1.10% of 10,040 um2
=========================  =====  ==============================

The picture shows the routed layout of run 32 with the spare registers in
yellow and the other spare cells in red (``make spares-picture``). The
groups in the west and south pin channels stand in columns on the channels'
centre lines, and the two ``cfg_clk`` positions stand beside the notch's
west edge, where the slave sits.

.. image:: spares_layout.png
   :width: 640
   :alt: Routed layout of release 1.3 with its spare groups marked

2 Runs
======

Run 28 was the first layout, in ``build/spares`` at 8 threads, with the
spare stage after the first global placement and the slave's region taken
as the box of all its cells. Its whole sign-off failed one item::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

Scan stitching joins each ``scan_in`` port straight to its first flop, and
in releases 1.0 to 1.2 hold repair had put a buffer on every one. In run 28
chain 0 began with a ``cfg_clk`` flop whose scan path needed none. Release
1.3's settings now give each chain an input buffer of its own
(``scan_in_buffer``). The ``cfg_clk`` tree of run 28 was 7.0 ps wide after
routing, against 4.0 ps in release 1.0: the slave's bounding box reached
from 93.6 to 152.1 um east and 68.0 to 132.6 um north, because some of its
registers sit beside the AXI4-Lite pins, and the nine spare registers
spread over it took branches of their own. Its workload energy was
8,908 nJ.

Runs 29 to 31 were trials at 4 threads in a build folder of their own.
Run 29 took the slave's region as the box of the central 90% of its
registers after the first placement. The tree came out 4.4 ps wide, but
timing-driven placement then moved the slave north, and the spare check
measured 24.9 um from a slave site to the nearest ``cfg_clk`` spare. Run 30
moved the spare stage after timing-driven placement, ahead of scan
stitching, and the reach fell to 16.5 um. Its tree was 7.4 ps wide with no
spare register at either end: the leaf of the two handshake registers
beside the AXI4-Lite pins arrived 3 ps early and the branch of the register
clock gate 2 ps late, while the tree builder held the tree only to its
limit of 30 ps. Run 31 set that limit to 10 ps for release 1.3, and the
tree stage gave 4.3 ps on ``clk`` and 3.6 ps on ``cfg_clk``, 5.2 ps after
routing.

Run 32 is the whole sign-off of the final settings in ``build/spares`` at
8 threads, on the working tree that became commits ``e752c24`` and
``f612307``, which changed comments and the start utilization that the
floorplan check reads. The final DEF rebuilt from commit ``f612307`` is
byte for byte the one that run 32 judged. It gave SIGNOFF PASS with 29
checks passed, and its figures were recorded::

    PASS  slack        36 of 36 items passed
    PASS  clocks       15 of 15 items passed
    PASS  goals        3 of 3 items passed
    figures: ... cell_area_um2=10040 power_mw=119.78 period_ns=0.709
      setup_slack_ns=0.022975 hold_slack_ns=0.006717 ...
    SIGNOFF PASS poteau_qkv_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run 33 is ``make signoff SIGNOFF_OPTS=--record`` from a clean checkout of
commit ``310ab4b`` with the lock beside it. It rebuilt releases 1.0 to 1.3
and signed each off, the lock check passing in each::

    SIGNOFF PASS poteau_qkv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS poteau_qkv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS poteau_qkv_1p5ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS poteau_qkv_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final DEFs of releases 1.0, 1.1 and 1.2 were byte for byte those of
run 26 and release 1.3's that of run 32, and the recorded figures came out
unchanged.

Run 34 applied the release bars to release 1.3's configuration on run 33's
checkout and build, and gave SIGNOFF PASS with 30 checks passed; the
machine was replaced before the next release run gave a verdict. Run 35
rebuilt the four layouts from the same checkout on the new machine, with
final DEFs byte for byte those of run 33, and applied the release bars to
each configuration in turn, the lock and record checks passing in each::

    SIGNOFF PASS poteau_qkv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS poteau_qkv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS poteau_qkv_1p5ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS poteau_qkv_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3 is commit ``310ab4b``.

The project's own checks passed on the same layout in runs 32 and 33: floorplan and scan
(start utilization 63.62%, chains of 1,618 and 1,619 flops), fanout (26, 17
and 48 sinks), SLVT share, spare check, clock trees, scan shift through
all eight chains, the four-state reset test, the hand-off views in a parent
and the hold buffers by class.

3 Worst paths
=============

The worst setup path at SS is a lane's multiply stage, as in release 1.1::

    Startpoint: g_group[1].u_lane_group.g_lane[7].u_lane.weight_lane[0]$_DFF_P_
    Endpoint: g_group[1].u_lane_group.g_lane[7].u_lane.product[15]$_DFFE_PP_
        0.2514 ^ ...weight_lane[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.8714 v ...product[15]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)
        0.9230 ^ ...product[15]$_DFFE_PP_/CLK
       -0.0210   clock uncertainty
        0.0110   clock reconvergence pessimism
       -0.0186   library setup time
        0.0230   slack (MET)

The worst hold path at FF is a scan path in the rotator,
``u_drain.coefficient_cos[14]`` to ``u_drain.rotate_high_1[8]/SI``, at
+6.7 ps in both modes, and the worst port hold path at FF is
``wgt_data[470]`` at +9.3 ps.

4 Against release 1.1
=====================

The table below sets run 32 against release 1.1 in run 26. Slack, power,
IR drop and clock skew are sign-off's. The trees come from
``make clock-tree``, whose spread runs over every register and SRAM clock
pin, the hold buffers from ``make hold-buffers`` and the spare figures from
the spare check.

=================================  ====================  ====================
Figure                             Release 1.1 (run 26)  Release 1.3 (run 32)
=================================  ====================  ====================
Setup WNS at SS                    +24.4 ps              +23.0 ps
Setup TNS at SS                    0                     0
Hold at FF                         +6.3 ps               +6.7 ps
SLVT share, routed                 6.8%                  3.9%
Synthesized cells                  53,915                54,131
Placed cells                       62,188                63,435
Cell area                          9,914.6 um2           10,039.6 um2
Starting utilization               63.3%                 63.6%
Power, workload                    119.17 mW             119.78 mW
Macros                             72.36 mW              72.36 mW
Sequential                         23.30 mW              23.25 mW
Combinational                      16.51 mW              16.40 mW
Clock                              7.00 mW               7.77 mW
Leakage                            2.05 mW               2.03 mW
Workload energy                    8,847 nJ              8,892 nJ
Static IR drop, VDD and VSS        1.73%, 1.87%          2.13%, 2.17%
Hold buffers                       4,186                 4,589
Hold buffers: port, scan, logic    18, 433, 3,735        101, 526, 3,962
Hold buffer power, workload        1.77 mW               1.94 mW
``clk`` tree: mean, spread         233.6, 62.6 ps        254.6, 42.8 ps
``cfg_clk`` tree: mean, spread     135.2, 12.7 ps        145.1, 5.2 ps
Clock skew, sign-off               19.4 ps               18.6 ps
Clock slew at TT                   30.9 ps               22.3 ps
Spare cells, share                 none                  1,007, 1.10%
Reach: row site to full group      ---                   17.9 um
Reach: slave site to ``cfg_clk``   ---                   16.6 um
spare register
Free tracks around groups,         ---                   60.4%, 52.1%, 54.8%
worst on M2, M3, M4
Global-route overflow              0                     0
=================================  ====================  ====================

The energy rose by 0.5%, against the 2% that the limits allow. Most of the
rise is the clock, whose tree at a limit of 10 ps is 21 ps deeper and holds
more buffers, and the hold buffers. The spare cells draw only leakage and
the clock power of their 120 registers. The port hold buffers rose from 18
to 101 because the ECO stage now reads the port paths as sign-off does
(section 5). The IR drop's worst points are a hold buffer and an input
buffer at the west edge (4.0 and 9.3 um east, 101 um north), as in the
grade. The largest distance from a row site to a full group lies in the
legs, 17.9 um at the west edge, and within 11.4 um in every deep pin
channel. The free tracks count the tracks on each layer in the gcells
that a group touches and a ring of 9 gcells (5.13 um) around them, less
the length covered by routed wires, power rails and via pads, and leave out
track length over macros and the notch. The global route's overflow is the
total of the router's final congestion report. In both layouts one
track was short after the first iterations, and the router's extra
iteration removed it.

5 Hold on port paths
====================

In the grade's layout the ECO stage read ``m_axi_bvalid`` to
``u_kv_writer.response_count[6]`` at +10.0 ps of FF hold and sign-off at
+4.46 ps (its worst hold overall, +7.5 ps, was a scan path that sign-off
read at +7.4 ps). The two path reports agree on the input delay, the port's
driving cell (1.58 and 1.70 ps), the library hold time (6.81 and 6.80 ps)
and the uncertainty, and differ in the clock. The port budgets count from a
reference register that the constraints pick at the mean clock arrival
while they are read. The ECO stage read them before its extraction, so the
pick was made on a tree without wires, and its register sat 2.4 ps later
than the mean of the routed tree. Reading the constraints after the
extraction (setting ``extract_before_sdc``, on in release 1.3) moves the
flow's view by 2.4 ps. The rest, up to 3.2 ps in the grade, is the
extraction: the router's gives the clock nets about 8% less capacitance
than sign-off's (``clknet_1_0__f_clk`` 19.3 against 21.0 fF). With sign-off's
parasitics read into the same view every group came within about 1 ps. The
table gives the worst FF hold of each group of input ports
(``make grade-port-hold`` and ``make spares-port-hold``, constraints read
ahead of and after the extraction) and sign-off's, from the FF hold reports
of runs 26 and 32.

============  ============  ============  ==========  ============  ============  ==========
Group         Grade, first  Grade, after  Grade,      1.3, first    1.3, after    1.3,
                                          sign-off                                sign-off
============  ============  ============  ==========  ============  ============  ==========
``wgt_``      9.81          7.44          5.15        14.34         9.87          9.30
``act_``      10.01         7.63          7.13        14.58         10.11         10.10
``qry_``      19.25         16.87         16.88       22.09         17.62         17.53
``m_axi_``    10.00         7.63          4.46        17.63         13.15         12.85
``s_axil_``   12.29         12.29         11.41       12.58         10.99         9.76
others        13.30         10.92         9.12        16.75         12.27         12.24
============  ============  ============  ==========  ============  ============  ==========

In release 1.3, whose ECO stage repaired the port paths in the corrected
view, the flow reads every group within 0.6 ps of sign-off but
``s_axil_``, 1.2 ps optimistic. The grade was not laid out again, so its
figures are those of its released layout timed in both views, and its
``wgt_``, ``m_axi_`` and other groups stay 1.8 to 3.2 ps optimistic after
the correction. The ECO stage repairs port paths to 10 ps, 5 ps above the
flow's aim, which covers what is left, so sign-off's port hold in release
1.3 is 9.3 ps or more. The lines of the path reports, in ps, are below.

==============================================  ============  ============  ==========
Point, ``m_axi_bvalid`` at FF, grade            Flow, first   Flow, after   Sign-off
==============================================  ============  ============  ==========
Reference clock pin, early                      123.58        121.21        122.00
Port ``m_axi_bvalid``, driving cell             1.58          1.58          1.70
Data arrival                                    172.67        170.29        171.30
Capture ``response_count[6]/CLK``               147.86        147.86        152.00
Library hold, uncertainty                       6.81, 8.00    6.81, 8.00    6.80, 8.00
Slack                                           10.00         7.63          4.46
==============================================  ============  ============  ==========

6 Not checked
=============

Slack, power and IR drop through the macros rest on their typical-only
views and are estimates, as in the other releases. The ``cfg_clk`` tree is
5.2 ps wide after routing, against release 1.0's 4.0 ps: the handshake
registers beside the AXI4-Lite pins arrive first and the register clock
gate's branch last. Routing added 1.6 ps to what the tree stage built.
The stall network stays at its limit of 48 sinks. No metal-only change had
been made on the layout when it was released, so the room around the groups
was measured by free tracks and not by a routed fix; ECO 2 later made one
(``runs/eco2.rst``). ``signoff run --release`` was run on all four
configurations of commit ``310ab4b`` in run 35, after this record was first
written, and gave SIGNOFF PASS for each with nothing open, so release 1.3 is
marked as released with that commit (README, section 9).
