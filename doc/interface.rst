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
