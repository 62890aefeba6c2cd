======================================
Poteau-QKV Integration Notes
======================================

1 Block
=======

``poteau_qkv`` is one flat ASAP7 block that computes the query, key and value
projections of one decode token with rotary embedding, for one NPU core. It
takes weights and activations on the west edge, sends queries to the
attention engine and keys and values to the paged KV cache on the south
edge, and is configured over AXI4-Lite on the north edge of its west leg. The
outline is an L whose northeast notch is left to the core's DMA engine. The
NPU carries four of these blocks, one for each core. Its function, timing
and floorplan are given in the Poteau-QKV Block Specification, and its ports
and registers in the Poteau-QKV Interface.

2 Hand-off views
================

``make final`` builds the routed layout and writes its files to
``build/final``, and ``make views`` writes the abstract, the timing views and
the constraints to ``build/views``. The files are listed below.

==============================  ======  =========================================================
File                            Target  Contents
==============================  ======  =========================================================
``poteau_qkv.gds``              final   Layout, with the kit's standard cells merged and the 15
                                        macros as empty cells
``poteau_qkv.def``              final   Routed layout
``poteau_qkv.v``                final   Netlist without fill and tap cells
``poteau_qkv.physical.v``       final   Netlist with supply connections and every physical cell
``poteau_qkv.CORNER.spef``      final   Parasitics of the routed layout, ``CORNER`` being
                                        ``slow``, ``typical`` or ``fast``
``poteau_qkv.lef``              views   Abstract with pins, supply pins and obstructions
``poteau_qkv.slow.lib``         views   Timing model at SS, 0.63 V, 100 C
``poteau_qkv.typical.lib``      views   Timing model at the typical corner
``poteau_qkv.fast.lib``         views   Timing model at FF, 0.77 V, 0 C
``poteau_qkv.func.sdc``         views   Constraints of mode ``func``
``poteau_qkv.shift.sdc``        views   Constraints of mode ``shift``
==============================  ======  =========================================================

The abstract's ``SIZE`` is the bounding box, and the L is given exactly by
an ``OVERLAP`` polygon. Every layer that the block uses is obstructed over
the two legs only. The notch carries no obstruction, pin or supply strap, so
the DMA engine can be placed in it and routed over it, and the GDS holds no
shape or instance of the block there. The kit's technology LEF has its
``OVERLAP`` layer commented out, and a LEF reader without that layer drops
the polygon with a warning, so the block counts as its whole box. A parent
on this kit must therefore define a layer of type ``OVERLAP`` before it
reads the abstract (in OpenROAD, ``odb::dbTechLayer_create`` on the
technology).
OpenROAD's ``check_placement`` does not test blocks against each other, so
the parent compares the ``OVERLAP`` geometry of its blocks itself.

The timing models are written from the routed layout with the ``func``
constraints and without driving cells. The typical model uses the kit's
typical cell libraries. The model writer keeps the constraints' derates in
the input checks and the clock-tree arcs but leaves them out of the
clock-to-output arcs. Each corner's session therefore also takes the arrival
at every output with and without the derates, and ``make views`` scales that
output's late and early clock-to-output tables by the ratio
(``flow/liberty_derate.py``, which says so in a comment at the head of the
Liberty file and at every scaled arc). On the present layout the ratio is
1.05 late and 0.95 early at every output and corner. The mode constraints are written back from the
layout with the clock arrival measured on the built trees, so they need
nothing but the netlist. The constraint files in the repository measure that
arrival with a procedure of the sign-off command, so the parent uses the
written-back files.

The port budgets count from the clock arrival at one register inside the
block, which the written-back constraints name and a timing model does not
contain. A parent that times the block by its model refers every budget to
the block's clock pin and moves it by that register's clock latency from the
pin, which is added to every input delay and subtracted from every output
delay. As in flat timing, the late latency applies to input setup and output
hold, and the early latency to input hold and output setup. The parent's
clock path up to the pin is then common to launch and capture, as it is in
flat timing. The model gives the clock tree as clock-tree-path arcs of its
clock pins, so the parent's clocks must be propagated into it. Its arcs hold
the block's derates, so the parent derates its own cells and not the block.

