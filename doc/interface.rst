==============================
Poteau-QKV Interface
==============================

1 Ports
=======

All ports of ``poteau_qkv`` are listed below. Every port but the AXI4-Lite
slave and ``irq`` is timed on ``clk``.

=======================  =====  =====  ====================================================
Port                     Dir    Bits   Function
=======================  =====  =====  ====================================================
``clk``                  in     1      Core clock, 709 ps (666 ps in the 1.5 GHz grade)
``cfg_clk``              in     1      Configuration clock, twice the ``clk`` period, edges
                                       aligned to ``clk``
``rst_n``                in     1      Core reset, active low, synchronous to ``clk``
``cfg_rst_n``            in     1      Configuration reset, active low, synchronous to ``cfg_clk``
``wgt_valid``            in     1      Weight beat valid
``wgt_ready``            out    1      Weight beat ready (registered)
``wgt_data``             in     512    Weight beat
``wgt_last``             in     1      Last beat of a pass
``act_valid``            in     1      Activation beat valid
``act_ready``            out    1      Activation beat ready (registered)
``act_data``             in     128    Activation beat
``act_last``             in     1      Last beat of a vector
``qry_valid``            out    1      Query word valid
``qry_ready``            in     1      Query word ready
``qry_data``             out    64     Query word
``qry_last``             out    1      256th query word of a layer
``m_axi_awvalid``        out    1      Write address valid
``m_axi_awready``        in     1      Write address ready
``m_axi_awaddr``         out    40     Byte address
``m_axi_awlen``          out    8      Always 0
``m_axi_awsize``         out    3      Always 5 (32 bytes)
``m_axi_awburst``        out    2      Always 1 (INCR)
``m_axi_awcache``        out    4      From ``KV_ATTR``
``m_axi_awprot``         out    3      From ``KV_ATTR``
``m_axi_wvalid``         out    1      Write data valid
``m_axi_wready``         in     1      Write data ready
``m_axi_wdata``          out    256    Write data
``m_axi_wstrb``          out    32     Byte strobes, 8 set
``m_axi_wlast``          out    1      Always 1
``m_axi_bvalid``         in     1      Write response valid
``m_axi_bready``         out    1      Write response ready
``m_axi_bresp``          in     2      Write response, SLVERR or DECERR sets ``AXI_ERR``
``s_axil_awvalid``       in     1      AXI4-Lite write address valid
``s_axil_awready``       out    1
``s_axil_awaddr``        in     12     Byte address
``s_axil_awprot``        in     3      Ignored
``s_axil_wvalid``        in     1
``s_axil_wready``        out    1
``s_axil_wdata``         in     32
``s_axil_wstrb``         in     4      A write with any strobe clear is taken whole
``s_axil_bvalid``        out    1
``s_axil_bready``        in     1
``s_axil_bresp``         out    2
``s_axil_arvalid``       in     1
``s_axil_arready``       out    1
``s_axil_araddr``        in     12
``s_axil_arprot``        in     3      Ignored
``s_axil_rvalid``        out    1
``s_axil_rready``        in     1
``s_axil_rdata``         out    32
``s_axil_rresp``         out    2
``irq``                  out    1      Any enabled status bit is set (``cfg_clk``)
``scan_en``              in     1      Scan shift enable, 0 in ``func``
``scan_in``              in     8      Scan chain inputs
``scan_out``             out    8      Scan chain outputs
=======================  =====  =====  ====================================================

2 Registers
===========

The registers are 32 bits wide on the AXI4-Lite slave. An address outside the
map answers SLVERR. Reads of unused bits return 0. A write to ``ID`` is
answered OKAY and changes nothing.

========  ==============  ======  ===========  ===============================================
Offset    Name            Access  Reset        Fields
========  ==============  ======  ===========  ===============================================
0x000     ``ID``          RO      see fields   7:0 ``LANES``, 11:8 header beats ``H``
0x004     ``CONTROL``     RW      0            0 ``RUN``
0x008     ``STATUS``      RW1C    0x80         0 ``FRAME_ERR``, 1 ``AXI_ERR``, 4 ``KEY_ERR``,
                                               6 ``SAT``, 7 ``CFG_DROP`` (W1C),
                                               2 ``STATE_VALID``, 3 ``CORE_RESET``,
                                               5 ``UNFRAMED`` (RO)
0x00C     ``IRQ_ENABLE``  RW      0            0 ``FRAME_ERR``, 1 ``AXI_ERR``, 4 ``KEY_ERR``,
                                               6 ``SAT``
0x010     ``POSITION``    RW      0            15:0 position (core access). A write seeds the
                                               core's counter and sets ``STATE_VALID``, and a
                                               read returns the counter.
0x014     ``KV_ATTR``     RW      0x000E0003   3:0 ``awcache``, 6:4 ``awprot``,
                                               20:16 ``LAYER_SHIFT``
