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
``clk``                  in     1      Core clock, 709 ps
``cfg_clk``              in     1      Configuration clock, 1,418 ps, edges aligned to ``clk``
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
map answers SLVERR. Reads of unused bits return 0.

========  ==============  ======  ===========  ===============================================
Offset    Name            Access  Reset        Fields
========  ==============  ======  ===========  ===============================================
0x000     ``ID``          RO      see fields   7:0 ``LANES``, 11:8 header beats ``H``
0x004     ``CONTROL``     RW      0            0 ``RUN``
0x008     ``STATUS``      RW1C    0            0 ``FRAME_ERR``, 1 ``AXI_ERR`` (W1C),
                                               2 ``STATE_VALID``, 3 ``CORE_RESET`` (RO)
0x00C     ``IRQ_ENABLE``  RW      0            0 ``FRAME_ERR``, 1 ``AXI_ERR``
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
completion.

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

A beat counter checks every pass and sets ``STATUS.FRAME_ERR`` on a fault.
The faults and their handling are listed below. The output words of a
misframed pass are not defined.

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
       next ``wgt_last``.

4.3 Activation stream
---------------------

A vector is 128 beats with ``act_last`` on the last. The block writes each
beat as two SRAM words, so it takes at most one beat every second cycle, and
``act_ready`` is low in the cycle after every transfer. ``act_ready`` also
stays low while the half that the next vector loads into still holds a vector
that has not been consumed. ``act_last`` is not checked against the beat
count.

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
after the transfer, and a core access answers once the core has completed
it. ``s_axil_bvalid``
or ``s_axil_rvalid`` then stays high until its ready. Bits 31:28 of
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
pass is applied before that pass's lookup. A layer may hold at most two keys,
so at most one pass of a layer other than its last may carry the advance
flag.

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
     - The configuration access waits one cycle.
   * - State write and position advance
     - State tables
     - An advance holds configuration accesses from edge 2 to its last state
       write, so a write that meets it is applied after it. A write applied
       before edge 2 is advanced with the rest.
   * - Position write and increment on one edge
     - Position counter
     - The write wins, and the increment is lost.
   * - Position write and a pass's first column on one edge
     - Position copy
     - The pass takes the earlier value, and the write reaches the next pass.
   * - AXI4-Lite write and read waiting together
     - Slave
     - The kind that was not taken last goes first. After a configuration
       reset the write goes first.
   * - Status event and a W1C write of that bit in one ``cfg_clk`` cycle
     - ``STATUS``
     - The event wins, and the bit stays set.
   * - Configuration access to a core resource and a core reset
     - Core
     - The access completes with SLVERR (section 7).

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
   * - ``m_axi_awaddr``, ``m_axi_awcache``, ``m_axi_awprot``,
       ``m_axi_wdata``, ``m_axi_wstrb``
     - Not defined
     - Not defined while the channel's valid is low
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
``m_axi`` with ``rst_n``. An access to a core resource completes with SLVERR
while the registered core reset is high, and so does one already in flight
when it rises. Such a read returns 0 and such a write is not applied. The
core reset clears the position and ``STATE_VALID`` and keeps every table.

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

A table, page or position access that had reached the core when the
configuration reset asserted is applied whole or not at all, and software
repeats it. An ``AXI_ERR`` or ``FRAME_ERR`` event in flight is lost with the
status bits.

7.3 First access after a reset
------------------------------

After a configuration reset, an access presented in the first ``cfg_clk``
cycle after edge R' is seen at edge R'+1 and transferred at edge R'+2, as any
access from the idle slave, and it completes normally. After a core reset, an
access to a core resource presented in the first ``cfg_clk`` cycle after
edge R reaches the core after the registered reset has fallen, and it
completes with OKAY. A local register access is unaffected by a core reset.