The Python reference model (package ``poteau_model``) and its case folders go
with the views. The model computes every output word bit for bit from a
stream of passes. ``make views`` also writes the package as
``build/views/poteau_model.zip``, which Python imports with the archive on
``PYTHONPATH`` (``PYTHONPATH=poteau_model.zip python3 -m poteau_model FOLDER``).

2.1 Hand-off check
------------------

``make handoff`` uses the views as a parent flow would and writes its results
to ``build/handoff``. Its parts are listed below.

=============  =================================================================  ==================================
Part           Session                                                            Passes when
=============  =================================================================  ==================================
GDS notch      KLayout reads the final GDS and takes the notch from the die       No shape of the top cell and no
               polygon of the final DEF                                           placed instance reaches into it
Placement      OpenROAD reads the kit's technology and cell LEFs, the abstract,   ``check_placement`` passes and
               the slow model and a stand-in DMA macro, sets a die 5 um larger    the two blocks' ``OVERLAP``
               than the block, places the block at its origin and the stand-in    geometry does not overlap
               at the notch's northeast corner, both found from the abstract
Timing         One session at SS and one at FF on the timing model in a parent    Every port group's worst setup
               whose ports carry the block's pin names, and one flat session      and hold slack on the model is
               at each corner on the routed database with its extracted           at most 1 ps better and at most
               parasitics and the ``func`` constraints                            15 ps worse than flat timing
=============  =================================================================  ==================================

The stand-in and the parent netlist are in ``tests/cases/handoff``. The
stand-in is 90.5 by 63.5 um, which leaves about 1 um to the L on the west
and south sides of the notch. The port groups are the inputs and the outputs
of ``wgt_``, ``act_``, ``qry_``, ``m_axi_`` and ``s_axil_``.

Flat timing is taken as a parent sees it. The written-back constraints count
every port budget from the budgets' register, a register inside the block at
the mean clock arrival. Both sessions instead refer each budget to the pin
where a parent's clock enters the block, moved by the early or late arrival
at the budgets' register less the arrival at that pin. In the flat session
that pin is the input of the clock tree's root buffer, and in the model
session it is the block's clock pin. No part of the block's own clock tree
is then common to launch and capture, since a parent's registers share none
of it, and the flat session takes no reconvergence credit inside the block.
The timer credits the path up to the pin for input budgets but not for
output budgets, so in the flat session the output budgets take the pin's
early-to-late spread themselves (2.1 ps at SS). Both sessions derate the
ports' driving cells. ``build/handoff/handoff.rpt`` gives every slack of
both sessions and their difference, and ``flat.CORNER.paths`` and
``model.CORNER.paths`` beside it give the worst paths of each group. The
check fails when a report lacks a group or a slack.

The model must never be more than 1 ps optimistic, because a parent that
closes on an optimistic model can fail in flat timing. The setup uncertainty
belongs to the clock and does not cover an error of the model. The model may
be up to 15 ps pessimistic.

The views of release 1.0 (commit ``6ab3b5e``) were checked against a
tolerance of 15 ps in either direction, with flat timing counted from the
budgets' register, and were up to 13.9 ps optimistic (SS, ``m_axi_``
outputs, setup). On that path the model's clock-to-output arc was 468.3 ps,
and the same path from the clock pin took 491.5 ps in flat timing, 1.05
times as much. Those arcs were identical when written with the derates and
without them, so they held neither the late nor the early derate. The flat
session also credited 9.6 ps of reconvergence pessimism on the clock path
that the launching register shared with the budgets' register, which hid
part of the error. Against flat timing referred to the clock pin, the same
model is up to 23.1 ps optimistic.

The derate scaling in ``make views`` corrects the arcs. The largest
differences of the model's slack from the flat slack are listed below, for
the views of release 1.0 and for the views of run 21 on release 1.0's
layout and on the ECO 1 layout (section 9).