0x400     ``STATE_COS``   RW      kept         64 words, 20:0 signed (core access)
0x500     ``STATE_SIN``   RW      kept         64 words, 20:0 signed (core access)
0x600     ``STEP_COS``    RW      kept         64 words, 20:0 signed (core access)
0x700     ``STEP_SIN``    RW      kept         64 words, 20:0 signed (core access)
0x800     ``PAGE``        RW      kept         256 words, 27:0 page base, address bits 39:12
                                               (core access)
========  ==============  ======  ===========  ===============================================

A core access crosses into ``clk`` by a toggle handshake and waits for a
cycle in which the datapath does not use the macro. Its response follows
completion. The ``STATUS`` bits and their events are described in section 8.
Bit 6 of ``STATUS`` and of ``IRQ_ENABLE`` exists from release 1.1 on, and
reads 0 in release 1.0. Bit 7 of ``STATUS`` exists from release 1.4 on, and
reads 0 in earlier releases. It reads 1 after power-on and is kept by either
reset alone (section 8.6).
``irq`` is high while a W1C bit of ``STATUS`` is set together with the
``IRQ_ENABLE`` bit of the same position. Bit 7 of ``IRQ_ENABLE`` is unused and
reads 0, so ``CFG_DROP`` raises no interrupt.

3 Fixed counts
==============

The query stream and the KV write-back start each pass a fixed number of
``clk`` edges after the pass boundary, the edge that accepts the pass's last
weight beat (edge 0). The counts below were measured on the RTL. In them
``g`` is the first lane group of the pass whose words go to that output.

===========================================  ========  =============================================
Event                                        Edge      Condition
===========================================  ========  =============================================
``qry_valid`` rises                          34 + 16g  Every earlier query word has been accepted
``m_axi_awvalid`` and ``m_axi_wvalid`` rise  34 + 16g  Every earlier write has been accepted on AW
                                                       and W, and fewer than 16 writes are
                                                       outstanding
===========================================  ========  =============================================

The read of word A waits for the drain's write of word B to the same macro,
so it takes place at edge 32. Its data is registered at edge 33 and presented
at edge 34. Word B follows one edge later when word A is accepted at once.

4 Stream protocols
==================

4.1 Common rules
----------------

A transfer takes place on a rising edge of its clock at which both valid and
ready are high. Every valid and ready that the block drives comes from a
register and never depends on an input in the same cycle. Once the block
raises a valid, it holds the valid and the payload until the transfer. A
ready that the block drives may fall without a transfer. The weight and
activation ports take their inputs only while ready is high, so a source may
change a beat that has not been taken. On the AXI4 and AXI4-Lite ports a
valid, once raised, must stay high with its payload until the transfer.

4.2 Weight stream
-----------------

A pass is ``H`` header beats and 2,048 weight beats, with ``wgt_last`` on
the last beat (``H`` reads from ``ID``). The block takes one beat a cycle.
``wgt_ready`` falls only at a layer start, when the skid FIFO nears full and
while it drains, and during a core reset. The block takes the first beat after a core
reset as header beat 0 of a layer's first pass.

A beat counter checks every pass, and ``wgt_last`` is correct only on the
weight beat of column 2,047. Every other placement is a framing fault, which
sets ``STATUS.FRAME_ERR`` and ``STATUS.UNFRAMED``. The faults and their
handling are listed below. Section 8.2 gives what stays correct after a fault
and how the block recovers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Handling
   * - ``wgt_last`` on a header beat
     - The beat is dropped, and the next beat is header beat 0.
   * - ``wgt_last`` on a weight beat before the last
     - The pass ends at that beat and is drained as a short pass.
   * - No ``wgt_last`` on the last weight beat
     - The pass ends there, and beats are dropped up to and including the
       next ``wgt_last``. A dropped beat is not checked.

4.3 Activation stream
---------------------

A vector is 128 beats with ``act_last`` on the last. The block writes each
beat as two SRAM words, so it takes at most one beat every second cycle, and
``act_ready`` is low in the cycle after every transfer and in the two cycles
after a vector's last beat. ``act_ready`` also stays low while the half that
the next vector loads into still holds a vector that has not been consumed.
The loader ends a vector at ``act_last`` and counts no beats, so ``act_last``
on any beat but the 128th is not allowed.

4.4 Query stream
----------------

``qry_valid``, ``qry_data`` and ``qry_last`` are registers. The words of a
layer are sent in the order that the drain writes them, and those of the next
layer follow only after the 256th word, which carries ``qry_last``. The
receiver may hold ``qry_ready`` low at any time. The drain never waits for
the stream within a layer, and the lanes wait at the first column of layer
``k`` until every word of layer ``k-2`` has been accepted.

4.5 AXI4 write master
---------------------

The attributes of every write are given below.

=====================  ==========================================================
Signal                 Value
=====================  ==========================================================
``m_axi_awlen``        0, one beat a burst
``m_axi_awsize``       5, 32 bytes
``m_axi_awburst``      INCR
``m_axi_awaddr``       Byte address of the Poteau-QKV Block Specification,
                       section 4.5
``m_axi_awcache``      ``KV_ATTR`` bits 3:0, from the copy of the word's layer
``m_axi_awprot``       ``KV_ATTR`` bits 6:4, from the copy of the word's layer
``m_axi_wdata``        The 64-bit word in byte lanes ``8*addr[4:3]`` to ``+7``,
                       zero elsewhere
