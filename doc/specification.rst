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
                       counter, framing check, header capture, distribution root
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
                       (``fakeram7_256x32``), AXI4 write master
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

Each lane has a scale of 21 bits: an unsigned 16-bit multiplier ``m`` (bits
15:0) and a 5-bit shift ``s`` (bits 20:16). The requantizer forms the 44-bit
signed product ``p = sum * m`` and shifts it right arithmetically by ``s``
with round to odd: the shifted value is taken toward minus infinity and its
least significant bit is ORed with the OR of the dropped bits. The result is
saturated to 18 bits signed, ``[-131072, 131071]``, and carries 4 fraction
bits. Round to odd with 4 spare bits makes the later round half to even
exact, so a pass-through row equals one rounding of ``sum * m / 2^(s+4)``.
For example a sum of 81 with ``m = 1`` and ``s = 1`` gives 41 (40.5 rounded
to odd), and the final value is 3.

3.3 Rotator
-----------

Lanes ``2p`` and ``2p+1`` of a lane group hold dimensions ``i`` and ``i+64``
of one head, with ``i = i0 + p`` where ``i0`` is the group's first frequency
index. Their requantized values ``x`` and ``y`` are rotated by the cosine
``c`` and sine ``s`` of frequency ``i`` (signed 21 bits, 19 fraction bits):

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

where ``rne19`` rounds half to even by 19 bits and the result is saturated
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

The descriptor of a lane group has the fields below.

=========  ======  ===========================================================
Bits       Field   Meaning
=========  ======  ===========================================================
1:0        kind    0 query, 1 key, 2 value, 3 value
5:2        head    Query head 0 to 15, or key-value head 0 to 3
11:6       i0      First frequency index; pair ``p`` uses ``(i0 + p) mod 64``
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

truncated to 40 bits, where ``PAGE`` is the page table (entries of 28 bits,
bits 27:0 of each word), ``pos`` is the position that the pass carries and
``LAYER_SHIFT`` is a configuration field (default 14). Writes are issued in
the order written to staging. Up to 16 writes may be outstanding.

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

The drain selects pair ``p`` of group ``g`` at edge ``6 + 16g + 2p`` after the
pass boundary (the acceptance of the pass's last beat). The table below gives
the stage of every operation relative to the edge ``t`` at which the pair
sequencer selects a pair.

======  ===================================================================
Edge    Operation
======  ===================================================================
t       Pair sequencer register holds (g, p); scale read for x issued
t+1     Group gather register (8-to-1); scale read for y issued
t+2     Drain gather register (4-to-1); scale of x registered
t+3     Requantizer stage 1 of x; scale of y registered
t+4     Requantizer stage 2 of x; stage 1 of y; cosine and sine read issued
t+5     Rounding and saturation of x; stage 2 of y; cosine and sine read data
t+6     Rounding and saturation of y; cosine and sine registered
t+7     Rotator stage 1 of a
t+8     Rotator stage 2 of a; stage 1 of b
t+9     Rounding of a into byte p of word A; stage 2 of b
t+10    Rounding of b into byte p of word B; word A written (p = 7)
t+11    Word B written (p = 7)
======  ===================================================================

The cosine and sine are read one edge ahead of need and registered before
the rotator, so that the macro's clock-to-output time does not feed a
multiplier. A word is written to its SRAM at the edge given, so word A of a group is
written 10 edges and word B 11 edges after the group's last pair is selected.
This meets the specification's limit of 11 with no spare stage. Counted from
the pass boundary, word A of group ``g`` is written at edge ``30 + 16g`` and
word B at ``31 + 16g``.

5.3 Counts after a pass boundary
--------------------------------

The interface document gives the fixed counts from a pass boundary to the
first query word on ``qry_data`` and to the first KV ``awvalid``, measured on
the RTL with the receivers ready.

6 Layer start and stalls
========================

The lanes stall only at a layer's first column. The first column of layer
``k`` waits until all of the following hold:

* activation half ``k mod 2`` holds vector ``k``
* every query word of layer ``k-2`` has been accepted on the query stream
* every KV write of layer ``k-2`` has its write response
* the ``RUN`` bit of ``CONTROL`` is set

The header beats of the layer's first pass are captured before the lanes
wait, because the wait is at column 0. While the lanes wait, accepted column
beats fill the skid FIFO (64 entries). ``wgt_ready`` is registered and falls
while at least four entries are free, so the FIFO holds at most 62 beats, and
at most ``H + 62`` beats are accepted while the lanes wait. The FIFO never writes and reads in the
same cycle. Once the layer starts, it is drained with ``wgt_ready`` low and
the port register empty, and the flow state resumes when it is empty. The last
beat of every pass therefore takes the flow path, and every count after a pass
boundary is fixed. The core copies ``KV_ATTR`` at each layer's first column
and uses only that copy until the layer's last write-back.

7 Position
==========

The position is a 16-bit counter in the core. Writing ``POSITION`` seeds it.
It increments at the boundary of a pass that carries the advance flag, before
the next pass takes its copy, and each pass carries the value that it had at
the pass's first column. The cosine-sine table advance runs after that pass's
drain and takes about 140 cycles. The next drain is at least 2,050 cycles
later.

8 Clocks, resets and modes
==========================

``clk`` has a period of 709 ps and ``cfg_clk`` 1,418 ps. Both come from one
source with aligned rising edges, and every path between them is timed as a
synchronous path. Commands and status that cross between them use toggle
handshakes, because a one-cycle ``clk`` pulse can fall between two
``cfg_clk`` edges. Both ends of every handshake are cleared by either reset.

``rst_n`` (core) and ``cfg_rst_n`` (configuration) are active low and
synchronous, asserted for at least 4 ``clk`` and 2 ``cfg_clk`` cycles. Each is
registered once at its port and its domain resets from that copy. The
handshake output registers (``wgt_ready``, ``act_ready``, ``qry_valid``,
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready``, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid``)
take the raw reset in their next state.

A core reset alone clears the core's state and pending work, clears the
position and ``STATE_VALID``, and keeps the SRAM contents and the
configuration registers. The system restarts both stream sources, the query
receiver and its side of ``m_axi`` with it. The first weight beat after a core
reset is the first header beat of a layer's first pass, and the first
activation beat starts vector 0. While a core reset is asserted, and for an
access in flight when it asserts, configuration accesses to core resources
complete with SLVERR.

A configuration reset alone returns the registers to their reset values,
clears ``RUN`` and holds the slave's handshake outputs low. The core finishes
the layer in progress on its copy, and the next layer waits for ``RUN``.

In mode ``func`` both clocks run at their periods and ``scan_en`` is 0. In
mode ``shift`` both run at 10 ns and ``scan_en`` is 1. Every flip-flop is a
scan flop, on 8 chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, balanced
within 5%, with a lockup latch where a chain passes between the clock trees.
Each ICG has its test enable on ``scan_en``.