======  ===========================  =====================================  ======================================  ======================================
Corner  Bound                        Release 1.0 views                      Run 21, release 1.0 layout              Run 21, ECO 1 layout
======  ===========================  =====================================  ======================================  ======================================
SS      At most 1 ps optimistic      23.08 ps (``m_axi_`` outputs, setup)   0.37 ps (``wgt_`` inputs, hold)         0.37 ps (``wgt_`` inputs, hold)
SS      At most 15 ps pessimistic    0.11 ps (``wgt_`` inputs, setup)       0.53 ps (``s_axil_`` outputs, setup)    0.54 ps (``s_axil_`` outputs, setup)
FF      At most 1 ps optimistic      13.38 ps (``m_axi_`` outputs, setup)   0.53 ps (``wgt_`` inputs, hold)         0.48 ps (``wgt_`` inputs, hold)
FF      At most 15 ps pessimistic    0.20 ps (``wgt_`` inputs, setup)       0.50 ps (``s_axil_`` outputs, setup)    0.50 ps (``s_axil_`` outputs, setup)
======  ===========================  =====================================  ======================================  ======================================

The budgets' register of the ECO 1 layout moved into the KV writer, because
the new registers shifted the mean clock arrival by a fraction of a
picosecond. Counted from that register, flat timing credited 22.6 ps of
reconvergence pessimism on the ``m_axi_`` outputs, and the model read
20.7 ps pessimistic. Referred to the clock pin, the choice of the register
no longer matters beyond its arrival.

``make handoff-fails`` shows that each part fails on a bad input, listed
below.

=============  ==============================================================================
Part           Bad input
=============  ==============================================================================
GDS notch      The final GDS with a 1 um box on M1 added in the middle of the notch
Placement      A stand-in 2 um wider and taller, which overlaps both legs by about 1 um
Timing         A model report with the setup slack of the ``qry_`` outputs moved by 20 ps
Timing         Reports that lack the ``s_axil_`` output group
Timing         The reports of release 1.0's model, kept in ``tests/cases/handoff``, which is up
               to 23.08 ps optimistic
=============  ==============================================================================

3 Clocks and resets
===================

The parent supplies the clocks and resets listed below.

===============  ===================================================================
Port             Supply
===============  ===================================================================
``clk``          709 ps in ``func`` (666 ps in the 1.5 GHz grade), 10 ns in ``shift``
``cfg_clk``      Twice the ``clk`` period in ``func``, divided from the source of ``clk`` with its
                 rising edges on rising edges of ``clk``, 10 ns in ``shift`` with
                 edges aligned
``rst_n``        Active low, synchronous to ``clk``, at least 4 ``clk`` cycles
``cfg_rst_n``    Active low, synchronous to ``cfg_clk``, at least 2 ``cfg_clk``
                 cycles
``scan_en``      0 in ``func``, 1 in ``shift``
===============  ===================================================================

Every path between ``clk`` and ``cfg_clk`` is a synchronous path, and the
parent must time it as one, with no clock groups or false paths between them.

From release 1.6 on, the block accepts ``cfg_clk`` at its pin from 20 ps
before to 70 ps after ``clk`` at its pin, at every corner, and is signed off
with that window. The functional constraints widen the uncertainty of the
paths between the two clocks by it (``CFG_CLK_EARLY`` and ``CFG_CLK_LATE``),
and the written-back ``func`` constraints carry it. The figures below are
those of release 1.6's final layout (run 50), with the window applied.

=================================  ============  ============
Worst slack between the clocks     SS            FF
=================================  ============  ============
``clk`` to ``cfg_clk``, setup      +146.8 ps     +387.4 ps
``clk`` to ``cfg_clk``, hold       +98.1 ps      +19.3 ps
``cfg_clk`` to ``clk``, setup      +91.5 ps      +321.2 ps
``cfg_clk`` to ``clk``, hold       +68.1 ps      +22.2 ps
=================================  ============  ============

The window is set between the pins, not between the block's registers.
Inside the block the ``clk`` tree reaches its registers 260 ps after the pin
at SS and 155 ps at FF, and the ``cfg_clk`` tree 150 ps and 92 ps, so a
parent that balances the two pins through the timing models' clock-tree
arcs delivers ``cfg_clk`` 110 ps late at SS and 63 ps late at FF, beyond the
window at SS. The parent therefore balances ``cfg_clk``'s pin against
``clk``'s pin, as a clock generated from ``clk``. A divider flop and one
buffer (DFFHQNx2 and BUFx12f into 20 fF) take 52 ps at FF and 101 ps at SS
in the kit's views, which the parent's tree takes out of the ``clk`` branch.
Releases 1.0 to 1.5 were signed off with the two edges aligned and accept no
window.
The AXI4-Lite master and the ``irq`` receiver run on ``cfg_clk`` or its phase
at the boundary. ``rst_n`` must also reset both stream sources, the query
receiver and the KV interconnect's side of ``m_axi``. ``cfg_rst_n`` must also
reset the AXI4-Lite master. Each reset may be applied alone, with the effects
that the Poteau-QKV Interface gives in section 7.