``m_axi_wstrb``        Set on those 8 bytes only
``m_axi_wlast``        1
``m_axi_bready``       High at all times outside a core reset
=====================  ==========================================================

Writes are issued in the order that the drain writes the staging half. The
master has no ID signals, so all writes share one ID and their responses
return in order. The address and data channels each have a two-entry queue.
A word enters both queues in the same cycle, but either channel may be
accepted first, and neither valid waits for the other channel's ready. At
most 16 writes are outstanding, counted from the read of the staging word to
the write response. A response of SLVERR or DECERR sets ``STATUS.AXI_ERR``,
and the write is not repeated. The lanes wait at the first column of layer
``k`` until every write of layer ``k-2`` has its response.

4.6 AXI4-Lite slave
-------------------

The slave takes one access at a time and takes the next only after the
response of the last has been accepted. A write is taken only when
``s_axil_awvalid`` and ``s_axil_wvalid`` are both high. ``s_axil_awready``
and ``s_axil_wready`` rise together at the first edge that samples both
valids high, and the transfer takes place at the next edge. A read is taken
in the same way with ``s_axil_arready``. Address bits 1:0, ``s_axil_wstrb``
and the protection inputs are ignored. A local register answers on the edge
after the transfer, and a write to it takes effect on that edge. A core
access answers once the core has completed it. ``s_axil_bvalid`` or
``s_axil_rvalid`` then stays high until its ready. Bits 31:28 of
``s_axil_rdata`` read 0.

5 KV address lookup
===================

The KV writer forms each address from the page table entry of the position's
page (Poteau-QKV Block Specification, section 4.5). It reads ``PAGE`` once for
each key, a key being the pass's position, layer and ``KV_ATTR`` copy. The
read is made for the first pass of a layer that has KV words, and for a
later pass of that layer whose key differs from the last key read. It takes
the macro at edge ``31 + 16g`` after that pass's boundary, ``g`` being the
pass's first key or value group. Every KV word of that key in that layer is
addressed with the entry read then.

A ``PAGE`` write therefore reaches only keys that are read after it is
applied. A write whose response has been received before the boundary of a
pass is applied before that pass's lookup. The writer holds two keys for each
staging half, so a layer may hold at most two keys, and at most one pass of a
layer other than its last may carry the advance flag. A third key sets
``STATUS.KEY_ERR`` (section 8.3).

6 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource. Edges are counted from a pass boundary as in section 3.

.. list-table::
   :header-rows: 1
   :widths: 32 16 52

   * - Requests
     - Resource
     - Outcome
   * - Drain write and query stream read
     - Query half
     - The write takes the port. The read waits for the next cycle without a
       drain write to that half.
   * - Drain write and KV write-back read
     - KV staging half
     - The write takes the port. The read waits for the next cycle without a
       drain write to that half.
   * - Drain or advance access and configuration access
     - State tables
     - The configuration access waits for a cycle in which the datapath does
       not use the table, and for the end of any advance.
   * - Advance read and configuration access
     - Step tables
     - The configuration access waits for a cycle without an advance read,
       and for the end of any advance.
   * - Write-back lookup and configuration access
     - Page table
     - The configuration access waits one cycle. A ``PAGE`` access that
       waits is still answered at edge 12 of section 8.6.
   * - State write and position advance
     - State tables
     - A state write that the core makes at or before edge 2 is advanced
       with the rest. A later configuration access waits until after the
       advance's last state write.
   * - Position write and increment on one edge
     - Position counter
     - The write wins, and the increment is lost.
   * - Position write and a pass's first column
     - Position copy
     - The pass takes its copy at the edge after its first column loads the
       distribution root (edge 2 of Poteau-QKV Block Specification,
       section 5.1, on the flow path). A position write that the core makes
       at or before the edge that loads the root reaches the pass, and a later
       one reaches the next pass.
   * - AXI4-Lite write and read waiting together
     - Slave
     - The kind that was not taken last goes first. After a configuration
       reset the write goes first.
   * - Status event and a W1C write of that bit in one ``cfg_clk`` cycle
     - ``STATUS``
     - The event wins, and the bit stays set.
   * - Set of ``CFG_DROP`` and a W1C write of bit 7 in one ``cfg_clk`` cycle
     - ``STATUS``
     - The set wins, and the bit stays set (section 8.6).
   * - Configuration access to a core resource and a core reset
     - Core
     - A write that the core made before it saw the reset is answered OKAY.
       Every other access completes with SLVERR, and the write is not
       applied (section 7.4).

A position write does not wait for an advance, and the advance of the state
tables proceeds whatever the counter holds.

7 Resets
========

7.1 Core reset alone
--------------------

