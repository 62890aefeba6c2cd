==========================================
Run Record: ECO 2 and Release 1.4
==========================================

1 Fix
=====

Release 1.3 applied a ``PAGE``, ``POSITION`` or table write that had reached
the core when a configuration reset asserted, or not, and the slave, reset
with it, never answered, so software could not tell whether to repeat it.
ECO 2 gates the write itself with the registered configuration reset and
sets ``STATUS.CFG_DROP`` (bit 7) for a write that the slave still waits for
when the reset comes (Poteau-QKV Interface, section 8.6). It was made on
release 1.3's final layout in the metal layers alone, with the patched RTL
of ``eco/cfg_drop_rtl.patch`` as its reference, and took 11 spare cells and
one ``cfg_clk`` spare register (Poteau-QKV Block Specification, section 18).

.. image:: eco2_layout.png
   :width: 640
   :alt: Release 1.4 with the used spare cells and the rerouted nets marked

The picture (``make eco2-picture``, run 37's layout) shows the used spare
gates in red, the ``cfg_clk`` spare register in yellow and the wiring of the
changed nets in cyan. The long wires run from the slave, north of the
notch's inner corner, to the table unit and the KV writer below it.

2 Change list
=============

``eco/spare_patch.py`` found every net by its function over the named
registers and every moved pin by the cone it feeds (``build/eco2/patch.rpt``).
The gates are listed below.

====================  ========================  ================================================
Gate                  Spare                     Function
====================  ========================  ================================================
``page_write``        ``spare_clk_21_cell11``   Page table ``we_in`` AND inverted reset (AO21)
``table_write``       ``spare_clk_19_cell11``   Access write flag AND inverted reset, to the
                                                four state and step table write enables (AO21)
``position_write``    ``spare_clk_22_cell10``   Forwarded write flag AND inverted reset (AO21)
``position_write_n``  ``spare_clk_22_cell2``    Its complement, to the position load (INV)
``drop_write``        ``spare_clk_52_cell12``   Decode of a core access or core wait, AND
                                                write (OA21)
``drop_keep``         ``spare_clk_52_cell6``    NAND of the ``STATUS`` write and data bit 7
``drop_value``        ``spare_clk_52_cell5``    Flag from the register's QN (INV)
``drop_hold``         ``spare_clk_52_cell13``   Set by the reset in flight, or hold (AO22)
``drop_next``         ``spare_clk_52_cell11``   Set by both resets (AO21), to the register
``drop_read``         ``spare_clk_52_cell10``   Bit 7 on a ``STATUS`` read (AO21)
(register)            ``spare_cfg_00_cell0``    ``CFG_DROP``, data pin only
====================  ========================  ================================================

Eight load pins moved: the page table's ``we_in``, three table write terms
and one hold buffer, the two position load terms and the data pin of
``u_config.read_data[7]``. 30 nets changed: 11 new, 14 that gained or lost a
pin, and 5 spare tie nets, one of which, the ``cfg_clk`` spare's, was left
with its tie alone and no wire. 29 nets were routed again. The routing layers
whose shapes changed are M1 (pin access vias) to M7, as the DEF comparison
counted them::

    nets in the final DEF    67552
    nets on the change list  30
    nets that differ         30
    nets rerouted            29
    route statements changed, by layer
      M1 185, M2 589, M3 450, M4 204, M5 100, M6 34, M7 7
    def_compare: PASS

The changed nets were routed in 9 s in a scratch session in which the other
67,403 nets were held as special wiring (1,219,569 shapes), with no router
violation and no global-route overflow.

3 Runs
======

Run 36 was the development of the ECO stage on release 1.3's final layout,
in ``build/eco2``, at 8 threads. Its first mapping took the slave's NAND2 and
inverter from a second group, and the final one takes all six slave gates
from the group nearest the ``cfg_clk`` spare that holds them. The stage's
first timing view read setup at +16.2 ps, 6.7 ps below sign-off's, because
the router's own extraction gives signal nets about 17% more capacitance;
the view now extracts as sign-off does and reads +22.90 ps setup and
+6.72 ps hold, against sign-off's +22.98 and +6.72 ps (``tools/README.rst``,
section 6). The equivalence step found no register relation on the ECO's
netlist with any hints, and the proof became the two legs of section 5.

Run 37 is the whole sign-off of ``signoff/poteau_qkv_eco2.toml`` on the
working tree of the release commit with ``--record``, at 12 cores in 27
minutes::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    figures: ... power_mw=119.76 period_ns=0.709 setup_slack_ns=0.022975 hold_slack_ns=0.006717
    SIGNOFF PASS poteau_qkv_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0, ``nets_rerouted`` 30 and ``workload_energy_nj``
