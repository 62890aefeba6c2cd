=====================================================
Run Record: Writes at a Core Reset and Release 1.6
=====================================================

1 Finding
=========

Release 1.5 had one design fault, one gap between its two clocks and one
own check weaker than its target.

- A ``PAGE``, state-table or step-table write in flight at a core reset
  could be made by the core one edge after its registered reset rose, and
  the slave answered every access that it still waited for SLVERR, also
  where the core had made the write. With the reset first seen at edge 3 of
  a state-table write the entry took the new value and the answer was
  SLVERR at edge 6.
- ``constraints/func.sdc`` created ``clk`` and ``cfg_clk`` at their pins with
  the edges aligned, so no path between the two clocks allowed for a
  parent's divider, and no record gave their slack.
- ``checks/fanout_check.tcl`` did not match the lanes' copies
  ``first_product_low/_high`` and ``valid_product_low/_high`` (256
  registers), so their sinks were never measured.

Release 1.6 mends the three on release 1.5's function (Poteau-QKV Block
Specification, section 20; Poteau-QKV Interface, section 7.4; Poteau-QKV
Integration Notes, section 3).

.. image:: corereset_layout.png
   :width: 640
   :alt: Release 1.6 with its SRAM clock gates and the applied toggle's registers marked

The picture (``make corereset-picture``, run 50's routed layout) marks the 15
SRAM clock gates in red and the two registers of the applied toggle in
yellow, which lie side by side.

2 Runs
======

Both runs are of ``eco/core_reset_rtl.patch`` on release 1.5's patched copy,
in ``build/corereset``, with release 1.5's settings and a ``cfg_clk`` window
of 20 ps early and 70 ps late.

=====  ==============================================  ============  =========  =============
Run    Layout and sign-off                             Setup, SS     Hold, FF   Verdict
=====  ==============================================  ============  =========  =============
49     Clock tree to final stages laid out again at    +51.4 (ECO)   +5.7       FAIL (4 runs
       4 threads by a target called without                                     of checks)
       ``THREADS``; whole sign-off with ``--record``
50     Every stage at 8 threads; whole sign-off with   +52.3         +5.7       SIGNOFF PASS
       ``--record``
=====  ==============================================  ============  =========  =============

Run 49 did not judge the design. Its layout's last four stages had been
redone at 4 threads, because a picture target called without ``THREADS``
found the stamps of the 8-thread build changed. During the run the patched
copy was made again, so the design, coverage and mutant checks found no
source files, and the frozen check lacked release 1.4's final DEF, which had
not been built on this machine. The default thread count is now 8. Run 50
laid the stages out again at 8 threads, with release 1.4's layout built, and
the ECO stage's figures were those of run 49 (+51.4 ps, +5.7 ps). Its
sign-off passed every check::

    PASS  frozen       4 of 4 items passed, 338 s
    PASS  slack        36 of 36 items passed, 423 s
    PASS  bench        16 of 16 items passed, 496 s
    PASS  coverage     3 of 3 items passed, 500 s
    PASS  mutants      2 of 2 items passed, 1832 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS poteau_qkv_corereset: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

3 Writes at a core reset
========================

The testbench's ``core_reset`` test, with ``eco/core_reset_bench.patch``,
drives each access on the slave's ports with no pass running and the reset
first seen at every ``clk`` edge E from the transfer to the response. On
release 1.6 every row passes. The rows, read off the test's log:

=====================  ========  ==================  ===========
Access                 E         Response (edge)     Applied
=====================  ========  ==================  ===========
``PAGE`` write         0 to 5    SLVERR (4, 6, 8)    No
``PAGE`` write         6, 7      OKAY (10)           Yes
``PAGE`` write         8 to 12   OKAY (12)           Yes
Table write            0 to 3    SLVERR (4, 6)       No
Table write            4 to 8    OKAY (8)            Yes
``PAGE`` read          0 to 9    SLVERR              Data 0
``PAGE`` read          10 to 12  OKAY (12)           The entry
=====================  ========  ==================  ===========

The table rows are ``STATE_COS`` and ``STEP_SIN``, with equal outcomes. On
release 1.5's copy the same test fails with 11 errors, the rows of the fault:
``PAGE`` at E 5 to 9 and both tables at E 3 to 5, each answered SLVERR with
the new value in the entry::

    BENCH FAIL: core_reset: cycle 18166: PAGE write with the core reset first seen at edge 5: answered SLVERR, but the entry reads the new value 0b791f3d
    BENCH FAIL: core_reset: 11 errors

The other eleven tests pass on release 1.6 in the simulator and in
Verilator, and the sign-off's bench, coverage (99.49% of lines, 98.57% of
branches) and mutant checks (27 of 30, 19 of 20) passed in run 50. The
surviving mutants are release 1.5's four (README, section 5).

