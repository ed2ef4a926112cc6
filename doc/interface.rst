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
                                    (sticky, write 1 to clear),
                                    [15:12] METAL_REVISION, 1 (read only),
                                    [17:16] SAMPLE_RATE (read only): 0 for
                                    30.72 MS/s, 1 for 46.08 MS/s
0x00C       IDENT              RO   [7:0] ORDERS (2 base, 3 final),
                                    [15:8] LANES, [31:16] 0x5343
0x100+4t    DELAY[t], t=0..7   RW   [7:0] integer delay of TX stream t, reset 0
0x120       REF_STATUS         RO,  [0] TX_OVERRUN (sticky, write 1 to clear)
                               W1C
0x200+16t   TAP[t][j],         RW   [11:0] tap j of stream t, signed with 10
+4j         j=0..3                  fraction bits; reset 0x400 for j = 0, else 0
=========== ================== ==== ===========================================

``METAL_REVISION`` counts the changes of function made in metal alone since
release 1.1. It reads 1 from release 1.2 on (release 1.3 carries release
1.2's function in full layers and reads 1 too), and 0 in release 1.1, whose
bits 15:12 of ``STATUS`` were reserved. A later change in metal alone reads
2. A write to ``STATUS`` leaves it unchanged.

``SAMPLE_RATE`` tells the two variants apart: 0 for the 30.72 MS/s variant
(36 cycles a frame), whose bits 17:16 were reserved and read 0 before
release 2.0, and 1 for the 46.08 MS/s variant (24 cycles a frame). Values 2
and 3 are not used. The timing below that depends on the frame is given for
both variants, and every relation that does not name a variant holds in
both.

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
   ``ENABLE`` is sampled for each frame 68 cycles (46.08 MS/s: 58) after its
   TX strobe, four cycles ahead of the frame's estimate load, and a
   ``CONTROL`` write whose handshake is in cycle h shows from cycle h + 2.
   The frames whose TX strobe is in cycle h - 66 (46.08 MS/s: h - 56) or
   later therefore use the new value.

   ``ENABLE`` is also sampled without a frame, in every cycle c in which it
   is 0 and no sample was taken in cycles c - 71 to c - 1 (46.08 MS/s:
   c - 47 to c - 1). A sample of 0 in cycle c, with or without a frame,
   writes zero into the estimate registers, and the RX samples from cycle
   c + 4 on pass unchanged until a frame's sample of 1. While accepted TX
   strobes come at most 72 cycles apart (46.08 MS/s: 48), every sample is a
   frame's and the timing above holds. With TX strobes stopped, the last
   accepted in cycle t, a write of 0 whose handshake is in cycle h passes
   RX unchanged from cycle h + 6 or t + 144 (46.08 MS/s: t + 110), whichever
   is later. Before the first accepted frame after a core reset the
   estimates are zero, and the cycles of the samples without a frame are
   not given.

Coefficient writes
   A word is taken in the cycle a of its handshake (``coef_valid`` and
   ``coef_ready`` both 1). The words then have their turns one at a time, in
   the order in which they were taken. The turn of a word is the first cycle
   y, from a + 2 on and after the previous word's turn, in which the word is
   dropped or written.

   * The word is dropped in cycle y when its set is ``SET_IN_USE`` in cycle y,
     or when a switch is pending in cycle y, the word's set is the requested
     set and the word was taken after the request's handshake.
     ``WRITE_DROPPED`` is then set from cycle y + 1.
   * Otherwise it is written if the SRAMs are not read in cycle y + 2 and
     the word does not wait for a sweep (below), and it waits for a later
     cycle if either holds. A written word is on ``cw_valid`` at the slice
     pins in cycle y + 1 and is written into its SRAM in cycle y + 2.

   A source holds ``coef_valid`` and ``coef_data`` until the handshake.
   While a word is pending, ``coef_ready`` may be 0 or 1.

   With no word ahead of it and no read in the way, a word taken in cycle a
   is therefore in its SRAM in cycle a + 4. A word is pending in cycles a + 1
   to y when it is dropped and in cycles a + 1 to y + 1 when it is written.
   ``coef_ready`` is 1 in every cycle in which no word is pending and the
   core is ready, so an idle port takes a word in the cycle in which it is
   offered. The SRAMs are
   read in the following cycles for each accepted TX frame, whose strobe is
   in cycle t.

   ========== ======== ================ ===================================
   variant    revision words read ahead sweep
   ========== ======== ================ ===================================
   30.72 MS/s base     t + 14 to t + 21 t + 22 to t + 37
   30.72 MS/s final    t + 14 to t + 23 t + 26 to t + 47
   46.08 MS/s base     none             t + 22 + i for i = 1 to 15,
                                        i mod 4 not 0 (12 pair reads)
   46.08 MS/s final    none             t + 26 + i for i = 1 to 21,
                                        i mod 4 not 0 (16 pair reads)
   ========== ======== ================ ===================================

   The sweep of frame t holds the frame's set, and a word of that set waits
   in every cycle y from the first cycle in the table below up to the
   cycle in which y + 2 comes after the sweep's last read. The word's turn
   is then the first later cycle that meets the other rules.

   ========== ======== ==========================
   variant    revision a word of the sweep's set
                       waits in cycles
   ========== ======== ==========================
   30.72 MS/s base     t + 18 to t + 35
   30.72 MS/s final    t + 22 to t + 45
   46.08 MS/s base     t + 18 to t + 35
   46.08 MS/s final    t + 22 to t + 45
   ========== ======== ==========================

   A word of the sweep's set is dropped while that set is ``SET_IN_USE``, so
   it can wait only after a switch to another set has taken effect at a
   staging start inside these cycles. At 30.72 MS/s the next staging start
   is in cycle t + 45, after every wait has ended, so no word waits for a
   sweep. At 46.08 MS/s it is in cycle t + 33, and a word for the old set
   whose turn would come in cycles t + 34 to t + 35 (base) or t + 34 to
   t + 45 (final) waits.

   With strobes 36 cycles apart and a backlog in the port, the turns that
   write fall in cycles t to t + 11 of each frame in the base revision, 12
   words a frame, and in cycles t + 10, t + 11, t + 22 and t + 23 in the
   final revision, 4 words a frame. With strobes 24 cycles apart they fall
   in cycles t, t + 4, t + 8 and t + 12 to t + 20 in the base revision, 12
   words a frame, and in cycles t, t + 4, t + 8, t + 12, t + 16, t + 20,
   t + 22 and t + 23 in the final revision, 8 words a frame.

Set requests
   A frame whose TX strobe is accepted in cycle t has its staging start in
   cycle t + 9. A ``SET_SELECT`` write whose handshake is in cycle h notes
   every word taken in cycle h or earlier. It is pending from cycle h + 2 and
   takes effect at the first staging start S, in cycle h + 2 or later, at
   which none of the words that it noted is pending. That frame is the first
   to read the new set, and ``SET_IN_USE`` and ``SWITCH_PENDING`` change in
   cycle S + 1. A write whose cycle h + 1 finds ``SWITCH_PENDING`` 1 and
   ``SET_SELECT`` already equal to the value written changes nothing: the pending
   request keeps its noted words and its handshake, also when a staging
   start in cycle h + 1 takes it, so a repeated write never postpones a
   switch. Every other write is a new request. It replaces a pending one
   from its own cycle h + 2, so a staging start in its cycle h + 1 can
   still take the earlier request.

   ``SET_IN_USE`` is 0 after a core reset. A write of the set already in use
   to ``SET_SELECT`` is a request like any other: it replaces a pending
   request for another set and sets ``SWITCH_PENDING`` until its staging
   start, and ``SET_IN_USE`` does not change.

Status reads
   A ``STATUS`` read whose handshake is in cycle h returns the fields as
   they are in cycle h + 1. ``WRITES_PENDING`` is 1 in a cycle in which a
   word is pending. A write of 1 to ``WRITE_DROPPED`` whose handshake is in
   cycle h clears the bit from cycle h + 2, unless a word is dropped in cycle
   h + 1.

   An overrun strobe in cycle s sets ``TX_OVERRUN`` from cycle s + 2. A
   write of 1 to it whose handshake is in cycle h clears it from cycle
   h + 4, unless an overrun strobe comes in cycle h + 2. A ``REF_STATUS``
   read whose handshake is in cycle h returns the bit as it is in cycle
   h + 3.

Write and read responses
   ``s_axi_bresp`` and ``s_axi_rresp`` are OKAY after the AXI reset and change
   only when their valid rises, so each holds the last response while
   ``s_axi_bvalid`` or ``s_axi_rvalid`` is low. ``s_axi_rdata`` is valid only
   with ``s_axi_rvalid``. The response of an access whose handshake is in
   cycle h is valid from cycle h + 1 when the slave answers SLVERR for the
   address or the strobes, from h + 3 for a register below 0x100 and from
   h + 7 for one from 0x100 up.

RX output
   ``rx_out_data`` changes only in a cycle in which ``rx_out_strobe`` is 1, with
   one exception: a sample that a core reset cuts in the last stage changes it
   in cycle f + 5 without a strobe (f is defined below). I and Q of every
   sample lie in -2047..2047. A difference of -2048 or less leaves as -2047,
   in the same cycle as any other sample, and so does an RX in of -2048 while
   ``ENABLE`` is 0. Release 1.1 let -2048 leave.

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
                                                 f + 2 is answered with SLVERR, and
                                                 every other with its own response
   ``rx_in_strobe`` to ``rx_out_strobe``         a sample in cycle f + 1 to r + 3 is
                                                 dropped; every other sample leaves
                                                 four cycles after it entered; a
                                                 sample in cycle f is cancelled as
                                                 without the reset, and one from
                                                 r + 4 on only with frames accepted
                                                 after the reset
   ``tx_ref_strobe``                             a strobe in cycle r to r + 2 is
                                                 ignored; the first strobe from cycle
                                                 r + 3 on is accepted
   ============================================= ===================================

   Every coefficient word that has not had its turn by cycle f + 1 is lost,
   which includes the words taken in cycles f and f + 1. The words written
   before are kept. The router works as before the reset in cycles f and
   f + 1, and the SRAM reads that the read table gives for cycles f + 2 and
   f + 3 still take place, so a word whose turn would fall in cycle f or
   f + 1 waits for such a read and is lost. A lost word is not dropped and
   does not set ``WRITE_DROPPED``. After the reset ``SET_SELECT``,
   ``SET_IN_USE``, ``SWITCH_PENDING`` and ``WRITE_DROPPED`` read 0.
