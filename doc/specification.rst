=====================================
Poteau-QKV Block Specification
=====================================

1 Design
========

Poteau-QKV is the QKV projection and rotary-embedding front end of one NPU
core. For one decode token and one transformer layer it multiplies an INT8
weight stream by a 2,048-element INT8 activation vector, requantizes every
result, rotates query and key pairs by the position's rotary angle, and
delivers INT8 results. Queries go to the adjoining attention engine over a
stream, and keys and values go to the paged KV cache over an AXI4 write
master. The block is one flat ASAP7 level, ``poteau_qkv``, closed at 709 ps
(1.41 GHz) at SS, 0.63 V, 100 C.

A layer has 3,072 output rows (2,048 query, 512 key and 512 value) and is
computed in passes. In a pass every MAC lane owns one row and accumulates
2,048 products, one column per cycle. The parameter ``LANES`` (32, 48 or 64,
default 64) sets the lane count. The derived sizes are given in the table
below.

============================  =========  =========  =========
Quantity                      32 lanes   48 lanes   64 lanes
============================  =========  =========  =========
Lane groups ``G``             2          3          4
Passes per layer ``P``        96         64         48
Header beats ``H``            2          3          3
Beats per pass                2,050      2,051      2,051
Stream cycles per layer       196,800    131,264    98,448
Cycles scaled to 64 lanes     98,400     98,448     98,448
============================  =========  =========  =========

The specification's throughput limit is 100,000 cycles a layer, scaled to
64 lanes, so every lane count leaves about 1.5% for the layer start and the
drain tail.

2 Units
=======

The block is built from the units listed below. Every SRAM is a single-port
kit macro behind a wrapper, and every clock gate is the kit's ICG cell behind
a wrapper.

=====================  ==========================================================
Module                 Contents
=====================  ==========================================================
``qkv_weight_intake``  Port register, skid FIFO (two ``fakeram7_64x256``), beat
                       counter, framing check and ``UNFRAMED`` level, header
                       capture, distribution root
``qkv_act_buffer``     Activation ping-pong (two ``fakeram_256x64``), 128-to-64-bit
                       loader, byte sequencer, broadcast root
``qkv_lane_group``     16 lanes, group copies of weights and broadcast, shadow
                       clock gate, 8-to-1 pair gather and its register
``qkv_mac_lane``       Weight byte, activation byte and control copies, product
                       register, 28-bit accumulator, 28-bit shadow
``qkv_drain``          Pair sequencer, 4-to-1 gather, requantizer, rotator,
                       rounding and saturation, word packer, position advance
``qkv_rope_tables``    Scale banks, cosine-sine state and step tables (six
                       ``fakeram7_64x21``), table access port for configuration
``qkv_query_out``      Query ping-pong (two ``fakeram_256x64``), stream reader
``qkv_kv_writer``      KV staging (two ``fakeram7_128x64``), page table
                       (``fakeram7_256x32``), AXI4 write master, key check
``qkv_config``         AXI4-Lite slave on ``cfg_clk``, registers, status, table
                       access requests into the core
``qkv_sram_*``         One wrapper for each macro type
``qkv_clock_gate``     Wrapper of ``ICGx1_ASAP7_75t_L`` with the test enable
=====================  ==========================================================

3 Arithmetic
============

3.1 Multiply-accumulate
-----------------------

Weights and activations are signed INT8. Each lane forms the 16-bit signed
product of its weight byte and the column's activation byte and adds it into
a 28-bit signed accumulator. The first column of a pass loads the product
instead of adding it. The sum of 2,048 products lies within 26 bits plus sign,
so the accumulator never wraps.

3.2 Requantizer
---------------

Each lane has a 21-bit scale made of an unsigned 16-bit multiplier ``m``
(bits 15:0) and a 5-bit shift ``s`` (bits 20:16). The requantizer forms the
44-bit signed product ``p = sum * m`` and shifts it right arithmetically by
``s`` with round to odd. The shifted value is taken toward minus infinity,
and its least significant bit is ORed with the OR of the dropped bits. The
result is saturated to 18 bits signed, ``[-131072, 131071]``, and carries 4
fraction bits. Round to odd with 4 spare bits makes the later round half to
even exact, so a pass-through row equals one rounding of
``sum * m / 2^(s+4)``. For example a sum of 81 with ``m = 1`` and ``s = 1``
gives 41 (40.5 rounded to odd), and the final value is 3.

3.3 Rotator
-----------

Lanes ``2p`` and ``2p+1`` of a lane group hold dimensions ``i`` and ``i+64``
of one head, with ``i = i0 + p`` where ``i0`` is the group's first frequency
index. Their requantized values ``x`` and ``y`` are rotated by the cosine
``c`` and sine ``s`` of frequency ``i`` (signed 21 bits, 19 fraction bits)
into two outputs:

* first output ``a = x*c - y*s``
* second output ``b = y*c + x*s``

Each is a 40-bit signed value with 23 fraction bits. It is rounded half to
even by 23 bits and saturated to INT8 ``[-128, 127]``. Value rows use
``c = 2^19`` (1.0) and ``s = 0`` on the same path and with the same latency.
Round half to even by ``n`` bits of ``v`` is ``q = floor(v / 2^n)``, plus 1
when the remainder is above ``2^(n-1)``, or equal to it and ``q`` is odd.

3.4 Position advance
--------------------

After the drain of a pass that carries the advance flag, every entry ``i``
(0 to 63) of the cosine-sine state is advanced by the step table:

* ``c' = rne19(c*sc - s*ss)``
* ``s' = rne19(s*sc + c*ss)``

Here ``rne19`` rounds half to even by 19 bits, and the result is saturated
to 21 bits signed. The products are formed on the rotator's two 21 x 21
multipliers. Software seeds the state and step tables at the start of a
sequence and every 1,024 positions.

4 Streams and formats
=====================

4.1 Weight beats
----------------

A pass is ``H`` header beats followed by 2,048 weight beats, one a column.
``wgt_last`` marks the pass's last beat. In a weight beat, byte ``l``
(bits ``8l+7:8l``) is the weight of lane ``l``. Bytes of lanes at or above
``LANES`` are ignored.

4.2 Header
----------

The header is the concatenation of its ``H`` beats, beat 0 in bits 511:0.
Its fields are listed in the table below. Unused bits are ignored.

=====================  ===================================  ==================================
Field                  Bits                                 Meaning
=====================  ===================================  ==================================
Scale of lane ``l``    ``21l+20 : 21l``                     Shift 20:16, multiplier 15:0
Descriptor of group g  ``21*LANES+16g+15 : 21*LANES+16g``   See the descriptor table
Flags                  ``F+8 : F``, ``F = 21*LANES+16*G``   See the flag table
=====================  ===================================  ==================================

The header needs 21 bits a lane, 16 bits a lane group and 9 flag bits, and
``H`` is the smallest number of 512-bit beats that holds them. The budget at
each lane count is given below.

==============  ========  ========  ========
Bits            32 lanes  48 lanes  64 lanes
==============  ========  ========  ========
Scales          672       1,008     1,344
Descriptors     32        48        64
Flags           9         9         9
Total           713       1,065     1,417
Beats ``H``     2         3         3
Unused          311       471       119
==============  ========  ========  ========

The descriptor of a lane group has the fields below.

=========  ======  ===========================================================
Bits       Field   Meaning
=========  ======  ===========================================================
1:0        kind    0 query, 1 key, 2 value, 3 value
5:2        head    Query head 0 to 15, or key-value head 0 to 3
11:6       i0      First frequency index, pair ``p`` uses ``(i0 + p) mod 64``
15:12      ---     Ignored
=========  ======  ===========================================================

The flags have the fields below.

=====  ============  ===============================================================
Bit    Flag          Meaning
=====  ============  ===============================================================
0      first         First pass of a layer
1      last          Last pass of a layer
2      advance       Advance the position after this pass (last pass of a token)
8:3    layer         Model layer index, 0 to 63, used in the KV address
=====  ============  ===============================================================

4.3 Output words
----------------