Edge R is the first ``clk`` edge that samples ``rst_n`` high again. The
behaviour of every port under a core reset alone is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - During the reset
     - After the reset
   * - ``wgt_ready``
     - Low from the first edge that samples ``rst_n`` low
     - High from edge R+1. The next beat is header beat 0 of a layer's first
       pass.
   * - ``act_ready``
     - Low from the first edge that samples ``rst_n`` low
     - High from edge R+1. The next beat starts vector 0, loaded into half 0.
   * - ``wgt_valid``, ``wgt_data``, ``wgt_last``, ``act_valid``,
       ``act_data``, ``act_last``
     - Ignored
     - Taken as above
   * - ``qry_valid``
     - Low from the first edge that samples ``rst_n`` low
     - Low until the first query word of the first layer after the reset
   * - ``qry_last``, ``qry_data``
     - Not defined
     - Not defined while ``qry_valid`` is low
   * - ``qry_ready``
     - Ignored
     - As in section 4.4
   * - ``m_axi_awvalid``, ``m_axi_wvalid``
     - Low from the first edge that samples ``rst_n`` low
     - Low until the first KV word of the first layer after the reset
   * - ``m_axi_bready``
     - Low from the first edge that samples ``rst_n`` low
     - High from edge R+1
   * - ``m_axi_awaddr``, ``m_axi_wdata``, ``m_axi_wstrb``
     - Not defined
     - Not defined while the channel's valid is low
   * - ``m_axi_awcache``, ``m_axi_awprot``
     - 3 and 0, the reset value of ``KV_ATTR``, from the second edge that
       samples ``rst_n`` low
     - 3 and 0 until the first KV write, then not defined while
       ``m_axi_awvalid`` is low
   * - ``m_axi_awlen``, ``m_axi_awsize``, ``m_axi_awburst``, ``m_axi_wlast``
     - Constant
     - Constant
   * - ``m_axi_awready``, ``m_axi_wready``, ``m_axi_bvalid``,
       ``m_axi_bresp``
     - Ignored, and no response to a write issued before the reset is
       expected
     - As in section 4.5
   * - ``s_axil_*``
     - Local registers answer normally. ``POSITION``, table and ``PAGE``
       accesses complete with SLVERR.
     - Core accesses complete normally (section 7.3)
   * - ``irq``
     - Kept
     - Kept, and the reset raises no event

The system resets both stream sources, the query receiver and its side of
``m_axi`` with ``rst_n``. An access to a core resource that the slave
decodes while the registered core reset is high completes with SLVERR. Such
a read returns 0 and such a write is not applied. The core applies no write
once it sees the registered core reset, and a write already in flight when
the reset rises is answered OKAY where the core made it and SLVERR where it
did not (section 7.4). The
core reset clears the position, ``STATE_VALID`` and ``UNFRAMED`` and keeps
every table. It keeps the W1C bits of ``STATUS``, but an event whose toggle
changes less than two ``clk`` cycles before the registered core reset rises
can be lost.

7.2 Configuration reset alone
-----------------------------

Edge R' is the first ``cfg_clk`` edge that samples ``cfg_rst_n`` high again.
The behaviour of every port under a configuration reset alone is given
below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - During the reset
     - After the reset
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid``, ``s_axil_rvalid``
     - Low from the first ``cfg_clk`` edge that samples ``cfg_rst_n`` low.
       An access in flight gets no response.
     - Low until the next access (section 7.3)
   * - ``s_axil_bresp``, ``s_axil_rresp``, ``s_axil_rdata``
     - Not defined
     - Not defined while the response valid is low
   * - ``s_axil_*`` inputs
     - Ignored
     - As in section 4.6
   * - ``irq``
     - Low from the second ``cfg_clk`` edge of the reset
     - Low until an enabled status event, since ``IRQ_ENABLE`` resets to 0
   * - ``wgt_ready``
     - Unchanged while the layer in progress runs. ``RUN`` is cleared, so the
       next layer's first column waits and ``wgt_ready`` falls once the skid
       FIFO fills.
     - The next layer starts once ``RUN`` is written 1.
   * - ``act_*``, ``qry_*``
     - Unchanged
     - Unchanged
   * - ``m_axi_*``
     - Unchanged. The layer in progress keeps its own ``KV_ATTR`` copy.
     - The next layer copies ``KV_ATTR`` at its first column, at its reset
       value unless rewritten.

An access in flight when the configuration reset asserts gets no response.
A ``POSITION``, state-table, step-table or ``PAGE`` write is applied only when
the core makes it before the core sees the reset, and ``STATUS.CFG_DROP``
records every such write that the slave had taken but not answered, so that
software repeats it. Section 8.6 gives the outcome at each edge of an access.
``CFG_DROP`` is kept through the reset. A status event in flight is lost with
the other W1C bits.
``UNFRAMED`` belongs to the core and is kept, so after a configuration reset
it still shows that the core needs a core reset.

7.3 First access after a reset
------------------------------

After a configuration reset, an access presented in the first ``cfg_clk``
cycle after edge R' is seen at edge R'+1 and transferred at edge R'+2, as any
access from the idle slave, and it completes normally. After a core reset, an
access to a core resource presented in the first ``cfg_clk`` cycle after
edge R reaches the core after the registered reset has fallen, and it
completes with OKAY. A local register access is unaffected by a core reset.

