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
``poteau_qkv.fast.lib``         views   Timing model at FF, 0.77 V, 25 C
``poteau_qkv.func.sdc``         views   Constraints of mode ``func``
``poteau_qkv.shift.sdc``        views   Constraints of mode ``shift``
==============================  ======  =========================================================

The abstract's ``SIZE`` is the bounding box. The L is carried by the
obstructions. Both legs are obstructed on every layer that the block uses,
and the notch is obstructed on every routing and cut layer because it is kept
empty. The LEF has no ``OVERLAP`` geometry, so a parent flow that places the
DMA engine in the notch must allow the two boxes to overlap there.

The timing models are written from the routed layout with the ``func``
constraints and without driving cells. The typical model uses the kit's
typical cell libraries. The mode constraints are written back from the
layout with the clock arrival measured on the built trees, so they need
nothing but the netlist. The constraint files in the repository measure that
arrival with a procedure of the sign-off command, so the parent uses the
written-back files.

The Python reference model (package ``poteau_model``) and its case folders go
with the views. The model computes every output word bit for bit from a
stream of passes.

3 Clocks and resets
===================

The parent supplies the clocks and resets listed below.

===============  ===================================================================
Port             Supply
===============  ===================================================================
``clk``          709 ps in ``func``, 10 ns in ``shift``
``cfg_clk``      1,418 ps in ``func``, divided from the source of ``clk`` with its
                 rising edges on rising edges of ``clk``, 10 ns in ``shift`` with
                 edges aligned
``rst_n``        Active low, synchronous to ``clk``, at least 4 ``clk`` cycles
``cfg_rst_n``    Active low, synchronous to ``cfg_clk``, at least 2 ``cfg_clk``
                 cycles
``scan_en``      0 in ``func``, 1 in ``shift``
===============  ===================================================================

Every path between ``clk`` and ``cfg_clk`` is a synchronous path, and the
parent must time it as one, with no clock groups or false paths between them.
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
The block's analysis assumes 1.5 mW for each 256x64 or 64x256 macro and
0.5 mW for each smaller one, 13.5 mW in all for the 15 macros, and starts at
the block's own M9 supply pins. In a hierarchy the drops of the levels add,
so the 3% is the block's whole budget only if the parent's grid drops nothing
between its supply and those pins. The parent must allocate the limit between
its own grid and the block, and the block's share then becomes the block's
IR limit. The measured drop is kept with the sign-off results.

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
layout, so the netlist of ``make final`` is the one to hook up. The rules
below matter to the test program.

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
* The macro powers used for IR drop are the specification's assumptions.
* The timing models cover mode ``func``. Mode ``shift`` is covered by its
  constraints only.