A lane group produces two 64-bit words. Byte ``p`` of word A is the first
output of pair ``p`` (dimension ``i0+p``) and byte ``p`` of word B is the
second (dimension ``i0+p+64``). The drain writes word A and then word B of
group 0, then of group 1 and so on. Query words go to the query half of the
layer at consecutive addresses from 0, in the order written. Key and value
words go to the KV staging half at consecutive addresses from 0, in the order
written.

4.4 Query stream
----------------

The query stream sends every query word once, in the order written.
``qry_last`` marks the 256th word of a layer.

4.5 KV write-back
-----------------

Every key or value word is written as one single-beat AXI4 burst
(``awlen`` 0, ``awsize`` 5, ``awburst`` INCR) of 256 bits, the word placed in
byte lanes ``addr[4:3]*8`` to ``+7`` and ``wstrb`` set on those 8 bytes. The
byte address is

``addr = (PAGE[pos[11:4]] << 12) + (layer << LAYER_SHIFT) + (pos[3:0] << 10)
+ 512*(kind != 0 and kind != 1) + 128*head + 8*floor(i0/8) + 64*(word B)``

truncated to 40 bits. ``PAGE`` is the page table (entries of 28 bits, bits
27:0 of each word), ``pos`` is the position that the pass carries and
``LAYER_SHIFT`` is a configuration field (default 14). Position bits 15:12 do
not reach the address. The page entry is read once for each position, layer
and ``KV_ATTR`` copy within a layer, as the Poteau-QKV Interface describes in
section 5. Writes are issued in the order written to
staging. Up to 16 writes may be outstanding.

4.6 Activation stream
---------------------

Vector ``k`` after reset is loaded into activation half ``k mod 2`` as 128
beats of 128 bits, ``act_last`` on the last. Bytes 0 to 15 of beat ``j`` are
elements ``16j`` to ``16j+15``. Layer ``k`` after reset reads half ``k mod 2``.
A half can be loaded again once the last column of the layer that reads it has
been consumed.

5 Pipeline and fixed counts
===========================

5.1 Column pipeline
-------------------

Edges are counted from the edge that accepts a beat at the weight port. The
column pipeline is shown below.

====  =============================================================
Edge  Register loaded
====  =============================================================
0     Port register (beat accepted)
1     Distribution root: weights, activation byte, control bits
2     Group copies
3     Lane copies of weight byte, activation byte and control bits
4     Product register
5     Accumulator, or shadow on the last column (freeze)
====  =============================================================

5.2 Drain stage table
---------------------

The table below gives the stage of every operation relative to the edge
``t`` at which the pair sequencer selects a pair. Each pair takes two
selection slots, ``t`` for ``x`` and ``t+1`` for ``y``.

======  ===================================================================
Edge    Operation
======  ===================================================================
t       Pair sequencer register holds (g, p), scale read for x issued
t+1     Group gather register (8-to-1), scale read for y issued
t+2     Drain gather register (4-to-1), scale of x registered
t+3     Requantizer stage 1 of x, scale of y registered
t+4     Requantizer stage 2 of x, stage 1 of y, cosine and sine read issued
        (taken by the macro at t+5)
t+5     Rounding and saturation of x, stage 2 of y, cosine and sine read data
t+6     Rounding and saturation of y, cosine and sine registered
t+7     Rotator stage 1 of a
t+8     Rotator stage 2 of a, stage 1 of b
t+9     Rounding of a into byte p of word A, stage 2 of b
t+10    Rounding of b into byte p of word B, word A written (p = 7)
t+11    Word B written (p = 7)
======  ===================================================================

A state-table write that the core makes at t+4 is seen by the pair, and one
that would be made at t+5 waits for the read. The cosine and sine are read
one edge ahead of need and registered before the rotator, so that the macro's clock-to-output time does not feed a
multiplier. Word A of a group is written 10 edges and word B 11 edges after
the group's last pair is selected. This meets the specification's limit of
11 with no spare stage.

5.3 Drain schedule of a pass
----------------------------

The pass boundary is the edge that accepts the pass's last beat (edge 0).
Because the last beat of every pass takes the flow path of the intake
(section 6), every event of the drain stands at a fixed edge after it. The
schedule is given below, with the values at 64 lanes in the last column.

===============================================  ======================  ========
Event                                            Edge                    64 lanes
===============================================  ======================  ========
Drain takes the pass                             2                       2
Position increments (advance flag)               2                       2
State and step tables held for the advance       2                       2
Last column frozen into the shadows              5                       5
Pair ``p`` of group ``g`` selected               ``6 + 16g + 2p``        6 to 68
Word A of group ``g`` written                    ``30 + 16g``            30 to 78
Word B of group ``g`` written                    ``31 + 16g``            31 to 79
``layer_done`` (last pass of a layer)            ``31 + 16(G-1)``        79
Advance slots, two for each of 64 entries        ``6 + 16G`` to          70 to 197
                                                 ``133 + 16G``
State reads of the advance (odd edges)           ``11 + 16G`` to         75 to 201
                                                 ``137 + 16G``
State writes of the advance (even edges)         ``18 + 16G`` to         82 to 208
                                                 ``144 + 16G``
===============================================  ======================  ========

The advance follows the pass's last pair on the same pipeline, so it takes
128 slots plus the 10 stages to the state write, 138 cycles in all. It reads
and writes each state macro on alternate edges. The next pass boundary comes
at least ``H`` + 2,048 edges after this one (2,050 at 32 lanes), and that
pass first reads the state 11 edges after its own boundary. The advance
therefore ends more than 1,800 edges before the table is next read. The next
pass takes its copy of the position at its first column, which is after
edge 2, so it carries the advanced position. The first query word and the
first KV write follow each pass at counts given in the Poteau-QKV Interface,
section 3.

The drain holds one pass at a time and takes the next pass's descriptors,
flags and half at edge 1 of that pass. A legal stream leaves it more than
1,800 edges to spare. A pass closed much sooner can only be a short pass
after a framing fault, and the drain then restarts on it and spoils the pass
still in its stages. The Poteau-QKV Interface, section 8.2, gives the
distance below which this happens.

6 Weight intake and layer start
===============================

The lanes stall only at a layer's first column. The first column of layer
``k`` waits until all of the following hold:

* activation half ``k mod 2`` holds vector ``k`` and its first word has been
  fetched
* every query word of layer ``k-2`` has been accepted on the query stream
* every KV write of layer ``k-2`` has its write response
* the ``RUN`` bit of ``CONTROL`` is set

The header beats of the layer's first pass are captured before the lanes
wait, because the wait is at column 0. The intake keeps weight beats flowing
through four states, listed below.

=======  =============  ================================================  =============================
State    ``wgt_ready``  Accepted beats go to                              Left when
=======  =============  ================================================  =============================
Flow     High           Distribution root, from the port register         A layer's first column
                                                                          arrives before its start
                                                                          conditions hold
Fill     High, then     Skid FIFO                                         The start conditions hold
         low near full
Stop     Low            Skid FIFO (the beat still in the port register)   The port register is empty
Drain    Low            Distribution root, from the FIFO, one a cycle     The FIFO is empty
=======  =============  ================================================  =============================

Each FIFO macro has one port, so the FIFO never writes and reads in the same
cycle. ``wgt_ready`` is registered, and up to two beats can still arrive
after the decision to lower it. It falls once the FIFO entries plus the beats
in flight reach 62, so the FIFO holds at most 62 of its 64 entries. The FIFO
fills only while the lanes wait at a layer start and drains before the pass's
last beat arrives. The last beat of every pass therefore takes the flow path,
and every count after a pass boundary is fixed. The core copies ``KV_ATTR``
at each layer's first column and uses only that copy until the layer's last
write-back.

A header beat fills one capture register, and the scales are then written
into the scale bank of the pass, one lane a cycle. Pass ``n`` after a core
reset uses bank ``n mod 2``, so a header never writes the bank that the
drain of the previous pass reads.