7.4 Access in flight at a core reset
------------------------------------

From release 1.6 on, the response of a write to a core resource that is in
flight at a core reset tells whether the core applied it. Edges count as in
section 8.6, from the ``cfg_clk`` edge that takes the access (edge 0), and
edge E is the first ``clk`` edge that samples ``rst_n`` low. The core sees
the registered core reset from edge E+1 and the slave from the first
``cfg_clk`` edge after E. The rules are listed below.

* The core applies no ``PAGE``, ``POSITION``, state-table or step-table write
  from edge E+1 on. A write that it made at or before edge E is kept.
* A write that the core made is answered OKAY, and one that it did not make
  is answered SLVERR. Every such write is answered, at the latest on its
  normal response edge.
* A read in flight completes with SLVERR and data 0 unless its data reached
  the slave before the slave saw the reset.
* A ``POSITION`` write follows the same rules, but the core reset then clears
  the position, so it reads 0 after the reset whatever the answer.

The outcome at each edge E is given below for a core reset alone, an access
whose macro is free and a master that holds ``s_axil_bready`` and
``s_axil_rready`` high. A cell gives the response, the edge at which it is
transferred and whether the write was applied. The ``PAGE`` and table rows
were measured on the RTL by the testbench's ``core_reset`` test. An access
that waits for its macro (section 6) is written by the core later by its
wait, and the rules above hold with its own edges.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Edge E
     - ``PAGE`` write
     - State or step table write
     - ``PAGE`` read
   * - Core write at edge
     - 6
     - 4
     - None
   * - Response without a reset
     - OKAY at 12
     - OKAY at 8
     - OKAY at 12
   * - 0, 1
     - SLVERR at 4, not applied
     - SLVERR at 4, not applied
     - SLVERR at 4, data 0
   * - 2, 3
     - SLVERR at 6, not applied
     - SLVERR at 6, not applied
     - SLVERR at 6, data 0
   * - 4, 5
     - SLVERR at 8, not applied
     - OKAY at 8, applied
     - SLVERR at 8, data 0
   * - 6, 7
     - OKAY at 10, applied
     - OKAY at 8, applied
     - SLVERR at 10, data 0
   * - 8, 9
     - OKAY at 12, applied
     - OKAY at 8, applied
     - SLVERR at 12, data 0
   * - 10 to 12
     - OKAY at 12, applied
     - OKAY at 8, applied
     - OKAY at 12, the entry

8 Error reporting
=================

8.1 Status bits
---------------

The block reports three kinds of error, the saturation of a delivered byte
and a write left unanswered by a configuration reset in sticky W1C bits of
``STATUS``, and keeps a level for a framing fault in the core. A legal stream
whose write responses are OKAY sets none of ``FRAME_ERR``, ``AXI_ERR``,
``KEY_ERR`` and ``UNFRAMED``, but it can set ``SAT``. The bits and the ``clk``
edge T of each event are listed below. Edges are counted from the boundary of the pass
named, as in section 3.

=====  ==============  ============================================  ======================================
Bit    Name            Set by                                        Edge T
=====  ==============  ============================================  ======================================
0      ``FRAME_ERR``   A framing fault (section 4.2)                 The edge at which the faulty beat
                                                                     leaves the port register or the skid
                                                                     FIFO. For a missing ``wgt_last`` the
                                                                     faulty beat is that of column 2,047.
1      ``AXI_ERR``     A write response of SLVERR or DECERR          The edge at which the response is
                                                                     transferred, or two edges after the
                                                                     toggle of an earlier error
4      ``KEY_ERR``     A third address key in one staging half       Edge ``31 + 16g`` of the pass that
                       (section 8.3)                                 brings the third key, ``g`` being its
                                                                     first key or value group
5      ``UNFRAMED``    A framing fault. Cleared only by a core       The ``FRAME_ERR`` edge T
                       reset.
6      ``SAT``         A delivered word with a saturated byte        Edge ``30 + 16g`` (word A) or
                       (section 8.5)                                 ``31 + 16g`` (word B) of the word's
                                                                     pass, ``g`` being its lane group
7      ``CFG_DROP``    A configuration reset that meets a taken,     Edge E+2, E being the first ``cfg_clk``
                       unanswered write to a core resource, or a     edge that samples ``cfg_rst_n`` low
                       core reset (section 8.6). Kept by both
                       resets.
=====  ==============  ============================================  ======================================

Each event source in the ``clk`` domain changes a toggle at edge T. The
configuration side sets the W1C bit at the first ``cfg_clk`` edge after T,
which is ``clk`` edge T+1 or T+2. When the ``IRQ_ENABLE`` bit of the same
position is set, ``irq`` rises at the next ``cfg_clk`` edge (T+3 or T+4). On
the flow path a beat leaves the port register at edge 1 after its acceptance,
so ``FRAME_ERR`` is set at edge 2 or 3 after the faulty beat is accepted and
``irq`` rises at edge 4 or 5. Writing 1 to a W1C bit clears it, and an event
in the same ``cfg_clk`` cycle as the clear wins (section 6). Faults in
consecutive ``clk`` cycles, such as ``wgt_last`` on several header beats in a
row, may set ``FRAME_ERR`` only once between them, but they never leave it
clear.

