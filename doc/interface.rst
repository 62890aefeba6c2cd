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
``m_axi_bresp``          in     2      Write response; SLVERR or DECERR sets ``AXI_ERR``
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
0x008     ``STATUS``      RW1C    0            0 ``FRAME_ERR``, 1 ``AXI_ERR`` (W1C);
                                               2 ``STATE_VALID``, 3 ``CORE_RESET`` (RO)
0x00C     ``IRQ_ENABLE``  RW      0            0 ``FRAME_ERR``, 1 ``AXI_ERR``
0x010     ``POSITION``    RW      0            15:0 position; a write seeds the core's counter
                                               and sets ``STATE_VALID``; a read returns the
                                               core's counter (core access)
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