The beat counter ends a pass at its ``wgt_last`` or at column 2,047,
whichever comes first, so the activation sequencer and the drain stay in step
with the counter. A beat whose ``wgt_last`` disagrees with the count is a
framing fault. After one, a header can be read from weight beats, and its
flags can start or end layers and advance the position where the stream does
not. The intake therefore sets a level, ``UNFRAMED``, at every framing fault,
and only a core reset clears it. It also raises a ``FRAME_ERR`` event, which
it holds back in the cycle after a toggle so that faults in consecutive
cycles cannot cancel in the configuration domain. The rules, and what each
fault leaves correct, are given in the Poteau-QKV Interface, section 8.

7 Position
==========

The position is a 16-bit counter in the core. Writing ``POSITION`` seeds it.
It increments at edge 2 after the boundary of a pass that carries the advance
flag. Each pass takes a copy at the edge after its first column loads the
distribution root (edge 2 of section 5.1 on the flow path), so a position
write that the core makes at or before the edge that loads the root reaches
the pass. Bits 11:4 select the page table entry and bits 3:0 the token slot in
the page. The cosine-sine table advance follows that pass's drain on the
schedule of section 5.3.

8 Memories
==========

The block contains 15 single-port kit macros. A read returns its data in the
cycle after the read. Their use and the outcome where two users meet on one
port are listed below.

===================  =====  ===========================  ====================================  ==========================================
Macro                Count  Use                          Access pattern                        Who wins the port
===================  =====  ===========================  ====================================  ==========================================
``fakeram7_64x256``  2      Skid FIFO, beat bits 255:0   Written while the lanes wait at a     Never meet (intake state)
                            and 511:256                  layer start, read while draining
``fakeram_256x64``   2      Activation ping-pong         Loader writes two words a beat into   Never meet (a half is loaded only while
                                                         its half, sequencer reads one word    it is not being read)
                                                         every 8 columns
``fakeram_256x64``   2      Query ping-pong              Drain writes, stream reader reads     Drain write, the read waits
``fakeram7_128x64``  2      KV staging ping-pong         Drain writes, write-back reads        Drain write, the read waits
``fakeram7_64x21``   2      Scale banks                  Header writes one bank, drain reads   Never meet (banks alternate by pass)
                                                         the other
``fakeram7_64x21``   2      Cosine and sine state        Drain reads, advance reads and        Datapath (configuration waits for a free
                                                         writes, configuration accesses        cycle and for the end of an advance)
``fakeram7_64x21``   2      Step cosine and sine         Advance reads, configuration          Datapath (configuration waits for a free
                                                         accesses                              cycle and for the end of an advance)
``fakeram7_256x32``  1      Page table                   One lookup for each KV address key,   Lookup (configuration waits one cycle)
                                                         configuration accesses
===================  =====  ===========================  ====================================  ==========================================

The sizes below are those of the kit LEF. The assumed power is the
specification's figure for power and IR analysis (1.5 mW for each 256x64 or
64x256 macro and 0.5 mW for each smaller one), which the locked limits hold
as a table of macro powers.

===================  ===============  ==========  =============
Macro                Size (um)        Area (um2)  Assumed power
===================  ===============  ==========  =============
``fakeram7_64x256``  33.250 x 46.800  1,556.1     1.5 mW
``fakeram_256x64``   16.720 x 42.000  702.2       1.5 mW
``fakeram7_128x64``  16.720 x 21.600  361.2       0.5 mW
``fakeram7_64x21``   5.510 x 11.200   61.7        0.5 mW
``fakeram7_256x32``  8.360 x 42.000   351.1       0.5 mW
===================  ===============  ==========  =============

The 15 macros cover 7,365 um2, and the assumption gives them 13.5 mW (six at
1.5 mW and nine at 0.5 mW). The sign-off's power and IR analyses add the
assumed power to each macro instance on top of the power of its typical
Liberty view: every kit macro has power in that view, and the assumed figure
is counted as well. The power by instance of a sign-off run therefore sums to
the block's power less 13.5 mW. On the workload of run 13 (commit
``5a1eb80``) each macro's view gives about 3.9 mW, a rotary table about
4.4 mW with its assumed 0.5 mW, and the 15 macros draw 72.4 mW of the
block's 119.2 mW at TT: 58.9 mW from their views, 1.9 mW of it leakage, and
13.5 mW assumed. These powers are estimates.

Every macro has only a typical Liberty view. Their timing is therefore an
estimate, and the constraints derate it by 10% in both directions, twice the
5% OCV of the standard cells. Every figure that rests on these views is an
estimate, including the macro power, every power total that includes it and
the IR drop.

9 Clocks
========

The two clocks are listed below. Both come from one source and their rising
edges are aligned, so every rising edge of ``cfg_clk`` falls on a rising edge
of ``clk``.

===========  =========  ===================================================
Clock        Period     Domain
===========  =========  ===================================================
``clk``      709 ps     Everything but the configuration slave
``cfg_clk``  1,418 ps   AXI4-Lite slave, registers, status and ``irq``
===========  =========  ===================================================

Every path between the clocks is timed as a synchronous path, and there are
no synchronizers, clock groups or asynchronous inputs. The signals that cross
are listed below.

============================================  ==============  ============================================
Signal                                        Direction       Form
============================================  ==============  ============================================
Table, page and position access request       ``cfg_clk`` to  Toggle, fields held until the acknowledge
                                              ``clk``
Access acknowledge and read data              ``clk`` to      Toggle, data held until the next access
                                              ``cfg_clk``
Status events (``FRAME_ERR``, ``AXI_ERR``,    ``clk`` to      Toggle, each value held at least 2 ``clk``
``KEY_ERR``, ``SAT``)                         ``cfg_clk``     cycles
``RUN`` and ``KV_ATTR``                       ``cfg_clk`` to  Level, sampled at a layer's first column
                                              ``clk``
``STATE_VALID``, ``UNFRAMED``, core reset     ``clk`` to      Level
                                              ``cfg_clk``
Configuration reset                           ``cfg_clk`` to  Level
                                              ``clk``
============================================  ==============  ============================================

Commands and events use toggles because a one-cycle ``clk`` pulse can fall
between two ``cfg_clk`` edges, and a one-cycle ``cfg_clk`` pulse lasts two
``clk`` cycles and would be taken twice. Two events inside one ``cfg_clk``
period would cancel, so every event toggle holds each value for at least two
``clk`` cycles. The KV writer raises a later write error two cycles after the
first. The intake, the key check and the drain's saturation flag merge an
event in the cycle after their last toggle into that toggle, because their
bits are sticky. Both ends of every handshake are cleared by either
reset, which is possible because the clocks are synchronous.

10 Resets
=========

``rst_n`` (core) and ``cfg_rst_n`` (configuration) are active low and
synchronous, asserted for at least 4 ``clk`` and 2 ``cfg_clk`` cycles. Each is
registered once at its port and its domain resets from that copy. The
handshake output registers (``wgt_ready``, ``act_ready``, ``qry_valid``,
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready``, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid``)
also take the port value, so they are low from the first edge that samples
the reset. A transfer that completes on that edge is dropped with the rest of
the pending work. What each reset does on its own is given below.

=================  ==================================================  ==============================================
Reset alone        Clears                                              Keeps
=================  ==================================================  ==============================================
Core               Pass, layer and stream state, skid FIFO and half    Contents of all 15 macros (state, step and
                   flags, position, ``STATE_VALID`` and ``UNFRAMED``,  page tables included), configuration
                   pending table accesses, page lookups, outstanding   registers, W1C bits of ``STATUS``, ``irq``
                   write count, the core end of every handshake
Configuration      ``RUN``, ``IRQ_ENABLE``, ``KV_ATTR`` (to its reset  The core datapath and the layer in progress,
                   value), W1C bits of ``STATUS``, ``irq``, the slave  the layer's own ``KV_ATTR`` copy, the
                   state, both ends of every handshake                 position, ``UNFRAMED``, the contents of all
                                                                       macros
=================  ==================================================  ==============================================

The system resets both stream sources, the query receiver and its side of
``m_axi`` with ``rst_n``. The first weight beat after a core reset is the
first header beat of a layer's first pass, and the first activation beat
starts vector 0. Because a core reset can cut a position advance short,
software writes ``POSITION`` and seeds the cosine-sine state after every
core reset. A ``POSITION`` write sets ``STATE_VALID`` again. ``RUN`` survives
the core reset, so software clears it before the reset and sets it after
these writes, to keep the first layer from starting without them.