4 Pins and supplies
===================

Signal pins lie on the die boundary of three edges, listed below with their
neighbours. The counts and the order along each edge are given in the
Poteau-QKV Block Specification, section 13.3.

=====================  =================================================  ==============
Edge                   Ports and neighbour                                Layers
=====================  =================================================  ==============
West                   Weight stream from the far L2, activation stream   M4 and M6
South                  Query stream to the adjoining attention engine,    M5 and M7
                       AXI4 master to the KV cache
North of the west leg  AXI4-Lite, ``irq``, clocks, resets and scan        M5 and M7
East and notch edges   None
=====================  =================================================  ==============

Signals inside the block use M1 to M7. M8 and M9 carry only the supply grid.
The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide at
a pitch of 21.6 um, over both legs and never over the notch. The parent's
grid connects to these straps. The abstract obstructs every layer that the
block uses over both legs, so the parent routes no signals across the block.

5 Power and IR drop
===================

The specification limits static IR drop to 3% of the supply on each rail.
The block's analysis starts at its own M9 supply pins and takes each macro's
power from the macro's typical Liberty view, and adds to each macro the
specification's assumed power on top: 1.5 mW for each 256x64 or 64x256 macro
and 0.5 mW for each smaller one, 13.5 mW in all. On the workload of run 13
(commit ``5a1eb80``) each macro draws about 3.9 mW in its view, and the 15
macros draw 72.4 mW of the block's 119.2 mW at TT, 58.9 mW from their views
and 13.5 mW assumed. The worst drops of run 13 are given below. They rest on
typical-only macro views and are estimates.

=====  ==============  ==========================================
Rail   Drop            Worst point
=====  ==============  ==========================================
VDD    12.1 mV, 1.73%  ``clkbuf_4_2__f_clk``, (24.57, 101.25) um
VSS    13.1 mV, 1.86%  Cell at (24.435, 100.98) um
=====  ==============  ==========================================

In a hierarchy the drops of the levels add, so the 3% is the block's whole
budget only if the parent's grid drops nothing between its supply and those
pins. The parent must allocate the limit between its own grid and the block,
and the block's share then becomes the block's IR limit.

6 Sequencer
===========

The NPU sequencer starts query reads and KV write-back a fixed count after
each pass boundary, the edge that accepts a pass's last weight beat. These
counts hold because the lanes stall only at a layer's first column, so every
event after a pass boundary stands at a fixed edge. The sources of the counts
are listed below.

=============================================  ============================================
Count                                          Where it is given
=============================================  ============================================
Beats and cycles of a pass at each lane count  Block Specification, section 1
Words written to SRAM after a pass boundary    Block Specification, section 5.3
First ``qry_valid`` and first KV write         Interface, section 3
Conditions that hold a layer's first column    Block Specification, section 6
=============================================  ============================================

Pass boundaries within a layer are exactly ``H`` + 2,048 edges apart when
the weight source never pauses. A layer's first column waits until the query
words and KV writes of the layer two before it are complete, so the query
receiver and the KV interconnect may stall without disturbing a running
layer. Before the first layer, software writes the state, step and page
tables, ``POSITION`` and ``KV_ATTR``, and then sets ``CONTROL.RUN``. It
reseeds the state every 1,024 positions, and after every core reset it writes
``POSITION`` and the cosine-sine state again.

7 Scan
======

The block has 8 scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, all
on the north edge of the west leg. In mode ``shift`` the tester holds
``scan_en`` at 1, which also opens every clock gate, and drives ``clk`` and
``cfg_clk`` at 100 MHz with aligned rising edges. The chains are stitched in
layout and ordered again inside each chain once the clock trees are built,
so the netlist of ``make final`` is the one to hook up. The rules below
matter to the test program.