``UNFRAMED`` is a level kept in the ``clk`` domain. It is set at edge T of
every framing fault, so a read that captures ``STATUS`` at a later edge
returns 1. It is cleared from the second edge that samples ``rst_n`` low.
Neither a W1C write nor a configuration reset clears it, and it raises no
interrupt.

8.2 Framing fault
-----------------

After a framing fault the beat count no longer matches the stream. The next
header can be read from weight beats, and its scales, descriptors, layer index
and flags are then arbitrary. The flags decide where the block's layers start
and end, which activation, query and staging halves they use and when the
position advances, so the block's layers no longer follow the stream's. A pass
that ends soon after the previous boundary also replaces the descriptors,
flags and half of the pass still in the drain, and it can cut a position
advance short. None of this returns to order without a core reset.

The faulty pass is the first pass that the intake closes at or after the
faulty beat. For a ``wgt_last`` on a header beat it is the pass framed after
the dropped beat. Its end is the edge at which its closing beat leaves the
port register or the skid FIFO, and the same edge of the previous pass's last
beat is that pass's end. On the flow path the distance between the two ends
equals the distance between the boundaries. What a framing fault leaves
correct is listed below.

* The query words and KV writes of every pass that the intake closed before
  the faulty pass, addresses included. They are delivered while the receivers
  accept them. The pass just before the faulty pass is an exception when the
  faulty pass ends fewer than B edges after it (see below).
* The KV entries of every position before the one at which the faulty pass's
  layer started, in every layer.
* The step tables, ``PAGE``, ``KV_ATTR``, ``CONTROL`` and ``IRQ_ENABLE``.

The bound B is given below for a pass without and with the advance flag. It
was measured on the RTL at 64 lanes by ending the faulty pass early at every
distance from 68 to 320 edges, in the same layer and as the next layer's first
pass. It is the first distance at and beyond which every query word and KV
write of the earlier pass was correct. At 67 edges or less the header of the
pass after the faulty one writes the scale bank that the drain still reads for
the earlier pass. The RTL's assertion on the scale bank port stops a
simulation there, and in the hardware the drain's read in that cycle is lost
to the write. The last word of the earlier pass is written at its edge
``31 + 16(G-1)``, and the next pass takes the drain one edge after its own boundary,
which gives ``14 + 16G``. The other lane counts were not simulated. The
advance flag does not change B, because the advance writes no output word. A
faulty pass inside the advance cuts it short, which leaves the position and
the cosine-sine state undefined as above.

===============================================  ============  ==========
Pass before the faulty pass                      B             64 lanes
===============================================  ============  ==========
Without the advance flag (``B_plain``)           ``14 + 16G``  78
With the advance flag (``B_adv``)                ``14 + 16G``  78
===============================================  ============  ==========

From the faulty pass on, every other output is undefined until the core
reset. This covers the query words and ``qry_last``, the KV writes with their
addresses and attributes, the position, the cosine-sine state and which layers
start and end. The block may stop taking weight or activation beats. The KV
entries from the position at which the faulty pass's layer started onward are
undefined in every layer. The writes reach only the addresses that the
Poteau-QKV Block Specification, section 4.5, gives for these positions, with
any layer index from 0 to 63.

Between a framing fault and the core reset, software reads and clears
``STATUS`` and writes ``CONTROL`` but makes no access to ``POSITION``, the
state and step tables or ``PAGE``. Such an access can wait until the core
reset, which completes it with SLVERR, and every later access waits behind
it. The recovery is the sequence below.

#. Write 0 to ``CONTROL.RUN``. ``RUN`` survives the core reset, and the first
   layer would otherwise start with position 0 before step 3.
#. Apply a core reset together with the stream sources, the query receiver
   and the AXI side (section 7.1).
#. Write ``POSITION`` with the position of the token that holds the fault.
#. Seed ``STATE_COS`` and ``STATE_SIN`` for that position.
#. Write 1 to every set W1C bit of ``STATUS``.
#. Write 1 to ``CONTROL.RUN``.

The sources restart that token from layer 0, with pass 0 and vector 0, and
every layer from then on is correct. The step tables, ``PAGE``, ``KV_ATTR``
and ``IRQ_ENABLE`` survive the core reset. Software applies the same sequence
whenever it reads ``UNFRAMED`` as 1, for example after a configuration reset
has cleared ``FRAME_ERR``.

8.3 Third address key
---------------------

``KEY_ERR`` is set when the first KV word of a pass with a new key
(section 5) is staged while its staging half already holds two keys of the
layer. A key is compared with the last key of the half only, so a return to
an earlier key counts as a new one. The third key takes the place of the
second, and a word of the second key that is fetched from staging after that
is addressed from the first key. The half's keys are cleared with its last
write response, so the next layer in that half starts without any.