4 Paths between the clocks
==========================

``make corereset-clock-pairs`` (``checks/clock_pair_slack.tcl``, one corner a
session, scan inputs left out) on run 50's final layout, with the window:

=========================  ==========  ==========  ==============================================
Direction and check        SS          FF          Worst endpoint (SS; FF)
=========================  ==========  ==========  ==============================================
``clk`` to ``cfg_clk``,    +146.8 ps   +387.4 ps   ``u_config.state[0]``; ``u_config.read_data[3]``
setup
``clk`` to ``cfg_clk``,    +98.1 ps    +19.3 ps    ``u_config.sat_seen``; ``u_config.frame_seen``
hold
``cfg_clk`` to ``clk``,    +91.5 ps    +321.2 ps   ``u_rope_tables.access_wdata[27]``; the cosine
setup                                              state table's ``we_in``
``cfg_clk`` to ``clk``,    +68.1 ps    +22.2 ps    ``u_weight_intake.start_ready``;
hold                                               ``u_weight_intake.layer_attr[8]``
=========================  ==========  ==========  ==============================================

On release 1.5's layout the same report read +68.7 ps for ``cfg_clk`` to
``clk`` setup at SS and +73.7 ps for ``clk`` to ``cfg_clk`` hold at FF with
the edges aligned, and -1.3 ps and +3.7 ps with the window applied, so its
layout would not have met the window. The window also enters synthesis. A
scratch synthesis of the patched RTL without it gave 53,681 cells, and with
it 54,461.

5 Fanout
========

``checks/fanout_check.tcl`` now matches every listed register with its
copies and fails on a listed name without a register. Most sinks of each
network (broadcast, freeze, stall), on the placed and the routed layout:

=========================  ===============  ===============  ===============================
Layout                     Placed           Routed           Copies (first_product,
                                                             valid_product)
=========================  ===============  ===============  ===============================
Release 1.0 and 1.1        26, 32, 48       26, 32, 48       32, 43
Release 1.2                26, 31, 48       26, 31, 48       31, 43
Release 1.3                26, 32, 48       26, 32, 47       32, 43
Release 1.4 (final)        release 1.3's    26, 32, 47       32, 43
Release 1.5                26, 31, 48       26, 31, 48       31, 43
Release 1.6, run 50        28, 31, 46       28, 31, 46       31, 43
=========================  ===============  ===============  ===============================

Releases 1.0 to 1.5 were measured on run 51's rebuild of their layouts,
byte for byte the signed-off ones, and release 1.1's routed figure is that of
ECO 1's final layout. The freeze network's figure was 17 before, without the
copies. No register is over 48. On ``tests/cases/layout/fanout_over.def`` the check fails for a
``first_product_high`` copy with 50 sinks, which the previous check passed,
and on ``fanout_missing.def`` it fails naming ``valid_product``.

6 Before and after
==================

======================================  =======================  =======================
Figure                                  Release 1.5, run 41      Release 1.6, run 50
======================================  =======================  =======================
Setup at SS                             +27.5 ps                 +52.3 ps
Hold, worst mode and corner             +7.0 ps (FF)             +5.7 ps (FF)
Synthesized cells                       53,795                   54,461
Cell area                               9,877 um2                10,114 um2
Workload power at TT                    60.68 mW                 61.92 mW
Workload energy                         4,507 nJ                 4,600 nJ (bar 5,100)
Static IR drop, worst rail              2.19%                    2.15% (VSS)
Clock slew at TT                        22.1 ps                  23.9 ps
``clk`` spread, registers and SRAMs     63.2 ps                  64.4 ps
``cfg_clk`` spread                      3.2 ps                   3.9 ps
Hold buffers: port, scan, functional    72, 455, 2,124           111, 526, 3,723
Hold buffers, total                     2,651                    4,360
SLVT share, routed                      6.3%                     10.0%
Spare cells, share of area              1.12%                    1.10% (1,013 cells)
Spare reach, every site; slave          17.9 um; 14.5 um         17.9 um; 14.7 um
Free tracks around groups, worst M3     56.2%                    56.8%
Timing model against flat timing        0.71 / 0.70 ps           0.44 / 0.55 ps
======================================  =======================  =======================