* Chain lengths differ by at most one flop. The placement stage reports the
  length, the first and last flop and the number of lockup latches of each
  chain.
* The scan flops have only a QN output, so each chain inverts the data at
  every flop.
* The ``cfg_clk`` flops come first in the scan order. Where a chain passes
  from them to the ``clk`` flops, a lockup latch stands between the two, and
  only one chain can do so.
* Each ``scan_out`` is driven by a buffer of its own.

The project's scan shift simulation shifts through every chain of that
netlist.

8 Estimates and limits
======================

The figures below rest on models that are not sign-off grade, and the
parent should treat them as estimates.

* Every macro has only a typical Liberty view, so its timing at the slow and
  fast corners is the typical timing derated by 10%. The block's timing
  models and every path through a macro are estimates.
* The kit has no layout for the macros, so they are empty cells in the GDS
  and the parent's DRC and LVS see them as black boxes.
* The kit has one extraction model, so the three SPEF files hold the same
  parasitics.
* The macro powers come from the macros' typical Liberty views, with the
  specification's assumed power added to each macro on top, so every power
  total that includes the macros and every IR drop is an estimate.
* The timing models cover mode ``func``. Mode ``shift`` is covered by its
  constraints only.

9 Changes after layout freeze
=============================

The routed layout passes through a repair stage (``make eco``) before the
final stage. It extracts the routed database and times it at both corners.
Each repair runs only when its own figures miss: slew, capacitance and
fanout, setup at the slow corner, and hold. Hold is repaired at the ports
first. The stage finds by timing every register pin whose hold path from an
input port is under 10 ps, so a register behind an enable mux counts too,
and puts up to three delay buffers (``BUFx2_ASAP7_75t_L``) before each such
pin. The port paths are held to 10 ps because the sign-off of run 7 (commit
``0f16c4c``) read such a path 3.3 ps below the flow's extracted figure.
General hold repair, against the flow's hold margin of 5 ps at either
corner, runs only if a miss is left after the port step. The changed nets
are then routed again, and every other cell and wire stays in place.
``build/eco/eco.rpt`` gives the figures before and after the repair, and
``build/eco/eco_changes.rpt`` lists every inserted, removed or resized cell
with its old and new cell. When nothing misses, the routed database goes to
the final stage unchanged.

On the routed database of run 11, a trial on the frozen netlist without a
commit of its own, the stage found nothing to repair and passed the database
on unchanged. On the layout of run 13 (commit ``5a1eb80``) two port paths
missed at FF. The stage added 102 port delay buffers, resized no cell and
routed 266 nets again, with the figures below from its own extraction.

=================  ==========  ==========
Figure             Before      After
=================  ==========  ==========
Setup WNS, SS      +19.4 ps    +19.4 ps
Hold WNS, SS       +8.4 ps     +20.9 ps
Hold WNS, FF       -0.2 ps     +6.5 ps
=================  ==========  ==========

A change of function after the layout is frozen is made as an ECO on the
frozen routed database, so that the abstract, the pins and the parent's
floorplan stay valid. The frozen RTL, constraints and layout scripts are not
edited for it, and ``make`` still rebuilds the frozen database from them. The
files of ECO 1 are listed below.

=================================  ==========================================================
File                               Contents
=================================  ==========================================================
``eco/sat_status_rtl.patch``       Changes to the RTL, against the frozen sources
``eco/sat_status_bench.patch``     Changes to the model, its cases and the testbench
``eco/cone_patch.py``              Register cones that the layout takes from the patched
                                   netlist
``eco/functional_eco.tcl``         Layout script that edits the frozen final database
``signoff/poteau_qkv_eco1.toml``   Sign-off configuration of the changed block
=================================  ==========================================================

``make eco1`` applies the patches to a copy of the sources in
``build/eco1/src``, where the testbench runs on the changed RTL and
synthesis writes the changed netlist. No tool derives a functional patch.
``eco/cone_patch.py`` compares the frozen and the changed netlist register by
register. It takes every new register and every frozen register whose cone
reads a new one, and writes their whole cones, back to registers, macros,
clock gates and ports, with new cell and net names. Registers are matched by
name, because gate and net names differ between the two netlists. The script
then reads the frozen final database and works in the order below.