While the registered core reset is high, configuration accesses to core
resources (``POSITION``, the state and step tables and ``PAGE``) complete
with SLVERR and read data 0, and a write is not applied. The core applies no
write once it sees the registered core reset. From release 1.6 on, a write
already in flight when the core reset asserts is answered OKAY where the core
made it before it saw the reset and SLVERR where it did not, and a read in
flight completes with SLVERR (section 20 and Poteau-QKV Interface,
section 7.4). The local registers answer normally during a core reset, and
``STATUS.CORE_RESET`` reads 1. An address outside the register map answers
SLVERR at any time.

A configuration reset alone holds the slave's handshake outputs low and
drops an access in flight without a response. In releases 1.0 to 1.3 a
table, page or position access that had already reached the core is either
applied whole or not at all. From release 1.4 on the edge at which the
reset is seen fixes the outcome, and ``STATUS.CFG_DROP`` records a write
left waiting (section 18 and Poteau-QKV Interface, section 8.6). The core finishes the layer in progress on its copy, and the next layer
waits for ``RUN``.

11 Modes and scan
=================

The block has the two modes listed below.

=========  ================================  ===========  ============================
Mode       Clocks                            ``scan_en``  Port budgets
=========  ================================  ===========  ============================
``func``   ``clk`` 709 ps, ``cfg_clk``       0            Section 15
           1,418 ps
``shift``  Both 10 ns (100 MHz) from the     1            5 ns on every port
           tester, rising edges aligned
=========  ================================  ===========  ============================

Every flip-flop is a scan flop. Synthesis maps to plain flip-flops, and
layout replaces each by its scan twin once the outline stands, stitches the
chains after the first placement and orders them again once the clock trees
are built. The scan ports ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``
are declared in the RTL, which uses ``scan_en`` only as the test enable of
every ICG and ties ``scan_out`` low until layout connects it. The chains follow the rules below.

* There are 8 chains, from ``scan_in[c]`` to ``scan_out[c]``, each ending in
  its own output buffer. Their lengths differ by at most one flop, so they are
  balanced well within 5%. They hold 1,601 or 1,602 flops in release 1.0 and
  1,603 or 1,604 in release 1.1.
* Chains are first ordered by placement. The ``cfg_clk`` flops come first,
  then the ``clk`` flops, each domain in a serpentine over horizontal strips
  8.64 um high from the north edge, so a chain changes clock at most once.
* After the clock trees are built, the flops inside each chain are taken
  again leaf by leaf of the tree. A chain keeps its flops, its lockup latch
  and the first and last flop of each domain. This is done because a shift
  hop between two leaves carries their skew and often needs a hold buffer,
  where a hop within one leaf does not.
* The kit's scan flops have only a QN output and no reset, so each flop's
  ``SI`` is driven from the previous flop's ``QN`` and the chains invert.
  Resets are synchronous for the same reason.
* Where a chain passes from one clock tree to the other, a lockup latch
  (``DLLx1_ASAP7_75t_L``) on the earlier flop's clock holds the bit for half
  a cycle.
* Each ICG has its test enable on ``scan_en``, so every clock gate is open
  during shift.

12 Sizing
=========

``LANES`` = 64 was chosen from the first synthesis of the full design at 64
lanes (run 1, commit ``543c391``), which gave 55,618 cells (42,616 logic,
12,978 registers, 9 clock gates and 15 macros) and 8,285 um2 of standard
cells. The RTL was frozen at commit ``936c3f2``, and the area report of its
synthesis (run 2) gives the figures below, which are kept as the record of
the freeze.

=================  ========  ===========
Class              Cells     Area (um2)
=================  ========  ===========
Logic              40,366    4,363
Registers          12,806    3,738
Clock gates        9         2
Macros             15        7,157
Standard cells     53,181    8,103
=================  ========  ===========

The macro area here is that of the Liberty views, and the floorplan uses the
7,365 um2 of the LEF footprints. The 9 clock gates are the 4 shadow gates,
3 header capture gates, the drain datapath gate and the configuration
register gate.

After the freeze the RTL was changed (commit ``020a236``) to report framing
loss and a third address key, as the Poteau-QKV Interface gives in section 8.
Its netlist, as the sign-off of run 13 (commit ``5a1eb80``) counts it, has
54,092 cells and 12,814 registers, with 9,115.6 um2 of standard cells at the
size of their scan twins.

Release 1.1 adds the saturation status of the Poteau-QKV Interface, section
8.5, as an ECO on release 1.0's layout. Its synthesized netlist has 53,589
cells and 12,826 registers, and the ECO adds 317 cells to the layout and
removes 4, for 62,188 placed cells (run 21). The Poteau-QKV Integration
Notes, section 9.1, give the ECO.

The specification estimates about 80,000 placed cells. The placed design of
run 13 holds 61,875 cells, with scan flops, port buffers, hold buffers and
repair buffers, so even the largest accepted lane count stays about 23% below
the estimate. A lower lane count would only move further away, and the
design is neither padded nor cut to reach the estimate. Every cell serves the
function, but for the spare cells of release 1.3 (section 17), which serve
later fixes.

13 Floorplan
============

13.1 Outline
------------

The outline is an L in a bounding box of width W and height H = W / 1.6. The
DMA engine's notch takes the northeast corner, 0.40 W wide and 0.45 H high.
The core is inset from the die by a margin m = 1.08 um (four rows and twenty
sites). With a notch of a W by b H, the core area of the L is

``A = (1 - a*b) / 1.6 * W^2 - 2*m*(1 + 1/1.6)*W + 4*m^2``

A was set to the cell and macro area over a starting utilization of 63%,
with flip-flops counted at the size of their scan twins, and the core corners
were snapped to sites and rows. The outline was fixed so at RTL freeze from
the netlist of commit ``936c3f2`` (floorplan report), and the floorplan stage
now reads the frozen box and notch from its settings and reports the
utilization. A later netlist changes only the utilization. The table below
gives the outline of the trial netlist (run 1, commit ``543c391``), the
outline frozen from the netlist of the RTL freeze (run 2, commit
``936c3f2``), and the current netlist on the frozen outline (run 13, commit
``5a1eb80``).

==========================  ====================  ====================  ====================
Quantity                    Trial netlist         RTL freeze            Current netlist
==========================  ====================  ====================  ====================
Standard cells (scan size)  9,231 um2             9,036 um2             9,115.6 um2
Macros (LEF)                7,365 um2             7,365 um2             7,365 um2
Box W x H                   230.148 x 143.910 um  228.798 x 143.100 um  228.798 x 143.100 um
Notch                       92.070 x 64.800 um    91.530 x 64.530 um    91.530 x 64.530 um
Die area of the L           n/a                   26,835 um2            26,835 um2
L core area                 26,351 um2            26,036 um2            26,036 um2
Starting utilization        63.0%                 63.0%                 63.3%
==========================  ====================  ====================  ====================

After routing, the cells and macros of run 13 fill 66.3% of the L core.

The notch is 0.40 W by 0.45 H to within the row and site grid. It holds no
rows, a hard placement blockage, a routing obstruction on every routing layer
and no power grid.

13.2 Macro placement
--------------------

The macros are placed from the data flow. Fakeram pins lie on one side edge
on M4, so each macro is mirrored to face the logic that it serves, with a
channel of 12 um in front of its pins and a halo of 2 um around it. Origins
lie on multiples of both the row height and the M4 pitch (2.16 um), so the
pins meet the M4 tracks. The placement is listed below.

=====================  =================================================  =============
Macros                 Place                                              Pins face
=====================  =================================================  =============
Skid FIFO (2)          Stacked in the southwest corner at the west edge   East, intake
Activation (2)         North edge of the west leg, beyond the intake      Each other,
                       channel                                            loader
Rotary tables (6)      Two stacks of three on the south edge, either      Each other,
                       side of the drain at the inner corner of the L     drain
