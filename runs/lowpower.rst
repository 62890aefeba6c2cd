==============================================
Run Record: Clock Gating and Release 1.5
==============================================

1 Finding
=========

Release 1.4 drew 119.76 mW on the workload at TT (8,896 nJ, run 37). Its
power table by instance put 58.86 mW in the 15 SRAMs' typical views, 1.93 mW
of it leakage, and the sign-off adds 13.5 mW of assumed SRAM power on top of
the views. 3.79 mW of each SRAM's 3.92 mW is the internal power of its clock
pin, which the views charge on every edge, while the SRAMs' enables are high
in 0.22 of one SRAM's cycles summed over all 15. Release 1.5 gates each
SRAM's clock by its own chip enable and the KV writer's pair offsets by their
load (Poteau-QKV Block Specification, section 19). Review items L1 to L5
(Poteau-QKV Design Review) were taken into the plan before the work.

All SRAM powers and the energy below rest on the kit's typical-only views,
which charge the clock pin on every edge, and are estimates. A compiled SRAM
that stops its own clock while its enable is low would save less than the
SRAM figure below; the tree and register savings stay.

.. image:: lowpower_layout.png
   :width: 640
   :alt: Release 1.5 with its SRAM clock gates and the pair offsets' gate marked

The picture (``make lowpower-picture``, run 41's layout) marks the 15 SRAM
clock gates and the pair offsets' gate in red. Each SRAM gate sits at the
spot of release 1.4's tap buffer, by the leaf of the tree nearest to its
SRAM's clock pin.

2 Runs
======

All runs are at 8 threads on the patched copy of ``eco/clock_gating_rtl.patch``
in ``build/lowpower``. The first synthesis gave 53,810 cells (53,795 in the
sign-off's count), 25 clock gates and 12,827 registers. Right after it, the
proof against release 1.4's synthesis (``signoff/poteau_qkv_lowpower_r14.toml
--only equiv`` on the floorplan's netlist) passed, with the SRAM gates' enables
held at 1.

=====  ==============================  ============  =========  ===========  ==========
Run    Change                          Setup ps      Hold ps    clk spread   Energy nJ
=====  ==============================  ============  =========  ===========  ==========
39     SRAM gates beside the SRAM's    +7.2 (ECO)    +6.6       84.6 ps      4,545
       clock pin                       +9.0 (SO)     +7.0 (SO)
40     Gates at the tap buffer's spot  +19.8 (ECO)   +7.6       75.6 ps      n/a
41     Taps with gates sized up one    +20.3 (ECO)   +7.1       63.2 ps      4,507
       step                            +27.5 (SO)    +7.0 (SO)
=====  ==============================  ============  =========  ===========  ==========

ECO is the ECO stage's own timer, SO the sign-off, and the ``clk`` spread is
the own clock tree check's over every register and SRAM clock pin at SS.

Run 39 placed each SRAM gate beside its SRAM's clock pin. In its first
build, hold buffers on three SRAMs' ``ce_in`` (the scale banks and the cosine
state table) had split the gates' enables from ``ce_in``, which the enable
check found; the stages now run ``join_sram_gate_enables`` after each hold
repair, and the layout was built again before its sign-off. That sign-off
passed every check but the record (no row yet), with 4,545 nJ. The gates hung up to 124 um of wire on their taps, which are trunks of
the tree, and 815 registers below one tap (``u_query_out``, part of
``g_group[0]`` and of ``u_kv_writer``) came 40 ps after the rest: the ``clk``
spread rose to 84.6 ps from release 1.4's 42.8 ps.

Run 40 put each gate at the tap buffer's spot, by the leaf nearest to the
SRAM's clock pin, where it drives the wire to the pin as the buffer did. Setup
rose to +19.8 ps, and the SRAM clock slew at TT fell to 42 to 45 ps. The
same 815 registers were still 25 ps late: one BUFx6f tap carried six gates.

Run 41 sizes the driver of each tap that takes gates one step up the tree's
buffer list (``clkbuf_3_0_0_clk`` to BUFx12f). The registers' clock arrivals
at SS span 245.1 to 265.3 ps (release 1.4: about 240 to 266.6 ps), and the
SRAM clocks come at 202.0 to 220.5 ps, 5 to 34 ps before release 1.4's
(section 4), which is what leaves the spread at 63.2 ps. Run 41 is the
sign-off with ``--record`` on the working tree that became commit
``8086114``: **SIGNOFF PASS** for ``poteau_qkv_lowpower``, 29 checks passed.
An excerpt of its log::

    PASS  electrical   13 of 13 items passed, 341 s
    PASS  slack        36 of 36 items passed, 351 s
    PASS  frozen       4 of 4 items passed, 363 s
    PASS  equiv        6 of 6 items passed, 414 s
    PASS  power        4 of 4 items passed, 924 s
    PASS  ir           2 of 2 items passed, 1148 s
    PASS  rtl          7 of 7 items passed, 1407 s
    PASS  clocks       16 of 16 items passed, 1790 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS poteau_qkv_lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable in run 41 itself, which wrote the row;
the release run judges the row.

3 Power
=======

The tables below are written by ``checks/power_classes.py`` from run 37's
sign-off of release 1.4 and run 41's of release 1.5 (``runs/lowpower_power.rst``).
Each SRAM's enable share is the share of cycles with ``ce_in`` high, and
"Edges %" the share of its clock edges that reach the pin.

.. include:: lowpower_power.rst

The registers' class falls by 1.21 mW, of which 1.34 mW is the pair offsets
(1.346 to 0.003 mW); the hold buffers' by 1.01 mW. By path class
(``make hold-buffers`` on each final layout, power from each sign-off's
table):

==========  ===========================  ===========================
Class       Release 1.4, run 37          Release 1.5, run 41
==========  ===========================  ===========================
Port        101, 9.9 um2, 72.2 uW        72, 7.3 um2, 60.0 uW
Scan        526, 42.6 um2, 50.4 uW       455, 36.8 um2, 72.4 uW
Functional  3,962, 344.5 um2, 1.82 mW    2,124, 186.0 um2, 0.79 mW
Total       4,589, 396.9 um2, 1.94 mW    2,651, 230.2 um2, 0.93 mW
==========  ===========================  ===========================

The functional hold buffers fall most, at the SRAM inputs, whose clocks
now come 5 to 34 ps earlier (section 4).

4 SRAM clocks
=============

Arrival and slew at each SRAM's clock pin, release 1.4 (run 37's layout) /
release 1.5 (run 41's), in ps, from ``make lowpower-sram-clocks``
(``checks/sram_clocks.tcl``, one corner a session, the final SPEF of each
corner; ``runs/lowpower_sram_clocks.rst``, written by
``checks/sram_clock_table.py``):

.. include:: lowpower_sram_clocks.rst

Every SRAM clock slew is 42 to 46 ps at TT, against 45 to 76 ps in release
1.4, under the 60 ps limit; the sign-off's clock slew over the tree is
22.1 ps.

5 Worst paths
=============

From run 41's sign-off timing (``timing/func/SS`` and ``timing/func/FF``):

======================  ========  ==============================================================
Check                   Slack     Path
======================  ========  ==============================================================
Setup, SS               +27.5 ps  ``u_drain.coefficient_sin[1]`` to ``u_drain.rotate_low_2[27]``
Hold, FF                +7.0 ps   ``u_config.read_data[6]`` to ``u_config.read_data[11]/SI``
Clock gate setup, SS    +73.1 ps  ``u_query_out.read_half`` to the query half 0 gate's ``ENA``
Clock gate hold, FF     +97.3 ps  ``u_weight_intake.beat_count[1]`` to a header gate's ``ENA``
======================  ========  ==============================================================

The worst SRAM gate enable keeps +73.1 ps at SS; the plan expected about
+60 ps with the gate at the early tap.

6 Before and after
==================

=====================================  =====================  =====================
Figure                                 Release 1.4, run 37    Release 1.5, run 41
=====================================  =====================  =====================
Setup at SS                            +23.0 ps               +27.5 ps
Hold, worst mode and corner            +6.7 ps (FF)           +7.0 ps (FF)
Workload power at TT                   119.76 mW              60.68 mW
Workload energy                        8,896 nJ               4,507 nJ (bar 5,100)
SRAM views, leakage inside             58.86 mW               2.78 mW
Assumed SRAM power                     13.50 mW               13.50 mW
Registers                              23.24 mW               22.03 mW
Clock tree and gates                   7.77 mW                6.95 mW
Hold buffers                           1.94 mW, 4,589         0.93 mW, 2,651
Other logic                            14.45 mW               14.49 mW
Leakage                                2.03 mW                2.05 mW
Static IR drop, worst rail             2.17%                  2.19%
Clock slew at TT (tree)                22.3 ps                22.1 ps
``clk`` spread, registers and SRAMs    42.8 ps                63.2 ps
``cfg_clk`` spread                     5.3 ps                 3.2 ps
Spare cells, share of area             1.10%                  1.12%
Spare reach, full groups; slave        21.4 um; 16.6 um       17.9 um; 14.5 um
Free tracks around groups, worst       52.1% (M3)             56.2% (M3)
SLVT share, routed                     3.9%                   6.3%
Timing model against flat timing       0.22 / 0.60 ps         0.71 / 0.70 ps
Scan chains, registers each            8, 1,618 to 1,619      8, 1,618 to 1,619
=====================================  =====================  =====================

7 Checks run on run 41's layout
===============================

- ``make lowpower-checks``: floorplan and scan targets, fanout (48 sinks,
  placed and routed) and SLVT share on the placed and routed design, spare
  check (1,011 spare cells, 59 and 4 full groups, 1.123% of cell area),
  clock trees, scan shift through all eight chains (1,875 shift cycles),
  four-state reset on RTL and netlist (every control output known, no gated
  clock unknown after reset), hand-off views in a parent (40 slacks within
  +1 and -15 ps), hold buffers by class, the enable check (15 SRAMs, each
  gate ICGx4 on its SRAM's ``ce_in`` net; the 122 spare registers on
  ungated branches, 118 of ``clk`` and 4 of ``cfg_clk``) and its two
  failing inputs (one gate's enable tied high; a spare register clocked by
  a gate), and the
  enable cone report (no input port; the port found on its bad input).
- ``make lowpower-gated-x``: the four-state reset test on the final netlist
  with the output and enable of all 25 clock gates sampled after every
  rising ``clk`` edge from the first release of reset on: ``GATED-X PASS 25
  clock gates known in 476 samples``; on a copy with one SRAM gate's enable
  unknown it fails (``GATED-X FAIL 476 unknown gate samples``).
- ``make lowpower-equivalence``: the project's equivalence step proved the
  final netlist equal to the patched RTL, on run 39's and on run 41's
  layout (EQUIVALENT, registers free).
- ``signoff/poteau_qkv_lowpower_r14.toml --only equiv``, the proof against
  release 1.4's synthesis with the SRAM gates held open: passed on the
  floorplan netlist right after the first synthesis, and on the final
  netlists of runs 39 and 41. On run 41's::

      PASS  equiv        6 of 6 items passed, 70 s
              note: compared only with scan_en = 0, *u_macro_clock_gate.u_cell/ENA = 1
      SIGNOFF PARTIAL poteau_qkv_lowpower_r14 (not signed off): 1 passed; not run: ...
- Releases 1.0 and 1.3 rebuilt from the final flow scripts in scratch build
  folders to the DEFs of run 33 (``62441421...`` and ``9394ff47...``).
- CI was not run here in full. Its new steps were run one by one on this
  build: the release 1.5 layout gate, the enable check and its failing
  input, the equivalence step, the layout checks and the source-order check
  with its failing input (release 1.4's Makefile).

8 CI
====

``.ci/run`` passed on a clean checkout of commit ``b897051`` with an empty
home folder, 56 steps in about 51 minutes, while run 43 shared the machine.
Release 1.5's steps took (seconds): ``lp-source`` 1, ``make-order`` 3,
``make-order-fails`` 3, and in their branch ``lp-function`` 54, ``lp-layout``
219, ``lp-layout-gate`` 0, ``lp-early`` 214, ``lp-enable-check`` 6,
``lp-enable-fails`` 12, ``lp-equivalence`` 23, then ``lp-checks`` 105 after
the join. The longest steps elsewhere were the sign-off's function step
(194), the four layouts (199 to 235) and the early sign-offs (214 to 285).
Since then ECO 2's layout and proof steps (about 6 minutes, 261 s of them
the proof's failing input) run in the branch of release 1.3's layout
instead of after the join, and ``lp-gated-known`` (about 10 s) was added;
that version of CI was not run in full here.

9 Clean checkout and release runs
=================================

Run 42 rebuilt every layout from a clean checkout of commit ``947a311``
with the lock beside it and an empty build folder, with ``make final views
eco1 grade-views spares-views eco2 eco2-synth lowpower-views THREADS=8``
(the views that ``make signoff`` asks for), in 20 minutes. The final DEFs of
releases 1.0 to 1.3 are byte for byte those of run 33 (md5 ``62441421...``,
``39111efd...``, ``6700a9f9...``, ``9394ff47...``), release 1.4's final DEF
and synthesis those of run 37 (``29811dab...``, ``12ad6f6c...``), and release
1.5's final DEF and synthesis those of run 41 (``e3c2a5c3...``,
``4b17135c...``). The flow scripts changed by release 1.5 thus leave
releases 1.0 to 1.4 as they were. On that build the project's own checks of
release 1.5 (``make lowpower-checks lowpower-equivalence``, then, after a
fast-forward to commit ``7921a86``, which changes no built file, the enable
check with its spare tracing, its two failing inputs and the watched reset
test) passed, and the proof against release 1.4's synthesis
(``poteau_qkv_lowpower_r14 --only equiv``) passed.

Run 43 is ``signoff run signoff/poteau_qkv_lowpower.toml --release -j 14`` on
that checkout and build, started at ``947a311``; the fast-forward to
``7921a86`` came during the run and changed none of the files that the
sign-off reads. **SIGNOFF PASS** with nothing open, in 32 minutes::

    PASS  clocks       16 of 16 items passed, 1888 s
    PASS  constrained  19 of 19 items passed, 1888 s
    PASS  sdc          21 of 21 items passed, 1890 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS poteau_qkv_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults

Runs 44 to 48 applied the release bars to the other five configurations on
the same checkout, at ``7921a86``, and build, with ``-j 12`` or ``-j 14``.
Each gave **SIGNOFF PASS** with nothing open:

=====  ============================  ===============  ========
Run    Configuration                 Checks passed    Minutes
=====  ============================  ===============  ========
44     ``poteau_qkv_eco2``           30               35
45     ``poteau_qkv_spares``         30               35
46     ``poteau_qkv``                29               38
47     ``poteau_qkv_eco1``           30               33
48     ``poteau_qkv_1p5ghz``         30               30
=====  ============================  ===============  ========

Runs 45 to 48 each began while the run before was in its last, timing-only
phase, so that two sign-offs overlapped for 10 to 15 minutes; the machine's
memory in use peaked at 36 GB of 47 GB in the first overlap. The project's
own checks of releases 1.0 to 1.4 (``check-placed check-routed clock-tree
scan-sim reset-x-sim handoff hold-buffers``, ``eco1-checks``, ``grade-checks
grade-classes``, ``spares-checks``, ``eco2-checks eco2-equivalence``) passed
on the same build. These are the commands of ``make signoff``, run by hand
with the release bars in place of a plain sign-off; ``runs/signoff.csv`` was
not written again, and each release run's record check judged its rows.

Release 1.5 is commit ``7921a86``. Its built files are those of commit
``947a311``, from which run 42 built them; the commits between change checks,
CI and documents only. It replaces release 1.4 as the 1.41 GHz layout for
new tape-outs.