#. The fill is removed, and every frozen cell is kept where it is.
#. The cones are built. A cone input on a frozen net with less than 50 ps of
   setup slack hangs behind a tap buffer beside the net's driver, so the
   frozen path sees one small pin and no new wire. The data pins of the
   rewired registers move to their new cones, and the gates that fed only
   the old ones are removed.
#. Each new cell starts at the mean of its neighbours, the drivers of the
   frozen nets it reads and every cell on its new nets, and is legalized
   with every frozen cell locked.
#. Each new register takes the clock leaf of the nearest frozen register on
   its clock that has room under the fanout limit of 32.
#. The new registers become scan flops and join the chains as the
   specification's scan rules require (section 11 of the Poteau-QKV Block
   Specification).
#. The wires of every changed net are removed, those nets are routed
   incrementally, and hold ends under the flow's margin of 5 ps get delay
   buffers at the register pin. Every frozen cell is untouchable during
   repair.

The final stage, the views and the checks then run on the result in
``build/eco1``, as on the frozen block. ``build/eco1/patch`` holds the change
list (``eco_changes.rpt``), the report with the figures before and after
(``functional_eco.rpt``) and the ECO's chain report. ``make signoff`` runs
the ECO's sign-off and checks after the frozen block's own.

The ECO's sign-off configuration includes the same limits file as the
block's, names the copy's netlist, DEF and GDS, and adds a ``[frozen]``
table that compares the result with the frozen layout. Its keys are listed
below.

=================  ==========================================================================
Key                Setting
=================  ==========================================================================
``start``          The frozen final DEF, ``build/final/poteau_qkv.def``
``keep``           ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement`` and
                   ``clock_tree``. ``netlist`` and ``logic`` are left out, because the
                   function changes.
``except``         Cells that the change removes (for ``placement``) or adds to a clock tree
                   (for ``clock_tree``), named as the failing check prints them
``reason``         Why each exception is needed
=================  ==========================================================================

Its own goals bound the figures of the frozen check (``cells_added``,
``cells_removed``, ``cells_resized``, ``cells_moved`` and
``nets_rerouted``) to what the change list of the ECO gives.

9.1 ECO 1: saturation status
----------------------------

ECO 1 adds ``STATUS.SAT`` and ``IRQ_ENABLE.SAT`` (Poteau-QKV Interface,
section 8.5). The flags travel with the data through the drain, which sits
along the south leg east of the bend: the operand and sum flags stand beside
the rotator's registers (about 176 to 181 um east, 58 to 64 um north) and
the word flags beside the word registers (153 to 157, 64 to 67). The toggle
reads the word flags and the drain's write enables, and the configuration
side reads the toggle, so placement by neighbours puts the toggle and its
merge register (128, 90 to 98) beside the configuration registers that the
ECO adds (125 to 128, 103 to 119) and the ``irq`` and read registers they
feed (133 to 135, 106 to 108), north of the bend along the notch's west
edge. The longest new path, from a word flag to the toggle, is about 60 um
inside the ``clk`` domain with a whole cycle, and the toggle's path to
``cfg_clk`` is under 10 um, so no relay register is placed. The figures of the ECO are listed below (run 21, ECO stage report).

=====================================  ==============  ==============
Figure                                 Release 1.0     ECO 1
=====================================  ==============  ==============
Registers (synthesis)                  12,814          12,826
Cells added, removed, moved            ---             317, 4, 0
Copied gates and new registers         ---             277, 12
Tap buffers and hold buffers           ---             26, 2
Nets routed again                      ---             555
Setup WNS, SS (flow)                   +19.4 ps        +18.5 ps
Hold WNS, SS and FF (flow)             +20.9, +6.5 ps  +21.3, +6.5 ps
Scan chain lengths                     1,601 to 1,602  1,603 to 1,604
=====================================  ==============  ==============

The three ``cfg_clk`` registers join chain 0, the only chain with a
``cfg_clk`` part, and chain 0 hands its last flop to the end of chain 6, so
the chains stay within one flop of each other without a new lockup latch.
Without the tap buffers the new loads on the rotator's coefficient registers
cost the multiplier paths 10 ps of setup in a trial of the script (+9.4 ps
against +19.4 ps). With
general hold repair in place of the delay buffers at the register pins, two
hold ends a few picoseconds short took 454 buffers, because repair may not
touch any frozen cell.

