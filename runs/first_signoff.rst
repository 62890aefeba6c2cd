======================================
Run 2: First Whole Sign-off Run
======================================

1 Run
=====

The layout of commit ``936c3f2`` was built with ``make final views`` and
judged with ``signoff run signoff/poteau_qkv.toml -j 8`` in both modes at
the SS, TT and FF corners. The run took 34.5 minutes. Its verdict was
SIGNOFF FAIL, with 24 checks passed and five failed::

    PASS  placement    4 of 4 items passed
    FAIL  structure    3 of 6 items passed
    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 478 ports meet logic with no buffer or pad between
    PASS  slack        36 of 36 items passed
    PASS  crossings    2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      5 of 5 items passed
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.6727 % (at most 3), 32.7 mV at u_rope_tables.u_scale_0.u_macro
          fail drop/VSS: 4.6416 % (at most 3), 32.5 mV at u_rope_tables.u_step_cos.u_macro
    PASS  gatesim      20 of 20 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    FAIL  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk: 0.042812 ns (at most 0.03545), u_query_out.pending[0]
          fail slew/func/TT: 103.49 ps (at most 60), u_query_out.written[0][5]; 330 of 12807 pins over
    PASS  sdc          21 of 21 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       runs/signoff.csv has no row for poteau_qkv

The figures were a setup slack of +20.7 ps and a hold slack of +4.5 ps,
120.2 mW on the workload, 413,360 um of signal wire and 98,792 layer cycles.

2 Diagnosis
===========

Structure failed only on items that the design has on purpose: the scan
lockup latch, the fixed AXI4 burst fields, and AXI4-Lite inputs that the
register map does not read. They are now listed with their reasons.

Port buffers failed because the flow never buffered the ports.

The worst IR drop sat on the six small rotary-table macros. The voltage map
showed the cell area at most 19 mV (2.7%) down, and each small macro at
30 to 33 mV. Only one core M5 strap pair crossed a 5.5 um wide macro, so its
current ran through one strap to the M6 straps 5.4 um apart and then along
M6 to M9 straps 21.6 um apart.

Clock slew and port skew failed on the same leaves. The flow hangs each SRAM
clock pin on the nearest register leaf of its branch after the tree is built,
and the two query macros' clock pins slowed their leaf's edge to 103 ps at
the typical corner and made the query unit's port registers 43 ps later than
the mean.

3 Fixes and Trials
==================

Each fix was tried on a layout in a build folder of its own and judged by the
sign-off command with ``--only``. The results are listed below.

=====  ==========================================  =====================================
Trial  Change                                      Result
=====  ==========================================  =====================================
3      Port buffers at the pins after placement    electrical passed; setup +11.8 ps
4      Own M5 straps on each macro, M8 and M9      IR at the macros cured, but 16.5% at
       straps at 10.8 um                           the west edge (below)
4      Own clock leaf buffer for each SRAM         electrical and structure passed
5      Port buffers ahead of the first placement,  see the run table
       macro grid tied to the halo rows
=====  ==========================================  =====================================

Trial 4 showed a new drop of 116 mV in the one row above the skid FIFO
macros. Port buffers placed at the west pins had been legalized into that
row, and its rails lay in the macros' halo, under the macro grid's new
straps, which were not tied to rails. The buffers now go in ahead of the
first placement, and the macro grid connects M2 to M5.
