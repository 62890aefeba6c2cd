==========================================
Run Record: ECO 1, Saturation Status
==========================================

1 Change
========

ECO 1 adds the sticky bit ``STATUS.SAT`` and its interrupt enable
(Poteau-QKV Interface, section 8.5) to release 1.0 without a new layout. The
RTL, the model, the cases and the testbench change as two patches in
``eco/``, which ``make`` applies to a copy. Release 1.0's sources and scripts
are untouched, so ``make`` still rebuilds its database, and the ECO script
works on that database. Before the patch, a review of the change found the
faults Q1 to Q6 of the design review, among them a configuration reset that
could set ``SAT`` by itself (Q1), which the patch fixes.

2 ECO script
============

``eco/cone_patch.py`` paired the released and the patched netlists register
by register. Twelve registers were new, and two registers of the release
(``u_config.irq`` and ``u_config.read_data[6]``) read a new one. Their cones
were copied whole, 277 gates, and the four gates of the two old cones became
dead and were removed. The first trial of the script (run 18) placed every new cone
input directly on the release's nets. The coefficient registers of the
rotator then drove the new OR trees as well as the multipliers, and setup at
SS fell from +19.4 to +9.4 ps (``u_drain.rotate_low_2[27]``). A tap buffer
beside the driver of every release net with under 50 ps of setup slack took
the new loads off those nets (26 taps), and setup came back to +18.5 ps
(run 19).

The first trial also hung new registers on the nearest clock leaf, which put
two leaves over the fanout limit of 32 (35 and 33 pins). The script now
takes the nearest leaf with room. The project's floorplan check then failed
on the layout of run 19, because the twelve registers were not scan flops. They
are now placed as scan flops and stitched by clock. The first stitching
(run 20) started two chains with a new ``cfg_clk`` register and a lockup latch, whose
path into the first ``clk`` flop missed hold by 30 ps at SS. The three
``cfg_clk`` registers now join chain 0, which has the only ``cfg_clk`` part,
and chain 0 hands its last flop to the end of chain 6, so no latch is added
and the chains stay within one flop. General hold repair, which may not touch
any cell of the release, then strung about 450 buffers to mend two ends 4 ps short
of the margin. Delay buffers at those two register pins mended them instead.

The figures of the ECO stage of run 21 (``build/eco1/patch/functional_eco.rpt``)
are listed below.

==========================  ==========  ==========
Figure                      Release     ECO 1
==========================  ==========  ==========
Setup WNS, SS               +19.4 ps    +18.5 ps
Hold WNS, SS                +20.9 ps    +21.3 ps
Hold WNS, FF                +6.5 ps     +6.5 ps
Slew, capacitance, fanout   0, 0, 0     0, 0, 0
Cells added                 ---         317
Cells removed, resized      ---         4, 0
Cells moved                 ---         0
Nets routed again           ---         555
Router violations           0           0
==========================  ==========  ==========

The picture ``eco1_layout.png`` shows the ECO layout with the 305 new logic
cells and buffers in red and the 12 new registers in yellow.

.. image:: eco1_layout.png
   :width: 480
   :alt: ECO 1 layout with the new cells marked

3 Hand-off views
================

The timing model of release 1.0 was up to 13.9 ps optimistic against flat
timing. Its clock-to-output arcs lacked the derates, which ``make views`` now
adds by the measured ratio (1.05 late, 0.95 early). With flat timing counted
from the budgets' register, as before, the model was then up to 13.3 ps
pessimistic on release 1.0's layout, but 20.7 ps pessimistic on the ECO's
layout. The ECO's new registers had moved the mean clock arrival, and with
it the budgets' register, into the KV writer, which gave flat timing 22.6 ps
of reconvergence credit on the ``m_axi_`` outputs. No parent gets that
credit. The hand-off check now refers the budgets of both sessions to where
a parent's clock enters the block, and the model is within 0.54 ps of flat
timing on every port group at SS and FF, on both layouts.

4 Sign-off
==========

Run 21, ``make signoff SIGNOFF_OPTS=--record`` from a clean checkout of
commit ``5d8af78``, rebuilt release 1.0 and ECO 1 and gave SIGNOFF PASS for
both configurations, and the project's own checks passed on both layouts.
The last lines of the ECO's report were these::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 4 changes
            note: clock_tree: frozen.except allows 12 changes
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS poteau_qkv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of the two layouts in run 21 are listed below.

=================================  ==================  ==================
Figure                             Release 1.0         ECO 1
=================================  ==================  ==================
Setup slack, SS                    +26.1 ps            +24.4 ps
Hold slack, SS                     +20.7 ps            +20.9 ps
Hold slack, FF                     +6.3 ps             +6.3 ps
Static IR drop, VDD and VSS        1.734%, 1.864%      1.735%, 1.865%
Power (workload)                   119.16 mW           119.17 mW
Placed cells                       61,875              62,188
Cell area                          9,885.5 um2         9,914.6 um2
Wire length                        402,393 um          405,578 um
Clock slew at TT                   26.9 ps             30.9 ps
Port skew                          8.5 ps              8.6 ps
Fanout: broadcast, freeze, stall   26, 17, 48          26, 17, 48
Scan chain lengths                 1,601 to 1,602      1,603 to 1,604
Coverage, lines and branches       99.47%, 98.32%      99.48%, 98.38%
Mutants caught                     28 of 30, 19 of 20  28 of 30, 19 of 20
Hand-off model against flat        0.53 ps optimistic  0.48 ps optimistic
                                   at most, 0.53 ps    at most, 0.54 ps
                                   pessimistic         pessimistic
=================================  ==================  ==================

The frozen check found no start cell moved or resized, 317 cells added,
4 removed and 555 nets routed again, each within the ECO's goals. The stall
network stays at its limit of 48 sinks, because no new register reads it.
The ``cfg_clk`` tree's skew over its registers rose from 4.0 to 12.7 ps
(``checks/clock_tree.tcl``), because the new ``cfg_clk`` registers hang on
existing leaves away from the tree's balance points. The mutant survivors
are release 1.0's three.

Not checked: the two delay buffers of the ECO are not counted by
``make hold-buffers``, whose classes follow the names of the release's
repair buffers, so its table equals release 1.0's (4,186 buffers).