10 Speed grade at 1.5 GHz
=========================

The 1.5 GHz grade (Poteau-QKV Block Specification, section 16) is release
1.1's function in a layout of its own, closed at 666 ps for ``clk`` and
1,332 ps for ``cfg_clk``. Its outline, pins, pin order, pin layers and
macros are release 1.0's, and the sign-off command's frozen check holds the
first four to release 1.0's final DEF, so its abstract occupies the same
place and its pins meet the same neighbours. The parent's sequencer counts
are unchanged, because the RTL is.

``make grade-views`` writes the grade's files to ``build/1p5ghz/final`` and
``build/1p5ghz/views``, with the names and contents of section 2. The
grade's constraints are those of release 1.0 with the period as their input.
The stream and AXI4 budgets are the same absolute times, and the AXI4-Lite
slave and ``irq`` keep half of the ``cfg_clk`` period, 666 ps. A parent that
takes both grades from one floorplan changes only the timing views and the
constraints' period.

``make grade-checks`` runs the hand-off check of section 2.1 on the grade's
views. The largest differences of its timing model from flat timing in run
26 are listed below.

======  ===========================  ======================================
Corner  Bound                        Grade's views, run 26
======  ===========================  ======================================
SS      At most 1 ps optimistic      0.25 ps (``wgt_`` inputs, hold)
SS      At most 15 ps pessimistic    0.78 ps (``s_axil_`` outputs, setup)
FF      At most 1 ps optimistic      0.25 ps (``s_axil_`` inputs, setup)
FF      At most 15 ps pessimistic    0.80 ps (``s_axil_`` outputs, setup)
======  ===========================  ======================================

Referred to the parent's clock pin, the ``m_axi_`` outputs keep 1.7 ps of
setup at SS in flat timing and 1.0 ps on the model, against 39 ps at the
grade's own sign-off, whose budgets count from the mean clock arrival at the
registers. A parent whose clock reaches the block's pin later than the tree
that the block's timing assumes should close these outputs with that
margin in mind.

11 Release 1.3 and metal-only changes
=====================================

Release 1.3 (Poteau-QKV Block Specification, section 17) is release 1.1's
function in a layout of its own at 709 ps, with spare cells. Its outline,
pins, pin order, pin layers and macros are release 1.0's, so its abstract
takes the same place in the parent, and the parent's sequencer counts are
unchanged. ``make spares-views`` writes its files to ``build/spares/final``
and ``build/spares/views``, with the names and contents of section 2. It
replaces release 1.1 for new tape-outs.

The spare cells are fixed cells named ``spare_clk_NN_cellK`` and
``spare_cfg_NN_cellK``, with one tie cell ``spare_*_NN_tie`` and one tie net
``spare_*_NN_low`` in each group. ``build/spares/place/spare_cells.rpt``
lists every group with its domain, its kind (grid, channel or gap) and its
centre. A metal-only change on release 1.3 is made in the order below.

#. The fix is written as RTL and synthesized, and the cells that it needs
   are counted by type. A fix that needs more than the spares within 20 um
   of its logic is not a metal-only change.
#. Spares are taken from the group nearest the changed logic, registers on
   the changed logic's clock (``cfg_clk`` registers from the
   ``spare_cfg_*`` positions beside the slave).
#. Each used input is taken off its group's tie net and joined to its new
   net, and each used output is joined to its load. A spare register keeps
   its clock, scan input and scan enable, and only its data pin moves.
#. The changed nets lose their wires and are routed again, and the rest of
   the wiring and every cell, tap and fill cell stay where they are.
#. The changed netlist is proven equal to the fixed RTL, and the change is
   signed off with a configuration whose ``[frozen]`` table keeps
   ``base_layers`` with ``ports``, ``pins`` and ``outline`` against release
   1.3's final DEF.

The project's spare check (``make spares-checks``) measures the room for
such a change on the routed design: the spare count by type and clock, the
reach of the groups, the spare share of the standard-cell area, the tie and
scan connections, the free tracks on M2 to M4 around each group and the
global route's overflow.

