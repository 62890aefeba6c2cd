==========================================
Run 1: First Layout of the Trial Netlist
==========================================

1 Purpose
=========

The first full synthesis of the 64-lane RTL was taken through the layout
stages to test the floorplan, the macro placement and the grid, and to find
long paths while the RTL could still change cheaply.

2 Results
=========

Synthesis gave 55,618 cells (42,616 logic, 12,978 registers, 9 clock gates
and 15 macros) and 8,285 um2 of standard cells. The outline that 63%
starting utilization gives was 230.148 x 143.910 um with a notch of
92.070 x 64.800 um. The layout results are listed below.

=======================  ===============  ======================================
Figure                   Value            Source
=======================  ===============  ======================================
Placement setup slack    +29.1 ps         place stage, SS, 5% OCV
Routed setup slack       +27.5 ps         route stage, extracted
Routed hold slack        +5.4 ps          route stage, extracted
Global route overflow    0                route stage
Router violations        0                route stage
SLVT share               5.7% routed      own check
Fanout, stall network    57 to 84 sinks   own check, placed and routed
=======================  ===============  ======================================

The worst placed paths ran from the lanes' weight and activation copies into
their product registers::

    g_group[1]...g_lane[0].weight_lane[2]  ->  ...g_lane[0].product[15]   29.1
    g_group[3]...g_lane[10].act_byte_lane[1] -> ...g_lane[10].product[11] 35.1

3 Diagnosis and Fix
===================

Every lane's delayed valid bit (``valid_product``) enabled all 28
accumulator bits and reached two or three pins of each bit's mux, so each of
the 64 copies drove 57 to 84 sinks against the specification's 48. The lane
now keeps two copies of its delayed valid and first bits, one for each half
of the accumulator. On the placed design of run 4 the stall network peaks at
46 sinks and the freeze network at 17.

The first route also failed with 2,149 macro pins without an access point
until the macro origins were put on multiples of 2.16 um, the row height and
the M4 pitch.

4 Not Checked
=============

IR drop, clock slew and port skew were not measured in this run.
