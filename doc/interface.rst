===================================
Mouflon-PCR interface description
===================================

1 Ports
=======

All ports except the AHB-Lite group are synchronous to ``clk``. Every
valid/ready pair follows the AXI rule: a transfer happens at a rising edge where
both are 1, valid never waits for ready, and payload holds while valid is 1 and
ready is 0.

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=================  ===  =====  ==========================================================
Port               Dir  Bits   Meaning
=================  ===  =====  ==========================================================
``clk``            in   1      Core clock, 888.8 ps
``rst_n``          in   1      Core reset, asynchronous, active low
``hclk``           in   1      Fabric clock, 1,876 ps
``hresetn``        in   1      Fabric reset, asynchronous, active low
``scan_en``        in   1      Scan shift enable, 0 in functional mode
``test_mode``      in   1      Test mode, 0 in functional mode
``scan_in``        in   20     Chain inputs: 0 to 15 bank ``b`` chain ``c`` at ``4b+c``, 16 to 18 top ``clk``, 19 top ``hclk``
``scan_out``       out  20     Chain outputs, same order
=================  ===  =====  ==========================================================

1.2 Hull writers and freed-patch report
---------------------------------------

The two hull write ports (``N`` = 0, 1) and the freed-patch report are listed below.

=======================  ===  =====  =========================================
Port                     Dir  Bits   Meaning
=======================  ===  =====  =========================================
``hullN_valid``          in   1      Beat valid
``hullN_ready``          out  1      Beat accepted
``hullN_data``           in   256    Beat; header in bits 31:0 of the first
``hullN_last``           in   1      Last beat of the record
``hull_free_valid``      out  1      A patch ID may be reused
``hull_free_ready``      in   1      Report accepted
``hull_free_patch``      out  11     The patch ID
=======================  ===  =====  =========================================

1.3 Tile readers
----------------

The two tile read ports (``N`` = 0, 1) are listed below.

=======================  ===  =====  =========================================
Port                     Dir  Bits   Meaning
=======================  ===  =====  =========================================
``tileN_req_valid``      in   1      Fetch request
``tileN_req_ready``      out  1      Request accepted
``tileN_req_patch``      in   11     Patch ID
``tileN_rsp_valid``      out  1      Response beat
``tileN_rsp_ready``      in   1      Beat accepted
``tileN_rsp_data``       out  256    Beat data
``tileN_rsp_last``       out  1      Last beat of the response
``tileN_rsp_error``      out  1      Patch not valid, or AXI4 read error
=======================  ===  =====  =========================================

1.4 AXI4 master
---------------

The AXI4 master carries spill writes and refill reads. Bursts are INCR of
32-byte beats with ``AxLEN`` equal to the beat count minus one. ``AWID`` is 0,
``ARID`` is the reader and ``WSTRB`` is all ones.

=====================  ===  =====  =====================================
Port                   Dir  Bits   Meaning
=====================  ===  =====  =====================================
``axi_awvalid``        out  1      Write address
``axi_awready``        in   1
``axi_awid``           out  1
``axi_awaddr``         out  40
``axi_awlen``          out  8
``axi_awsize``         out  3      Always 5
``axi_awburst``        out  2      Always INCR (1)
``axi_wvalid``         out  1      Write data
``axi_wready``         in   1
``axi_wdata``          out  256
``axi_wstrb``          out  32
``axi_wlast``          out  1
``axi_bvalid``         in   1      Write response
``axi_bready``         out  1      Always 1 outside reset
``axi_bid``            in   1
``axi_bresp``          in   2
``axi_arvalid``        out  1      Read address
``axi_arready``        in   1
``axi_arid``           out  1
``axi_araddr``         out  40
``axi_arlen``          out  8
``axi_arsize``         out  3      Always 5
``axi_arburst``        out  2      Always INCR (1)
``axi_rvalid``         in   1      Read data
``axi_rready``         out  1
``axi_rid``            in   1
``axi_rdata``          in   256
``axi_rresp``          in   2
``axi_rlast``          in   1
=====================  ===  =====  =====================================

1.5 AHB-Lite slave
------------------

The configuration slave is synchronous to ``hclk``.

=====================  ===  =====  =====================================
Port                   Dir  Bits   Meaning
=====================  ===  =====  =====================================
``ahb_hsel``           in   1      Slave select
``ahb_haddr``          in   12     Byte address
``ahb_htrans``         in   2      NONSEQ or SEQ starts a transfer
``ahb_hwrite``         in   1
``ahb_hsize``          in   3      Ignored; every access is a word
``ahb_hwdata``         in   32
``ahb_hready``         in   1      Previous transfer has ended
``ahb_hreadyout``      out  1
``ahb_hrdata``         out  32
``ahb_hresp``          out  1      ERROR while the core is in reset or clearing
=====================  ===  =====  =====================================