12 Release 1.4: dropped-write status
====================================

Release 1.4 is ECO 2 on release 1.3's layout, made in the metal layers alone
(Poteau-QKV Block Specification, section 18). Its cells, fill, outline,
pins, pin order and pin layers are release 1.3's, so its abstract takes the
same place in the parent and the sequencer counts are unchanged. ``make
eco2`` writes its files to ``build/eco2/final`` and ``build/eco2/views``,
with the names and contents of section 2. It replaces release 1.3 for new
tape-outs once signed off.

No port changes. ``STATUS`` gains ``CFG_DROP`` at bit 7, which reads 1 after
power-on, is kept by either reset alone and raises no interrupt (Poteau-QKV
Interface, section 8.6). The parent's software must clear it while it
initializes the block, read ``STATUS`` after every configuration reset as
before, and repeat its last unanswered ``PAGE``, ``POSITION`` or table write
when ``CFG_DROP`` is set. A write left unanswered with ``CFG_DROP`` clear was
applied. Software written for release 1.3 that writes 0x7F to ``STATUS`` to
clear the error bits leaves ``CFG_DROP`` set, which changes nothing else.

The change took eleven spare cells of four grid groups and one of the two
``cfg_clk`` spare registers. ``build/eco2/patch.rpt`` lists the spares used,
the pins moved and the nets changed, and ``build/eco2/patch/def_compare.rpt``
the nets that differ from release 1.3's DEF, all on that list. A later
metal-only change starts from release 1.4's final DEF and takes the spares
that the spare check (``make eco2-checks``) reports as left.

13 Release 1.5: clock gating
============================

Release 1.5 is release 1.4's function with each SRAM's clock gated by its
own chip enable and the KV writer's pair offsets clock gated (Poteau-QKV
Block Specification, section 19), laid out again with release 1.3's
outline, pins, pin order, pin layers, macro placement and spare grid. Its
abstract takes the same place in the parent as release 1.4's, and the
register map, the ports and every port value are release 1.4's, cycle for
cycle. ``make lowpower-views`` writes its files to ``build/lowpower/final``
and ``build/lowpower/views``, with the names and contents of section 2. It
replaces release 1.4 for new tape-outs.

The parent sees no new pin and no new mode. The gates open during scan
shift on ``scan_en``, and the eight chains keep their ports; the shift
vectors of release 1.4 do not apply, since the layout and the chain order
are new, and the chain report ``build/lowpower/place/scan_chains.rpt`` gives
release 1.5's. On the workload the block draws 60.68 mW at TT against
release 1.4's 119.76 mW (run 41 against run 37); the parent's power grid
and IR budget may count on the lower figure only as an estimate on the
kit's typical-only SRAM views, since a compiled SRAM that stops its own
clock while its enable is low would save less. The static IR drop of the
block alone is 2.19% on its worst rail, about as in release 1.4, because
the sign-off's analysis adds each SRAM's assumed power on top of its view.

A later metal-only change starts from release 1.5's final DEF and takes the
spares that the spare check (``make lowpower-checks``) reports. Every spare
register is on an ungated branch: the enable check traces each of the 122
spare registers' clocks through buffers alone to the ``clk`` (118) or
``cfg_clk`` (4) port.

14 Release 1.6: writes at a core reset
======================================

Release 1.6 is release 1.5's function with the change of the Poteau-QKV
Block Specification, section 20, laid out again with release 1.5's outline,
pins, pin order, pin layers, macro placement and spare grid. Its abstract
takes the same place in the parent, and the ports and register map are
release 1.5's. Only the response of a write in flight at a core reset
differs (Poteau-QKV Interface, section 7.4). ``make corereset-views`` writes
its files to ``build/corereset/final`` and ``build/corereset/views``, with
the names and contents of section 2, and its written-back ``func``
constraints carry the ``cfg_clk`` window of section 3, which the parent must
meet. It replaces release 1.5 for new tape-outs. The chain report
``build/corereset/place/scan_chains.rpt`` gives its scan order. On the
workload it draws 61.92 mW at TT (run 50), with the same caveat on the SRAM
views as release 1.5, and its static IR drop is 2.15% on its worst rail.