While ``FRAME_ERR`` and ``UNFRAMED`` are clear, a third key spoils only the
addresses of its own layer's KV writes. The addresses and attributes of that
layer's KV writes from its third key on, and the KV entries that they should
have written, are undefined. A write of the second key that has not been
accepted on AW by the boundary of the pass that brings the third key is
undefined in the same way, and it can overwrite an entry of the first key.
The query words, the data of every KV write, the other keys' writes and every
later layer stay correct, and no reset is needed.

8.4 Outcome and recovery
------------------------

The outcome of each error is summarized below. When ``FRAME_ERR`` or
``UNFRAMED`` is set together with another bit, the ``FRAME_ERR`` row applies.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Bit
     - Correct
     - Not defined
     - Recovery
   * - ``FRAME_ERR``
     - Passes closed before the faulty pass, within the bound B, and KV
       entries of earlier positions (section 8.2)
     - Every other output, the position and the cosine-sine state until the
       core reset, and the KV entries of the fault's position and later ones
     - Core reset in the sequence of section 8.2
   * - ``KEY_ERR``
     - Query words, KV data, the other keys' writes and every later layer
     - Addresses and attributes of the layer's writes from its third key on
       (section 8.3)
     - None
   * - ``AXI_ERR``
     - Everything but the failed write
     - The memory words of the failed write, which is not repeated
     - None
   * - ``SAT``
     - Every output, because a saturated byte is the specified result
     - Nothing
     - None. Software checks the layer's scales.
   * - ``CFG_DROP``
     - Every output. Whether the unanswered write was applied is given by
       its edge (section 8.6).
     - Nothing
     - Repeat the last unanswered write, write 1 to bit 7, and write
       ``CONTROL``, ``KV_ATTR`` and ``IRQ_ENABLE`` again.

8.5 Saturation status
---------------------

``SAT`` (release 1.1) tells software that the drain clipped a result, which
is how a wrong scale shows up in a layer. Every byte of every word that the
drain writes is checked: query words into the query buffer, and key and value
words into the KV staging buffer. The slots of the cosine-sine state advance
never count, nor does the 21-bit saturation of the advance.

For pair ``p`` of a lane group, ``x`` and ``y`` are the requantized values of
its two lanes, and ``c`` and ``s`` the cosine and sine that the rotator uses
(``c = 2^19`` and ``s = 0`` for value rows), as in the Poteau-QKV Block
Specification, sections 3.2 and 3.3. ``Rx`` is 1 when the round-to-odd value
of ``sum * m`` shifted by ``s`` lies outside ``[-131072, 131071]``, so that the
18-bit saturation gave ``x``, and ``Ry`` likewise for ``y``. The flags of the
pair's two bytes are listed below.

=============  ==============  ==========================================================
Byte           Value           Flagged when
=============  ==============  ==========================================================
``p`` of A     ``x*c - y*s``   ``Rx`` and ``c != 0``, or ``Ry`` and ``s != 0``, or the
                               value rounded half to even by 23 bits lies outside
                               ``[-128, 127]``
``p`` of B     ``y*c + x*s``   ``Ry`` and ``c != 0``, or ``Rx`` and ``s != 0``, or the
                               value rounded half to even by 23 bits lies outside
                               ``[-128, 127]``
=============  ==============  ==========================================================

A word is flagged when any of its eight bytes is flagged. A byte whose input
was clamped counts even when the INT8 saturation alone would have given the
same byte. A value of 127.5 rounds to 128 and is flagged, and -128.5 rounds
to -128 and is not. In a value row a clamped ``y`` never flags byte ``p`` of
word A. Only shifts of 23 or less can clamp ``x`` or ``y`` for sums that
2,048 INT8 products reach.

Edge T of a flagged word is the edge at which the drain writes it, and the
drain changes its ``SAT`` toggle there. ``SAT`` is set at the first
``cfg_clk`` edge after T (T+1 or T+2), and ``irq`` rises at the next
``cfg_clk`` edge when ``IRQ_ENABLE.SAT`` is set. The toggle changes at most
every other ``clk`` edge, so when word A and word B of a group are both
flagged, word B has no event of its own. ``SAT`` is then set for both at the
edge that word A gives, and a clear that takes effect after that edge also
clears word B's saturation. Writing 1 to bit 6 of ``STATUS`` clears ``SAT``,
writing 0 leaves it, and an event in the same ``cfg_clk`` cycle as the clear
wins (section 6).

A core reset alone keeps ``SAT`` and raises no event. With E the first
``clk`` edge that samples ``rst_n`` low, a flagged word written at edge E or
E+1 does not set ``SAT``, and one written at edge E-1 sets it only when E is
a ``cfg_clk`` edge. The drain writes no word later in the reset. A configuration reset alone clears ``SAT`` and
``IRQ_ENABLE.SAT`` and clears the drain's toggle too. A flagged word written
at or before edge R' does not set ``SAT``, and one written after R' sets it as
usual. After a framing fault, the words of any pass can set ``SAT`` until the
core reset, and the ``FRAME_ERR`` row of section 8.4 applies.

8.6 Dropped-write status
------------------------