2 Registers
===========

The register map is listed below. Counters are 32 bits, wrap, are cleared by
``rst_n`` and ignore writes. Bits outside the listed fields read as zero and
ignore writes.

=========  ==================  ====  ==========  =================================================
Address    Name                Type  Reset       Fields
=========  ==================  ====  ==========  =================================================
0x000      ``CTRL``            RW    0x1         Bit 0 ``ENABLE``
0x004      ``STATUS``          RO    0x00010000  Bits 11:0 used lines; bit 16 ring empty
0x008      ``RING_BASE``       RW    0x0         Bits 10:0 first physical line
0x00C      ``SEG_SHIFT``       RW    0x5         Bits 2:0, 1 to 5; 0 is written as 1, 6 and 7 as 5
0x010      ``SPILL_BASE_LO``   RW    0x0         Bits 31:18 of the spill region address
0x014      ``SPILL_BASE_HI``   RW    0x0         Bits 7:0, address bits 39:32
0x020      ``RING_RECORDS``    RO    0x0         Records stored in the ring
0x024      ``SPILL_RECORDS``   RO    0x0         Records spilled
0x028      ``ZERO_DROPS``      RO    0x0         Records with a count of 0
0x02C      ``WRITER_ERRORS``   RO    0x0         Live-ID headers and last-beat mismatches
0x030      ``FETCHES``         RO    0x0         Fetch requests of both readers
0x034      ``FETCH_ERRORS``    RO    0x0         Fetches of a patch that is not valid
0x038      ``AXI_ERRORS``      RO    0x0         Write responses and R beats other than OKAY, R beats with a wrong ``RLAST`` and R beats with no open burst, once a beat
0x03C      ``FREES``           RO    0x0         Reports sent on ``hull_free``
=========  ==================  ====  ==========  =================================================

3 Meeting requests
==================

The outcome wherever requests can meet on one address or resource is given below.

==========================================  ==============================================================
Case                                        Outcome
==========================================  ==============================================================
Both readers fetch one patch                Each fetch decrements the count once. The order between the two readers is free, whatever the cycles of their requests. Each reader gets the full record. The fetch that reaches zero frees it, and the free waits until the other reader's fetch has finished. When the patch is fetched more often than its count, either reader's fetch can be the one that gets the error beat.
Fetch against a create of the same patch    A fetch accepted after the cycle that accepted the header beat finds the record. One accepted in or before that cycle may find it or get an error beat.
Fetch of a pending record                   The count is decremented at once. The beats are delivered after the record has been written or its write response has returned.
Fetch of a freed or never-written patch     One beat with ``rsp_error`` and ``rsp_last``, data zero. Nothing changes. ``FETCH_ERRORS`` counts it.
Header naming a live patch                  Writer error. The record is dropped and its segment counter restored. No ``hull_free`` report.
Record with a count of 0                    Dropped without lines or spill, counted in ``ZERO_DROPS``, and reported once on ``hull_free`` after its last beat. The ID must not be reused before that report.
Both writers allocate in one cycle          ``hull0`` takes lines first.
Both writers write one bank in one cycle    ``hull0`` goes first. ``hull1`` waits a cycle.
Ring exactly full                           The tail equals the head with laps apart. The next record spills.
Reorder buffer half full                    No further AXI4 read is issued for that reader until beats drain.
Read-return queue full                      No ring read is issued to that bank for that reader until a beat is taken.
Configuration write under traffic           ``ENABLE`` takes effect at once. Geometry and spill base take effect only while ``ENABLE`` is 0 and the ring is empty. A spilled patch that is live when ``SPILL_BASE`` changes is refilled from the new region.
``rst_n`` alone                             Every core register and both table SRAMs of every bank are cleared. No port accepts a transfer from the assertion of ``rst_n``, since every ready output falls to 0 with it. The hull ports hold ready low at the first 260 ``clk`` edges after the release and the tile ports at the first 261, and accept from the next edge. AHB-Lite accesses meanwhile end with ERROR.
``hresetn`` alone                           Only the AHB-Lite slave and its side of the crossings reset. Traffic continues with the working configuration unchanged. From the assertion of ``hresetn``, for a pulse of any length, ``ahb_hreadyout`` is high and ``ahb_hresp`` low until the slave takes an address phase. A pulse with no ``hclk`` edge in it must not begin before the third ``hclk`` edge after the release of the previous one. ``ahb_hreadyout`` is high in every cycle that is not a wait state of a transfer to this slave. An address phase in the first ``hclk`` cycle after the release is taken and served. Register accesses while the core is in reset or clearing its tables end with ERROR.
==========================================  ==============================================================