8,896. The project's own checks (``make eco2-checks``) passed: floorplan,
fanout and SLVT share on the routed DEF, the spare check, the clock trees,
scan shift through all eight chains of the ECO's netlist (1,875 shift
cycles), the four-state reset test on the RTL and the synthesized netlist
with ``STATUS`` reading 0x80 after both resets, the hand-off views in a
parent (timing model 0.22 ps optimistic and 0.60 ps pessimistic against flat
timing), and the hold buffers by class. The abstract LEF holds the lines of
release 1.3's, with the supply pins written in another order, since the
ECO's database is read from its DEF.

Run 38 rebuilt the five layouts from a clean checkout of the release, the
final DEFs of releases 1.0 to 1.3 byte for byte those of run 33 and release
1.4's that of run 37, and applied the release bars::

    PASS  lock         3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS poteau_qkv_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

4 Worst paths
=============

The worst paths of the whole design are release 1.3's, in the lanes and the
drain, and the changed paths keep far more slack. The ECO stage's view
(``build/eco2/patch/timing.func.rpt``) gives the changed nets' worst setup
slack at SS and hold slack at FF below, in ps.

=========================  =========  ========
Net                        Setup      Hold
=========================  =========  ========
``eco2_page_write``        286.70     53.82
``eco2_table_write``       206.40     48.51
``eco2_position_write``    103.13     92.53
``eco2_position_write_n``  161.65     96.92
``eco2_drop_next``         230.26     60.40
``eco2_drop_read``         202.90     48.92
``net2019`` (reset copy)   911.90     129.71
=========================  =========  ========

5 Equivalence
=============

The equivalence step found no relation between the registers of the ECO's
netlist and the patched RTL, so the proof has two legs. The patched RTL is
proven equal to its own synthesis by the equivalence step, and that netlist
equal to the ECO's routed netlist by a sequential proof of a Yosys miter in
ABC (``make eco2-equivalence``): a bounded search of 8 frames, then
``dprove``, which ended "Networks are equivalent" in 211 s. The second leg
fails on release 1.3's netlist, which lacks the change: the search finds the
difference in frame 7 (``make eco2-equivalence-fails``). A first form of the
proof, ABC's ``dsec`` on a miter of Yosys assertions, called that bad input
equal too, and was dropped. The sign-off command's
``equiv`` check compared the final netlist with the patched copy's synthesis
and its ``rtl`` check with the RTL, and both passed in run 37.

6 Against release 1.3
=====================

The table compares release 1.4 (run 37) with release 1.3 (run 32).

==================================  ====================  ====================
Figure                              Release 1.3           Release 1.4
==================================  ====================  ====================
Setup at SS, whole design           +22.98 ps             +22.98 ps
Hold at FF, whole design            +6.72 ps              +6.72 ps
Changed paths, worst setup, hold    ---                   +103.1 ps, +48.5 ps
Workload energy                     8,892 nJ              8,896 nJ
IR drop, worst rail                 2.17%                 2.17%
Spare cells used                    0                     5 AO21, 1 OA21,
                                                          1 AO22, 1 NAND2,
                                                          2 INV, 1 register
Full ``clk`` groups left            59 of 59              55 of 59
``cfg_clk`` spare registers left    2                     1
Reach over full groups              17.9 um               21.4 um
Free tracks, worst group            52.1% (M3)            52.1% (M3)
Nets rerouted                       ---                   30 (29 wired)
Layers changed                      ---                   M1 to M7
``cfg_clk`` tree spread             5.2 ps                5.3 ps
Hold buffers                        4,589                 4,589
==================================  ====================  ====================

7 Not checked
=============

No antenna rules exist in the kit, so no antenna repair was needed or made.
The step tables' write gate is exercised only through the state tables'
rows, which share it, and the rows of both resets together cover ``PAGE``
writes only. The ``cfg_clk`` tree spread reads 0.1 ps wider than release
1.3's, on the same clock wiring, in the final stage's extraction.

Clean build
===========

``make signoff`` from a clean checkout of commit ``0e8c154`` with an empty
build folder stopped at ECO 2's views: the ``eco2`` target read the patched
copy's model without depending on the copy, and CI, which does not build
ECO 2's views, passed. Commit ``c901d11`` makes the copy a prerequisite and
adds a dry run of every configuration's views that fails where a step reads
a patched copy before it is made. Release 1.4's layout and figures do not
change.