Query (2)              South edge, west of the tables                     Each other,
                                                                          stream reader
Page table (1)         South edge, east of the tables                     East, writer
KV staging (2)         Stacked on the south edge, east of the page table  West, writer
=====================  =================================================  =============

13.3 Pins
---------

Every signal pin is on the west edge, the south edge or the north edge of the
west leg, and none is on the east edge or the notch edges. The pin edges are
listed below.

=====================  ================================================  =====  ============
Edge                   Ports                                             Count  Layers
=====================  ================================================  =====  ============
West                   Weight stream, in front of the skid FIFO          515    M6
West                   Activation stream, north of the FIFO              131    M4 and M6
South                  Query stream, in front of the query macros        67     M5 and M7
South                  AXI4 master, from the page table to the east end  357    M5 and M7
North of the west leg  Scan ports, clocks and resets, AXI4-Lite and      134    M5 and M7
                       ``irq``, west to east
=====================  ================================================  =====  ============

The weight pins use M6 alone because an M4 pin in front of the FIFO would
meet the macro's M4 obstruction at once.

13.4 Power grid and layers
--------------------------

The grid is listed below. Straps on M8 and M9 carry only supply, and the
block's supply pins are its M9 straps. No grid shape lies in the notch, and
the floorplan stage stops if one does.

=====  ========================  ==========  =========
Layer  Use                       Width (um)  Pitch (um)
=====  ========================  ==========  =========
M1     Rails on the cell rows    0.018       Row
M2     Rails on the cell rows    0.018       Row
M4     Macro supply pins         Kit         Kit
M5     Straps                    0.120       5.4
M6     Straps                    0.288       5.4
M8     Supply straps             1.600       21.6
M9     Supply straps and pins    1.600       21.6
=====  ========================  ==========  =========

Every macro has M5 straps of its own (0.120 um wide at a 1.08 um pitch),
tied to its M4 supply bars and to the core's M6 straps. The six rotary tables
(``fakeram7_64x21``) draw about as much as a large macro on a small
footprint, so they have a grid of their own above these straps, listed
below. It takes their current straight up to the core's M8 straps, with vias
at a cut pitch of 0.114 um from M6 up.

=====  ========================  ==========  =========
Layer  Use                       Width (um)  Pitch (um)
=====  ========================  ==========  =========
M6     Straps over each table    0.288       2.7
M7     Straps over each table    0.544       2.688
=====  ========================  ==========  =========

Tap cells stand every 25 um. Signals use M1 to M7, with routing on M2 to M7
and clock wires on M4 to M7. Static IR drop is at most 3% of the supply on
each rail. The sign-off analysis takes each macro's power from its typical
Liberty view, as section 8 describes, so the drops that it reports are
estimates.

14 Clock trees
==============

Each clock port roots its own tree, built with ``BUFx12f_ASAP7_75t_L`` at the
root and ``BUFx4f``, ``BUFx6f`` and ``BUFx12f`` below it, to a skew target of
30 ps. The tree of ``clk`` passes through the 8 core clock gates and that of
``cfg_clk`` through the register gate, so each gated branch is part of its
clock's tree. The SRAM clock pins are taken off the nets before the
trees are built, because the tree builder would otherwise give the macros a
tree of their own that runs ahead of the registers. Each pin then gets a
clock buffer of its own, driven from the register tree two levels above the
leaf of its own branch that lies nearest the macro (setting
``sram_clock_lead``, 2), so a gated clock stays gated. The macros are thus
clocked earlier than the registers that drive their inputs. Their typical
views ask 50 ps of input hold at every corner, and the earlier clock turns
that requirement into slack instead of hold buffers. The spread of clock arrival
over registers and SRAM clock pins is wider than the skew among the
registers for the same reason.

The port budgets count from the mean clock arrival at the registers, which
the constraints measure on the built tree. A port register whose clock
arrives near the mean therefore sees its whole budget. Skew, slack and the
clock arrival at the port registers are measured at sign-off and kept in the
run records rather than here.

15 Port budgets and margins
===========================

The port budgets are the specification's, in mode ``func``. Each leaves the
period minus the budget minus the setup uncertainty of 21 ps for the path
between the pin and its register at the port. The late derate of 5% applies
to that path, so its nominal delay, including setup time or clock to output,
must stay under the remainder divided by 1.05. The paths are listed below.

==========================  =======  ===============================================  =========  =======
Ports                       Budget   Register at the port                             Remainder  Nominal
==========================  =======  ===============================================  =========  =======
``wgt_*`` inputs            390 ps   Port register of the weight intake               298 ps     284 ps
``wgt_ready``               390 ps   Its own output register                          298 ps     284 ps
``act_*`` inputs            320 ps   Beat register of the loader and its control      368 ps     350 ps
``act_ready``               320 ps   Its own output register                          368 ps     350 ps
``qry_ready``               285 ps   Output register enables and the skid queue       403 ps     384 ps
``qry_*`` outputs           285 ps   Output registers                                 403 ps     384 ps
``m_axi_*`` inputs          355 ps   Channel heads, valid flags and counters          333 ps     317 ps
``m_axi_*`` outputs         355 ps   Valid registers, and two-entry queues through    333 ps     317 ps
                                     one select
``rst_n``                   355 ps   Reset register and handshake output registers    333 ps     317 ps
``s_axil_*`` and ``irq``    709 ps   Slave registers on ``cfg_clk`` (1,418 ps)        688 ps     655 ps
``cfg_rst_n``               355 ps   Reset register on ``cfg_clk``                    1,042 ps   992 ps
==========================  =======  ===============================================  =========  =======

The scan ports have 355 ps in mode ``func``, where ``scan_en`` is held at 0.
Drivers are ``BUFx2_ASAP7_75t_L`` and loads are 5 fF. Hold uncertainty is
8 ps, with 5% OCV. In mode ``shift`` every port has 5 ns of the 10 ns period.

The other margins derived in this specification are gathered below.

======================================  ==============================================  =======
Margin                                  Value                                           Section
======================================  ==============================================  =======
Stream cycles under the 100,000 limit   1,552 cycles at 64 lanes                        1
Header bits unused                      119 at 64 lanes                                 4.2
Drain latency under the limit of 11     0 edges (word B at 11)                          5.2
Advance end before the next state read  More than 1,800 edges                           5.3
Skid FIFO entries never used            2 of 64                                         6
Starting utilization                    63.3% against 63% (run 13, commit ``5a1eb80``)  13.1
======================================  ==============================================  =======

16 Speed grade at 1.5 GHz
=========================

A second speed grade of the block runs ``clk`` at 666 ps (1.5 GHz) and
``cfg_clk`` at 1,332 ps, divided from the same source with aligned rising
edges. Its function is that of release 1.1, the RTL of release 1.0 with the
saturation status of the Poteau-QKV Interface, section 8.5, so a layer still
takes 98,792 cycles at 64 lanes, and the same layer takes 6.5% less time.
The grade is a layout of its own from synthesis on, built in
``build/1p5ghz``, and its netlists are proven equal to the same RTL. It keeps
the outline, the pins, their order and layers, and the macro placement of
release 1.0, so it drops into the same place in the NPU core. Its sign-off
configuration is ``signoff/poteau_qkv_1p5ghz.toml``, with the grade's own
locked limits.

16.1 Clocks and port budgets
----------------------------

The functional constraints are the release's file, read with the grade's
period. The stream and AXI4 budgets are the same absolute times as at
709 ps, so the core-clock ports keep 43 ps less for their own paths, and the
configuration slave and ``irq`` keep half of the ``cfg_clk`` period, 86 ps
less than before. The remainders, worked out as in section 15, are listed
below.

==========================  =======  =========  =======  ====================
Ports                       Budget   Remainder  Nominal  Remainder at 709 ps
==========================  =======  =========  =======  ====================
``wgt_*``                   390 ps   255 ps     243 ps   298 ps
``act_*``                   320 ps   325 ps     310 ps   368 ps
``qry_*``                   285 ps   360 ps     343 ps   403 ps
``m_axi_*`` and ``rst_n``   355 ps   290 ps     276 ps   333 ps
``s_axil_*`` and ``irq``    666 ps   645 ps     614 ps   688 ps
``cfg_rst_n``               355 ps   956 ps     910 ps   1,042 ps
==========================  =======  =========  =======  ====================