Release 1.6 needs 1,709 more hold buffers than release 1.5. Traced from each
hold buffer to the cells that it feeds, the rise lies in the weight intake
(1,607 against 1,078), the lane groups (969 against 430) and the logic
between them (752 against 295). The chains into SRAM inputs are 114 against
46, and those into the configuration slave 37 against 42. The tree of this layout
spreads the registers more at FF: the latest lane register is clocked
168.1 ps after the pin, against 158.3 ps in release 1.5, and its SRAM clocks
come 213 to 246 ps after the pin at SS, against 202 to 220 ps. With the
extra buffers and the larger synthesis the workload power rises by 1.24 mW,
and the energy stays 500 nJ under its bar. No target asks for fewer hold
buffers, and the tree was not tuned for them in this release.

7 Checks run on run 50's layout
===============================

- ``make corereset-checks``: floorplan and scan targets, fanout and SLVT
  share on the placed and routed layout (SLVT 4.3% and 10.0%), the spare
  check (1,013 spares in 59 and 5 full groups, no float, 123 spare
  registers on ``scan_en``, no overflow), clock trees, scan shift through
  the eight chains (1,875 shift cycles), the four-state reset test on RTL
  and netlist, the hand-off views in a parent (40 slacks within +1 and
  -15 ps), hold buffers by class, the enable check (15 SRAMs), the enable
  cone report, the watched reset test (``GATED-X PASS 25 clock gates known
  in 476 samples``) and the clock-pair report.
- ``make corereset-equivalence``: the final netlist equals the patched RTL
  (EQUIVALENT, registers free).
- ``make corereset-sram-clocks``: each SRAM's clock arrival and slew at SS,
  TT and FF.
- ``make check-bad-inputs`` was not run here, since it needs release 1.0's
  placed layout; its two fanout lines were run by hand and failed with the
  expected messages. CI runs the target.

8 Clean checkout and release runs
=================================

Run 51 rebuilt every layout from a clean checkout of commit ``0ca4d81``
with the lock beside it and an empty build folder, with ``make final views
eco1 grade-views`` and ``make spares-views eco2 eco2-synth lowpower-views
corereset-views`` side by side at ``THREADS=8``, in 17 minutes. The final
DEFs of releases 1.0 to 1.3 are byte for byte those of run 33 (md5
``62441421...``, ``39111efd...``, ``6700a9f9...``, ``9394ff47...``), release
1.4's final DEF and synthesis those of run 37 (``29811dab...``,
``12ad6f6c...``), release 1.5's those of run 41 (``e3c2a5c3...``,
``4b17135c...``) and release 1.6's those of run 50 (``41547c43...``,
``c46c525b...``). The window block of the functional constraints, which
releases 1.0 to 1.5 do not set, and the changed comment of the flow settings
thus leave every earlier layout as it was. The fanout check of section 5 ran
on these layouts.

Run 52 is ``signoff run signoff/poteau_qkv_corereset.toml --release -j 12``
on that checkout and build. **SIGNOFF PASS** with nothing open, in
29 minutes::

    PASS  sdc          21 of 21 items passed, 1689 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS poteau_qkv_corereset: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars of releases 1.0 to 1.5 were not applied again (their last
release runs are runs 43 to 48), and ``make signoff`` was not run as one
command: its release 1.6 part was run by hand, with ``--record`` in run 50
and ``--release`` in run 52, and the project's own checks on run 50's build.

Release 1.6 is commit ``0ca4d81``. The later commits change documents, run
records and ``tools/README.rst`` only. It replaces release 1.5 as the
1.41 GHz layout for new tape-outs.

9 CI
====

``.ci/run`` passed on a clean checkout of commit ``5216498`` with an empty
home folder and an empty build folder: 67 steps, 0 failed, in about
62 minutes, of which the first 20 ran beside run 52. Release 1.6's steps
took (seconds): ``cr-source`` 1, and in its branch ``cr-function`` 52,
``cr-layout`` 226, ``cr-layout-gate`` 0, ``cr-early`` 255,
``cr-enable-check`` 5, ``cr-gated-known`` 5, ``cr-clock-pairs`` 207 and
``cr-equivalence`` 25, then ``cr-checks`` 91 after the join. The
``layout-checks-fail`` step, with the two new fanout inputs, took 14. The
longest branch was that of releases 1.2 to 1.4, with ``eco2-equivalence``
(731) and ``eco2-proof-fails`` (375).