``CFG_DROP`` (release 1.4) tells software that a configuration reset met a
write to a core resource (``POSITION``, the state and step tables or
``PAGE``) that the slave had taken but not answered. The slave is reset with
its registers, so such a write gets no response, and the bit is the only
record of it. Software repeats its last unanswered write when it finds
``CFG_DROP`` set, then writes 1 to bit 7. A repeated write is harmless,
because a ``PAGE``, table or ``POSITION`` write leaves the same state whether
it is applied once or twice.

Edges in this section are ``clk`` edges, and the ``cfg_clk`` edges are the
even ones. Edge 0 is the ``cfg_clk`` edge that takes the access, at which
``s_axil_awvalid`` and ``s_axil_wvalid`` (or ``s_axil_arvalid``) and their
readies are high (section 4.6). Edge E is the first ``cfg_clk`` edge that
samples ``cfg_rst_n`` low. The slave's handshake outputs are low from edge E,
the core sees the registered configuration reset at edge E+1, and the slave's
state machine sees it at edge E+2. The rules are listed below.

* The core applies no ``PAGE``, ``POSITION``, state-table or step-table write
  from edge E+1 on, and a write that it made at or before edge E is kept. The
  access still completes inside the core, so the first access after the reset
  is served normally.
* ``CFG_DROP`` is set at edge E+2 when a write to a core resource was taken at
  or before edge E and the slave still waits for it at edge E+2, in its decode
  or core-wait state. A read never sets it, nor does a write to a local
  register.
* A write whose acknowledge reaches the slave at edge E, two edges before its
  response, was applied by the core. It gets no response, and ``CFG_DROP``
  stays clear. An unanswered write with ``CFG_DROP`` clear was therefore
  applied and need not be repeated.
* ``CFG_DROP`` is also set at edge E+2 when the registered core reset is high,
  whether or not an access is in flight, because a write in flight during both
  resets gets neither its SLVERR nor its response. Power-on asserts both
  resets, so the bit reads 1 after power-on, and software clears it while it
  initializes the block.
* Neither reset clears ``CFG_DROP``. Writing 1 to bit 7 of ``STATUS`` clears
  it, and writing 0 leaves it. A set and a clear in one ``cfg_clk`` cycle leave
  it set. A clear taken at edge E of a configuration reset alone takes effect,
  although it is not answered.
* ``CFG_DROP`` raises no interrupt, and bit 7 of ``IRQ_ENABLE`` is unused.
  Software reads ``STATUS`` after every configuration reset in any case,
  because it must write ``CONTROL``, ``KV_ATTR`` and ``IRQ_ENABLE`` again.

The outcome at each edge E over the life of one access is given below, for an
access whose macro is free and a master that holds ``s_axil_bready`` and
``s_axil_rready`` high. The edges were measured on the RTL. A cell gives
whether the write is applied, and the value that ``CFG_DROP`` reads after the
reset when it was clear before. The response is transferred only when E is at
or after the response edge of its column. An access that waits for its macro
(section 6) is written by the core later by its wait, and the rules above
hold with its own edges. A state write that meets a drain's state read at
edge 4, for example, is written by the core at edge 5 and answered at edge 10,
so a reset first seen at edge 4 leaves it unapplied. After both resets, ``POSITION`` reads 0, because the
core reset clears it (section 7.1).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Edge E
     - ``PAGE`` write
     - ``POSITION`` write
     - State or step table write
     - ``PAGE`` read
   * - Core write at edge
     - 6
     - 5
     - 4
     - None
   * - Response at edge
     - 12
     - 10
     - 8
     - 12
   * - -2
     - Not taken, 0
     - Not taken, 0
     - Not taken, 0
     - Not taken, 0
   * - 0, 2
     - No, 1
     - No, 1
     - No, 1
     - 0
   * - 4
     - No, 1
     - No, 1
     - Yes, 1
     - 0
   * - 6
     - Yes, 1
     - Yes, 1
     - Yes, 0 (no response)
     - 0
   * - 8
     - Yes, 1
     - Yes, 0 (no response)
     - Yes (answered), 0
     - 0
   * - 10
     - Yes, 0 (no response)
     - Yes (answered), 0
     - Yes (answered), 0
     - 0
   * - 12 and later
     - Yes (answered), 0
     - Yes (answered), 0
     - Yes (answered), 0
     - Answered, 0
   * - Both resets at E from -2 to 12
     - As above, 1
     - As above, then cleared, 1
     - As above, 1
     - As above, 1
   * - Access presented in the first ``cfg_clk`` cycle after R'
     - Yes, kept
     - Yes, kept
     - Yes, kept
     - Answered, kept

At edge -2 the readies stay low, so the access is not taken during the reset.
A master that keeps its valids high has it taken at edge R'+4, which is
``cfg_clk`` edge R'+2 of section 7.3, and it then completes normally. An access presented in the first ``cfg_clk``
cycle after R' is taken at edge R'+4 and completes normally. It leaves
``CFG_DROP`` as it was, unless it is a write of 1 to bit 7 of ``STATUS``. A
write that the core applied before its acknowledge reached the slave is
flagged too, which is why software repeats every write that ``CFG_DROP``
marks instead of reading it back first.