Mode ``shift`` is unchanged, and the uncertainties stay 21 ps for setup and
8 ps for hold.

16.2 Netlist and floorplan
--------------------------

At 666 ps every endpoint that fails on release 1.1's layout lies in a local
multiply or add stage: the lanes' ``product`` and ``accumulator``, and the
drain's ``rotate_low_*``, ``rotate_high_*`` and ``requant_low`` and
``requant_high``. The gather into the drain keeps more than 80 ps, and no
failing path passes a macro or the bend, so the macro placement stays. The
levers are taken in this order, each only as far as slack asks for it:
synthesis at the grade's period, SLVT cells in the cones of these endpoints,
and an earlier clock at launch registers that have room on their input side
(``operand_*``, ``coefficient_*``, ``weight_lane``). A launch register's
clock may move earlier by at most its FF hold slack less the flow's 5 ps,
because the worst FF hold paths are scan paths between these registers.

The grade's synthesis also holds the registers of the broadcast, freeze and
stall networks to 47 sinks, one under the limit of 48 for the scan input
that layout adds. Its netlist is compared with that of release 1.1 below.

=================  ==================  ==================
Class              Release 1.1         Grade
=================  ==================  ==================
Logic cells        41,080              44,477
Registers          12,826              12,826
Standard cells     53,915              57,312
Area (um2)         8,138               8,468
=================  ==================  ==================

The outline is frozen, so the starting utilization of the grade is a
measured figure, 64.4% against release 1.0's 63.3%, and the floorplan check
holds the grade to its own figure within 0.5%. The layout keeps every port
buffer, because setup repair at 666 ps otherwise joined logic straight to
two port nets.

16.3 Power
----------

The power and IR checks add 1.6 mW for each 256x64 or 64x256 macro and
0.54 mW for each smaller macro, the figures of section 8 scaled by
709/666. The testbench runs the workload at the grade's clocks, so the
workload's energy is that of 666 ps, and it may exceed that of release 1.1
(8,847 nJ) by at most 5%, 9,290 nJ. SLVT cells, upsizing and hold buffers
are therefore spent only where slack asks for them.

17 Spare cells and release 1.3
===============================

Release 1.3 is the 1.41 GHz block laid out again with spare cells, so that
later fixes can be made in the metal layers alone. Its function is that of
release 1.1, the RTL of release 1.0 with the saturation status of the
Poteau-QKV Interface, section 8.5, synthesized at 709 ps and 1,418 ps, so
its netlists are proven equal to the same RTL and its testbench is the
locked one. The twelve registers of ECO 1 are now part of synthesis and hang
on a clock tree built for them. The layout is built from synthesis on in
``build/spares``, by the same flow scripts and constraint files as the other
layouts, with the settings of release 1.3 and its spare stage turned on. It
keeps the outline, the pins, their order and layers, and the macro placement
of release 1.0. Its sign-off configuration is
``signoff/poteau_qkv_spares.toml``, with its own locked limits, which are
those of release 1.0 and a workload energy of at most 9,024 nJ, 2% over
release 1.1's 8,847 nJ. Release 1.3 replaces release 1.1 as the 1.41 GHz
layout for new tape-outs.

17.1 Fixes and the spare mix
----------------------------

The spare mix is counted from two fixes taken from the known weaknesses of
the block. Fix 1 was later made as ECO 2 in a different form, whose count is
given in section 18.1; the mix below is that of the first count, to which
release 1.3 was laid out. The first drops a page-table or position access that has already
reached the core when a configuration reset asserts, and records the drop in
the slave. The second reads the page table again for a pass that follows a
``PAGE`` write within one address key, instead of at the next key. Their
cells are listed below.

=====================================  ==========================================  ======================
Change                                 Logic                                       Cells
=====================================  ==========================================  ======================
Fix 1, page write port of the KV       Pending page write cleared and the macro    2 INV, 2 NOR2
writer                                 write enable gated by the registered
                                       configuration reset
Fix 1, position write                  Position write gated by the same reset      1 INV, 1 NOR2
Fix 1, reset net                       Configuration reset carried from the        2 BUF
                                       table unit to the KV writer
Fix 1, slave                           Sticky drop flag set by the reset in the    1 ``cfg_clk`` register,
                                       core-wait state, read through ``STATUS``    1 NAND2, 1 INV, 1 AO21,
                                                                                   1 AO22
Fix 2, KV writer                       Flag set by a page write and cleared by a   1 ``clk`` register,
                                       lookup, and a lookup started by the flag    2 INV, 2 AO21
                                       at the next pass boundary
=====================================  ==========================================  ======================

Fix 1 takes 4 inverters, 3 NOR2, 1 NAND2, 1 AO21, 1 AO22 and 2 buffers
outside its register, and fix 2 takes 2 inverters and 2 AO21 beside its
register. A grid group holds the larger count of each type, so that any one
group can make either fix, with one OA21 for the dual form of a gate and a
second register, so that a fix can also delay a control by one cycle. Every
group ties its inputs through a tie cell of its own. The contents are listed
below.

=================================  =====  ============  ===================================
Cell                               Count  Width (um)    Use
=================================  =====  ============  ===================================
``SDFHx1_ASAP7_75t_L``             2      1.350         Register, delay by one cycle
``INVx1_ASAP7_75t_L``              4      0.162         Inverting a control
``NAND2x1_ASAP7_75t_L``            1      0.324         Gating
``NOR2x1_ASAP7_75t_L``             3      0.324         Gating
``AO21x1_ASAP7_75t_L``             2      0.324         Set and hold terms
``OA21x2_ASAP7_75t_L``             1      0.378         Dual of AO21
``AO22x1_ASAP7_75t_L``             1      0.486         Selecting between two values
``BUFx2_ASAP7_75t_L``              2      0.270         Buffering a net over a short distance
``TIELOx1_ASAP7_75t_L``            1      0.162         Tie of the group's inputs
=================================  =====  ============  ===================================

A group is 6.858 um wide and one row high, 1.85 um2. Grid groups hold
``clk`` registers only. The ``cfg_clk`` domain holds about 145 registers,
all in the configuration slave, and fix 1 takes one of them, so each
``cfg_clk`` spare position holds one register with its own tie cell and
stands in the slave's region. The slave's combinational spares come from the
grid groups, which reach every row site.

Every spare register is a scan flip-flop on its domain's clock tree and on a
scan chain, with its scan enable on ``scan_en`` and only its data input
tied, so the chains shift through it and stay within one flop of each other.
Combinational spares have every input tied and their outputs open. The flow
places every spare fixed and neither resizes nor removes a combinational
spare or a tie cell.

17.2 Placement
--------------

The spare stage runs after the first global placement and ahead of scan
stitching. It finds the rows, the macros' halos, the pin channels and the
slave's region by query, and places each group on one row, on the site
grid, clear of the notch, the halos and other fixed cells. The groups are
placed in three steps.

* A grid of 25.2 um over the core of both legs, below 18 um times the square
  root of 2, so that a site between four grid groups lies within the stage's
  aim of 18 um. A point that falls in a macro, a halo or a pin channel moves
  to the nearest free spot within a third of the pitch, or is dropped.
* A pin channel is the strip of 12 um in front of a macro's pin edge, as
  long as the macro. Strips of facing or stacked macros on one centre line
  form one channel. A channel deeper than 20 um takes groups on its centre
  line, at most 20 um apart.
* Where a row site is still more than 18 um from a group, a group goes on
  the free spot nearest that site, until every site is within the aim.

The slave's region is the box that holds the central 90% of the slave's
registers along each axis. The few registers drawn out towards the AXI4-Lite
pins stay outside it, so that the spares, and with them the ``cfg_clk``
tree, do not spread over the empty part of the slave's bounding box. The
``cfg_clk`` spares take a grid of the same pitch over the region, and gaps are
filled as above.

