Fragaria-SIC interface
======================

Registers
---------

The AXI4-Lite slave decodes byte addresses. Every register is 32 bits wide
and word aligned. Reserved bits read as zero and are ignored on writes.

=========== ================== ==== ===========================================
address     register           type fields
=========== ================== ==== ===========================================
0x000       CONTROL            RW   [0] ENABLE, reset 0
0x004       SET_SELECT         RW   [2:0] requested set; a write requests a
                                    switch; reads the last value written, reset 0
0x008       STATUS             RO,  [2:0] SET_IN_USE, [4] SWITCH_PENDING,
                               W1C  [5] WRITES_PENDING, [8] WRITE_DROPPED
                                    (sticky, write 1 to clear)
0x00C       IDENT              RO   [7:0] ORDERS (2 base, 3 final),
                                    [15:8] LANES, [31:16] 0x5343
0x100+4t    DELAY[t], t=0..7   RW   [7:0] integer delay of TX stream t, reset 0
0x120       REF_STATUS         RO,  [0] TX_OVERRUN (sticky, write 1 to clear)
                               W1C
0x200+16t   TAP[t][j],         RW   [11:0] tap j of stream t, signed with 10
+4j         j=0..3                  fraction bits; reset 0x400 for j = 0, else 0
=========== ================== ==== ===========================================

Registers from 0x100 up live in the reference unit and are reached over the
register bus. The slave answers SLVERR, and changes nothing, for an address
not in the table, a write to IDENT, and a write whose ``s_axi_wstrb`` is not
0xF. Read data with SLVERR is zero. An address that is not word aligned is
not in the table. The slave takes one access at a time and a write only with
its address and data together. A read and a write that wait together are
taken in turn.

Register bus
   The top sends one access at a time: ``reg_valid`` for one cycle with
   ``reg_write``, ``reg_addr`` (byte address bits 9:2) and ``reg_wdata``
   (bits 15:0 of the AXI data). The reference unit answers with ``reg_done``
   for one cycle, and ``reg_rdata`` for a read, after a fixed number of
   cycles.

Timing at the ports
-------------------

Cycles are counted on ``core_clk``. An input is in cycle n when the rising
edge that ends cycle n samples it, and an output is in cycle n when the edge
that begins cycle n drives it. The AXI handshake of a transfer is the cycle
in which the address (and, for a write, the data) handshake completes.

Register writes
   A ``DELAY`` or ``TAP`` write whose handshake is in cycle h applies to every
   frame whose TX strobe is in cycle h + 3 or later, and to none before.
   ``ENABLE`` is sampled for each frame 68 cycles after its TX strobe, four
   cycles ahead of the frame's estimate load, and a ``CONTROL`` write whose
   handshake is in cycle h shows from cycle h + 2. The frames whose TX strobe
   is in cycle h - 66 or later therefore use the new value.

Set requests
   ``SET_IN_USE`` is 0 after a core reset. A write of the set already in use
   to ``SET_SELECT`` is a request like any other: it replaces a pending
   request and sets ``SWITCH_PENDING`` until the next staging start at which
   the writes that it noted are done, and ``SET_IN_USE`` does not change.

Write and read responses
   ``s_axi_bresp`` and ``s_axi_rresp`` are OKAY after the AXI reset and change
   only when their valid rises, so each holds the last response while
   ``s_axi_bvalid`` or ``s_axi_rvalid`` is low. ``s_axi_rdata`` is valid only
   with ``s_axi_rvalid``.

RX output
   ``rx_out_data`` changes only in a cycle in which ``rx_out_strobe`` is 1, with
   one exception: a sample that a core reset cuts in the last stage changes it
   in cycle f + 5 without a strobe (f is defined below).

Core reset
   Let f be the first cycle in which ``core_rst_n`` is low at the port and r
   the first cycle in which it is high again. The block behaves as follows.
   The first reset after power-up starts from unknown register contents, so
   its entry cycles (those counted from f) come two cycles later.

   ============================================= ===================================
   port                                          behaviour
   ============================================= ===================================
   ``coef_ready``                                0 from cycle f + 2 to r + 3, and 1
                                                 in cycle r + 4; a word can still be
                                                 taken in cycles f and f + 1
   ``s_axi_arready``, ``s_axi_awready``          no address handshake from cycle
                                                 f + 4 to r + 5; a transfer whose
                                                 response is not valid by cycle
                                                 f + 3 is answered with SLVERR
   ``rx_in_strobe`` to ``rx_out_strobe``         a sample in cycle f + 1 to r + 3 is
                                                 dropped; every other sample leaves
                                                 four cycles after it entered
   ============================================= ===================================