The outline is frozen, so the starting utilization of release 1.3 is a
measured figure: its netlist, the spare cells and the macros fill 63.6% of
the L core, against release 1.0's 63.3%. The floorplan check holds release
1.3 to that figure within 0.5%.

17.3 Metal-only changes
-----------------------

A metal-only change on release 1.3 keeps every cell, tap and fill cell in its
place and changes wires and vias only, so its sign-off configuration keeps
``base_layers`` with the ports, pins and outline. It may connect a spare's
inputs and outputs, take an input off its tie net, and reroute nets on M2
to M7. A spare register used by a fix changes only its data connection and
keeps its clock, scan input and scan enable, so it stays testable and the
chains keep their order. The grid leaves room for such a change: the global
route of release 1.3 has no overflow, and at least 15% of the tracks on M2,
M3 and M4 are free around each group.

The project's spare check measures these targets on the routed design, as
listed below.

======================================  ======================================
Target                                  Bound
======================================  ======================================
Spare share of the standard-cell area   0.5% to 2%
Row site to a full ``clk`` group        At most 20 um, every site
Slave region site to a ``cfg_clk``      At most 20 um, every site
spare register
Spare inputs                            None floating, ties of the own group
Spare scan enables                      On ``scan_en``
Free tracks around each group           At least 15% on each of M2, M3, M4
Global-route overflow                   None
======================================  ======================================

18 ECO 2 and release 1.4
========================

ECO 2 makes fix 1 of section 17.1 on release 1.3's routed layout in the
metal layers alone, and release 1.4 is its result. Once the core sees the
registered configuration reset, no ``PAGE``, ``POSITION``, state-table or
step-table write is applied, and ``STATUS.CFG_DROP`` (bit 7) records a write
that the slave had taken and still waited for when the reset came
(Poteau-QKV Interface, section 8.6). No port is added or changed. Release
1.4 keeps every cell, tap and fill cell of release 1.3 in its place, with
its outline, pins and pin order, and changes only wires and vias. Its
sign-off configuration is ``signoff/poteau_qkv_eco2.toml``, with its own
locked limits, which are those of release 1.3 with no cell added, removed,
moved or resized and release 1.3's base layers kept. Release 1.4 replaces
release 1.3 as the 1.41 GHz layout for new tape-outs.

18.1 Logic and spare cells
--------------------------

Only the write itself is gated in the core. Each request still completes and
toggles its acknowledge, so the slave's handshake stays aligned with the
core's and the first access after the reset is served. The slave's flag is
set by the reset in the decode or core-wait state of a write to a core
resource, and by a configuration reset during a core reset. Neither reset
clears it. The count of fix 1 is redone for this logic below.

=====================================  ==========================================  ======================
Change                                 Logic                                       Cells
=====================================  ==========================================  ======================
Page table                             Macro write enable AND the inverted         1 AO21
                                       registered configuration reset
State and step tables                  The access's write flag AND the inverted    1 AO21
                                       reset, where it meets the four table
                                       write enables
Position                               The forwarded write flag AND the inverted   1 AO21, 1 INV
                                       reset, and its complement, where they meet
                                       the position load
Slave, set and hold                    Write in the decode state of a core         1 ``cfg_clk`` register,
                                       access or in the core-wait state (OA21),    1 OA21, 1 NAND2,
                                       W1C of bit 7 (NAND2), the flag from the     1 INV, 1 AO22, 1 AO21
                                       register's inverted output (INV), set or
                                       hold (AO22), set by both resets (AO21)
Slave, read                            Bit 7 of the read data on a ``STATUS``      1 AO21
                                       read
=====================================  ==========================================  ======================

The fix takes 5 AO21, 1 OA21, 1 AO22, 1 NAND2 and 2 inverters beside its
register, 11 cells in all. An AND with the inverted reset is an AO21 whose
OR input stays on its tie. Copies of the inverted configuration reset already
run within 30 um of each core gate, so the two buffers of the first count
are not needed. The slave's six gates come from the one grid group nearest to
the ``cfg_clk`` spare register that holds them all, and each core gate from
the grid group nearest to the pins that it drives. ECO 2 therefore uses four
grid groups and one of the two ``cfg_clk`` spare registers.

18.2 Metal-only change
----------------------

The ECO stage maps the patched RTL's change onto release 1.3's spare cells.
It finds every net that a gate reads by its function over the named
registers, the copy nearest to the spare first, and every pin that moves by
the registers and macros that its cone feeds. It takes a spare input only off
its tie, and a used spare register keeps its clock, scan input and scan
enable, so the chains keep their order and length. The changed nets, the
spare ties among them, are routed in a scratch session in which every other
net is held as special wiring, and their wiring is spliced back into the
DEF, because the router otherwise moves neighbouring nets and clock trunks.
A DEF comparison then shows that no other net's wiring changed. The stage
times the whole design at SS and FF in both modes, with parasitics extracted
as sign-off extracts them, and stops on a negative slack, because no later
stage can add a buffer. An antenna violation would be fixed by a layer
change and a timing miss by a spare buffer or another route.

The routed netlist is proven equal to the patched RTL, the scan shift
simulation runs through all eight chains of the ECO's netlist, and the spare
check reports the spares used and left, the reach of the groups that are
still full and the free tracks around the groups. The reach bound of section
17.3 is the grid's before any change, so after ECO 2 it is reported and not
judged.

19 Clock gating and release 1.5
===============================

Release 1.5 is release 1.4's function with the SRAM clocks and one idle
register bank clock gated, laid out again at 709 ps from synthesis on, and
replaces release 1.4 as the 1.41 GHz layout for new tape-outs. Release 1.5
is commit ``7921a86``. Every port and register value is release 1.4's, cycle for cycle,
in both modes, so release 1.4's testbench (the locked bench with ECO 1's and
ECO 2's patches) runs on it unchanged. The change is the patch
``eco/clock_gating_rtl.patch``, applied on top of ECO 2's patches to a copy
of the sources, so releases 1.0 to 1.4 stay as they are. The layout keeps
release 1.3's outline, pins, pin order, pin layers, macro placement, spare
grid and spare check, so later fixes stay metal-only. Its sign-off
configuration is ``signoff/poteau_qkv_lowpower.toml`` with its own locked
limits: release 1.3's, a workload energy of at most 5,100 nJ, and release
1.4's ports, pins, pin order and outline kept as frozen. The second
configuration ``signoff/poteau_qkv_lowpower_r14.toml`` proves the final
netlist against release 1.4's synthesis (section 19.4).

19.1 SRAM clock gates
---------------------

In release 1.4 the 15 SRAMs are clocked on every cycle, and the kit's views
charge 1.345 pJ on every clock edge whether or not ``ce_in`` is high: 3.79 mW
of each SRAM's 3.92 mW is the internal power of its clock pin. Release 1.5
gives each SRAM wrapper a clock gate of its own, the clock-gate wrapper's
kit cell, enabled by the SRAM's chip enable of that cycle, the same net as
its ``ce_in``, which stays connected, and opened by ``scan_en`` during scan
shift. An SRAM ignores an edge while ``ce_in`` is low, so gating changes no
read, write or output. Read data is used only in the cycle after its read,
and the bench's SRAM models make read data unknown after an edge with ``ce``
low, so release 1.4's bench would show a use of read data that a gated clock
would keep instead.

The clock tree stage takes each SRAM's gate off the tree with its SRAM and
puts it on the SRAM's early tap, two levels of the tree ahead of the leaf
nearest to the SRAM's clock pin, in the place of release 1.4's tap buffer
(BUFx4f). There it drives the SRAM's clock pin and its wire as the buffer
did, so the stage sets it to ICGx4, whose delay and slew into that load
match the buffer's; the wrapper's ICGx1 gives 96 ps and 195 ps at TT. A
repair that buffers the SRAM's ``ce_in`` for hold splits the enable from
``ce_in``; the stage then moves the gate's enable onto the buffered net, so
that the gate and the SRAM see one net (``join_sram_gate_enables``, three
SRAMs in run 41). A check reads the final netlist and fails unless each SRAM
has one gate of drive 4 or more that drives its clock pin alone, with the
SRAM's ``ce_in`` net as its enable (``make lowpower-enable-check``); it fails
on a copy with one gate's enable tied high.

The gates are not in the scan chains, and each opens during shift, so the
eight chains shift as before. Every spare register stays on an ungated branch
of the ``clk`` or ``cfg_clk`` tree, so that a later fix can use it in any
cycle; the enable check traces each spare's clock to its port. Each gate's
enable is known from reset, and the four-state reset test, run on the final
netlist with every gate's output and enable watched, finds none unknown
after the first release of reset (``make lowpower-gated-x``).

Each tap that takes gates has its driver sized one step up the tree's
buffer list, since the tree builder did not see the gates' pins and wires on
its trunk: in run 40, six gates on one BUFx6f tap made the 815 registers
below it 25 ps late.

19.2 Register gate
------------------

The KV writer's pair offsets (768 registers, 1.35 mW in release 1.4) load in
one cycle of two of a KV write, 64 times a layer. They take a gated clock
whose gate is enabled by ``kv_wr_en`` with address bit 0 low, and their
per-entry enables stay. The other register groups are left free: the lanes
load on nearly every cycle of a pass, the weight intake's port register has
no load enable and its distribution root loads in about 94% of cycles, its
header slices and the lanes' shadows are gated already, and every other
group draws under 0.3 mW (Poteau-QKV Design Review, L4).

19.3 Gates and their shares on the workload
-------------------------------------------

The shares below are run 41's, read from the sign-off's activity of the
workload run (74.3 us). An SRAM's enable share is the share of cycles with
``ce_in`` high, and a gate's share is the share of its input clock edges that
reach its output.

================================  =====  =========================================  =======
Gate, group                       Cell   Enable                                     Share
================================  =====  =========================================  =======
Activation half 0                 ICGx4  write or read of half 0                    11.97%
Activation half 1                 ICGx4  write or read of half 1                    0%
Scale bank 0 and bank 1           ICGx4  scale write or read of the bank            2.93% each
Cosine and sine state tables      ICGx4  state read or write                        1.47% each
Query half 0                      ICGx4  query write or read of half 0              0.49%
Query half 1                      ICGx4  query write or read of half 1              0%
KV staging half 0                 ICGx4  KV write or fetch of half 0                0.24%
KV staging half 1                 ICGx4  KV write or fetch of half 1                0%
Step tables, cosine and sine      ICGx4  step read or table write                   0.12% each
Skid FIFO macros 0 and 1          ICGx4  FIFO write or read                         0.12% each
Page table                        ICGx4  lookup or configuration access             under 0.01%
Pair offsets, 768 registers       ICGx3  ``kv_wr_en`` with address bit 0 low        0.06%
================================  =====  =========================================  =======

The second halves of the three ping-pongs see no access on the workload
(one vector, one layer). Summed over the 15 SRAMs the enables are high in
0.22 of one SRAM's cycles. The layout sizes the register gate, as it sizes
the nine gates of releases 1.0 to 1.4.

None of the gates' enables has an input port in its cone in the same cycle:
each is computed from registers, as the final netlist shows
(``make lowpower-enable-ports``, which names the port on a copy with one
gate's enable on ``wgt_valid``). The skid FIFO's write follows ``wgt_valid``
through the registered ``port_valid``, the query read follows ``qry_ready``
through the credit count, and the staging fetch follows the AXI4 channels
through its pending counts, so no enable is a port path and none is computed
a cycle early. Each gate's enable is timed by the sign-off as the gate's
setup and hold check.

19.4 Proofs
-----------

The final netlist is proven equal to the patched RTL's synthesis (sign-off
``equiv``), to the patched RTL (sign-off ``rtl``) and, by the project's
equivalence step, to the patched RTL again. The sign-off's equivalence with
release 1.4's synthesis compares every SRAM input pin, the clock included,
and folds a clock gate into an enable only for flip-flops, so its 15 SRAM
clock points would differ in every cycle with no access. In that proof
(``signoff/poteau_qkv_lowpower_r14.toml``, run with ``--only equiv``) the
SRAM gates' enables are held at 1 as inserted logic, with the reason that an
SRAM ignores an edge while its ``ce_in`` is low, and the enable check above
shows that each gate's enable is its SRAM's ``ce_in`` net. The register gate
is proven as an enable.

19.5 Power
----------

The power by class below is release 1.4's in run 37 and release 1.5's in
run 41, on the workload at TT. The SRAM class holds the SRAMs' views with
their leakage, and the assumed SRAM power is the 13.5 mW that the sign-off
adds to the SRAMs on top of their views (section 8). Both are estimates on
the kit's typical-only views, which charge the clock pin on every edge: a
compiled SRAM that stops its own clock while its enable is low would save
less than the 56 mW below, while the tree and register savings stay.

=============================  ============  ============  ==========
Class, mW at TT                Release 1.4,  Release 1.5,  Change
                               run 37        run 41
=============================  ============  ============  ==========
SRAM views, leakage inside     58.86         2.78          -56.08
(of it leakage)                (1.93)        (1.93)
Assumed SRAM power             13.50         13.50         0
Registers                      23.24         22.03         -1.21
Clock tree and gates           7.77          6.95          -0.82
Hold buffers                   1.94          0.93          -1.01
Other logic                    14.45         14.49         +0.04
Total                          119.76        60.68         -59.09
Workload energy                8,896 nJ      4,507 nJ      -4,389 nJ
=============================  ============  ============  ==========

The SRAM gates remove 56.1 mW, the internal power of the SRAM clock pins in
the cycles without an access. The pair offsets' registers fall from
1.35 mW to 0.003 mW, and the registers as a class by 1.2 mW. The tree loses
the 15 tap buffers and gains the gates. Release 1.5 needs 2,651 hold
buffers against release 1.4's 4,589, since its SRAM clocks come 5 to 34 ps
earlier at SS. The energy of 4,507 nJ lies 593 nJ under the bar of
5,100 nJ. The tables of ``runs/lowpower.rst`` give each SRAM's and each
gate's figures.

20 Writes at a core reset and release 1.6
=========================================

Release 1.6 is release 1.5's function with one change at the core reset,
laid out again at 709 ps from synthesis on with release 1.5's settings, and
replaces release 1.5 as the 1.41 GHz layout for new tape-outs. The change is
the patch ``eco/core_reset_rtl.patch``, applied on top of release 1.5's
patches to a copy of the sources. Release 1.6 keeps release 1.5's outline,
pins, pin order, pin layers, macro placement, spare grid and clock gates. Its
sign-off configuration ``signoff/poteau_qkv_corereset.toml`` takes release
1.5's locked limits and times the paths between ``clk`` and ``cfg_clk`` with
the arrival window of section 20.2.

20.1 Writes in flight at a core reset
-------------------------------------

In releases 1.0 to 1.5 the state and step tables' write enable and the page
table's write enable were gated by the registered configuration reset alone,
and the core could still make a write one edge after its registered core
reset rose. The slave answered SLVERR for every access that it still waited
for when it saw the core reset, because that reset clears both ends of the
handshake, whether or not the core had made the write. Release 1.6 gates both
write enables with the registered core reset as well. The core also changes
a toggle at every edge at which it writes a table, the page table or the
position for the slave, and only the configuration reset clears it. The
slave keeps the toggle's value from the edge at which it sends the request,
and when the core reset ends the wait it answers a write OKAY if the toggle
has moved since and SLVERR if it has not. Reads keep SLVERR with data 0.
The outcome at each reset edge is given in the Poteau-QKV Interface,
section 7.4. The change adds two registers, the toggle and the slave's copy.

20.2 cfg_clk arrival window
---------------------------

Both clocks are created at their pins. The functional constraints of release
1.6 accept ``cfg_clk`` at its pin from 20 ps before to 70 ps after ``clk``
at its pin, and widen the uncertainty of the paths between the two clocks
by that window in the direction that each check loses. The paths inside one
clock keep the specified uncertainty. The window and the parent's part in it
are given in the Poteau-QKV Integration Notes, section 3.
