Fragaria-SIC specification
==========================

Fragaria-SIC cancels the transmit leakage that reaches the eight receive
chains of one 8T8R subarray. For every TX-RX pair it evaluates a memory
polynomial of the delayed transmit reference, sums it over the eight TX
chains and subtracts the sum from the received sample. The block runs on one
core clock of 1,105.92 MHz, 36 times the sample rate of 30.72 MS/s, so a
sample frame has exactly 36 core cycles (24 cycles at 46.08 MS/s in the
variant for wider channels). The baseband chip carries four copies.

Two revisions are delivered from one RTL. The base revision has the linear
and the cubic basis. The final revision adds a fifth-order basis and is
selected by the define ``FRAGARIA_FINAL``. Both have the same ports, tag
fields, address ranges, outlines, pins and macro locations.

Each revision comes in two variants, which differ in their sample rate,
with the frame schedule that follows from it, and in the slice's
coefficient memories. The variant is chosen when the RTL is built, and each
has its own netlists and layouts of every level.

======= ================= =========== ================ ========================== ===========
variant define            sample rate ``FRAME_CYCLES`` slice SRAMs                block SRAMs
======= ================= =========== ================ ========================== ===========
``30``  (none)            30.72 MS/s  36               2 ``fakeram_256x64``       12
``46``  ``FRAGARIA_46``   46.08 MS/s  24               4 ``fakeram7_128x64``      20
======= ================= =========== ================ ========================== ===========

Both variants have the same levels, instance names, clocks, modes, ports,
registers and coefficient word format, and the same outlines, pins, pin
order, channels and power grid outside the slice's SRAMs, so the 46.08 MS/s
variant stands in the chip's floorplan where the 30.72 MS/s variant stands.
Software reads the variant from ``STATUS.SAMPLE_RATE``. Where this
specification gives a cycle count without naming a variant, it holds for
both. The sections below describe the 30.72 MS/s variant first, and the
46.08 MS/s variant's own schedule is given beside it.

Levels
------

=================== ================== =============================== ============= =====
level               kind               instances                       planned cells SRAMs
=================== ================== =============================== ============= =====
``fragaria_sic``    top                1                               14,500 own    0
``reference_unit``  hardened partition ``u_reference``                 13,000        4
``canceller_slice`` hardened partition ``u_slice0`` to ``u_slice3``    20,300 each   2 each
=================== ================== =============================== ============= =====

The slice of the 46.08 MS/s variant holds four SRAMs.

The planned sizes were first 10,000, 18,000 and 22,000 cells, about 116,000
in all. The first synthesis gave 9,270 cells a slice with four lanes and
18,199 with six, so ``LANES`` is 6, the value nearest the plan; with the
clock tree and the hold and port buffers the routed slice has 22,200 cells in
the final revision. The reference unit came out smaller than its estimate and
the top's own logic, with the broadcast, port and scan-enable buffers, larger,
every unit at full function. Their planned sizes were corrected to their
routed counts in the final revision (12,699 and 14,454), rounded up. The
block was planned at about 116,000 placed cells. Release 1.3's power changes
took about 2,100 cells out of each final slice (registers of the paired
partial products and the operand stages, and the repair and SLVT cells that
the relieved multiply stage no longer needs), so the slice's planned size is
its routed count of 20,255, rounded, and the block's about 108,000 (107,778
routed in the final revision, with the top's 13,484 and the reference unit's
13,274).

Every SRAM is ``fakeram_256x64`` (single port, 256 words of 64 bits) behind
the wrapper ``sram_256x64``, which also holds the SRAM's clock gate. The
project's own model of the macro, ``tb/models/fakeram_256x64.sv``,
overwrites on a write, returns unknown read data after a clock edge with the
chip enable low and corrupts the whole array on an unknown address or write
enable. It is the macro's model in every simulation. The 46.08 MS/s
variant's slice SRAMs are ``fakeram7_128x64`` (single port, 128 words of 64
bits, 16.72 x 21.6 um, the same pins but one address bit fewer and the same
clock energy as ``fakeram_256x64``) behind the wrapper ``sram_128x64``,
whose model
``tb/models/fakeram7_128x64.sv`` behaves alike; the platform ships an empty
stub as the macro's model. Clock gates are
``ICGx1_ASAP7_75t_R`` cells behind the wrapper ``clock_gate``, whose test
enable is ``scan_en``.

Number formats
--------------

Every sample is complex, a 12-bit two's complement I and Q packed as
``{I, Q}`` in 24 bits (I in bits 23:12). One LSB is 2^-11 of full scale.
Stream k of a 192-bit bus occupies bits 24k+23 to 24k.

``sat12(v)`` limits an integer to -2048..2047, and ``sym12(v)`` to
-2047..2047. ``v >>> n`` is an arithmetic
shift, so ``(v + 2^(n-1)) >>> n`` rounds half up. Every step below acts on I
and Q separately unless it says otherwise, and is exact before its rounding.

======================== ======================================= ====================
quantity                 format                                  range
======================== ======================================= ====================
TX, RX and basis samples 12-bit signed, 11 fraction bits         -1 to 1 - 2^-11
coefficient              12-bit signed complex, 11 fraction bits as above
fractional-delay tap     12-bit signed real, 10 fraction bits    -2 to 2 - 2^-10
power ``p12``            12-bit unsigned, 10 fraction bits       0 to 2
accumulator              31-bit signed, 22 fraction bits         exact for 64 terms
======================== ======================================= ====================

Reference path
--------------

Integer delay
   Stream t has a delay ``d_t`` of 0 to 255 samples. Frame n writes
   ``x_t[n]`` and reads ``xd_t[n] = x_t[n - d_t]``. A delay of 0 returns the
   sample of the same frame.

Fractional-delay filter
   Four real taps ``h_t,j`` (j = 0..3) act on the last four delayed samples of
   the stream: ``s = sum_j h_t,j * xd_t[n-j]`` and
   ``y_t[n] = sat12((s + 512) >>> 10)``. The three older samples are those
   read in the stream's three previous accepted frames. After reset
   ``h_t,0 = 1.0`` (1024) and the other taps are 0, so the filter passes the
   delayed sample unchanged.

Basis
   ``P = yI^2 + yQ^2`` and ``p12 = (P + 2048) >> 12``, which is ``|y|^2``
   with 10 fraction bits. The cubic basis is
   ``c = sat12((y * p12 + 512) >>> 10)``. The final revision adds the
   fifth-order basis ``f = sat12((c * p12 + 512) >>> 10)``, formed from the
   saturated ``c``.

Valid history
   A stream's basis is zero until the filter holds four samples that were
   written since reset and read at the stream's present delay. A frame counter
   ``W``, cleared by reset and saturating at 511, counts the accepted frames
   including the present one; the sample read in frame n is valid when
   ``W > d_t``. A per-stream count ``H_t`` (0 to 4) is cleared by reset. In
   each accepted frame, ``H_t`` is set to 0 if the delay used differs from the
   one used in the stream's previous accepted frame; then it goes up by one
   (saturating at 4) if the sample read is valid, and is set to 0 if not.
   If ``H_t`` is below 4 after that, ``y_t``, ``c_t`` and ``f_t`` are 0 for the
   frame. The frame from which a delay register write applies is given in
   the interface description under Register writes.

TX strobe spacing
   A TX strobe less than ``FRAME_CYCLES`` cycles (36, or 24 at 46.08 MS/s)
   after the last accepted one is ignored:
   its frame is not written or processed, and the sticky ``TX_OVERRUN`` bit is
   set. The first strobe after reset is always accepted.

Canceller
---------

Window entries
   For each RX chain the estimate sums ``E`` products of a coefficient and a
   window entry, with ``E`` = 48 in the base and 64 in the final revision.
   Entry ``e`` is numbered as follows, where k is the tap (0 is the present
   frame, 1 and 2 the previous accepted frames).

   ============ ================================ ======================
   entries      basis                            numbering
   ============ ================================ ======================
   0 to 23      ``y_t[n-k]``, k = 0..2           ``e = 3t + k``
   24 to 47     ``c_t[n-k]``, k = 0..2           ``e = 24 + 3t + k``
   48 to 63     ``f_t[n-k]``, k = 0..1 (final)   ``e = 48 + 2t + k``
   ============ ================================ ======================

   The window shifts once per sweep, so tap k is the basis of the k-th
   previous frame that was processed, and reset clears it to zero.

Coefficients
   Coefficient ``a_r,e`` of RX chain r for entry e is held in word
   ``{set, e >> 1}`` of the SRAM of chain r, bits 23:0 for even e and bits
   47:24 for odd e. Bits 63:48 are written as zero. Chain r is chain a
   (SRAM A) of slice ``r >> 1`` when r is even and chain b (SRAM B) when r is
   odd. There are eight sets of 24 words (base) or 32 words (final). In the
   base revision words 24 to 31 of a set are written and never read.

Products and sum
   ``pI = aI*bI - aQ*bQ`` and ``pQ = aI*bQ + aQ*bI``, exactly.
   ``acc = sum over e of p``, exactly, in 31 bits.
   The estimate is ``est = sat12((acc + 1024) >>> 11)``.

Subtraction
   ``rx_out = sym12(rx_in - est)`` for I and Q. While ``ENABLE`` is 0 the
   estimate register is written with zero, so RX passes unchanged except
   that an RX in of -2048 leaves as -2047. The write comes with each
   frame's load and, once TX frames stop, without a frame, within a bound
   that the interface description gives under Register writes. Release 1.1 used ``sat12`` here,
   so -2048 could leave; that value has no 12-bit negation, and a following
   stage that conjugates or negates a sample turns it into itself. The slice
   still subtracts and saturates with ``sat12``, and the RX out register
   takes bit 0 of each part ORed with a detector of 0x800 in the crossing
   register, so the output changes in the same cycle as in release 1.1.

Frame schedule
--------------

Cycle 0 is the cycle in which ``tx_ref_strobe`` is 1 at the block port.
The reference unit writes the frame, reads the eight delayed samples,
filters them and sends the basis to the window, two samples a cycle with
their tags, over ``BASIS_CYCLES`` cycles (8 base, 12 final). Stream t's
``y_t`` and ``c_t`` come together; in the final revision ``f`` follows for
two streams a cycle.

The sequencer fixes the set of the coming sweep when the frame's first basis
sample arrives (staging start), starts the sweep when the staging buffer
holds the whole frame, and broadcasts the operands of each sweep cycle to all
slices. A sweep has ``SWEEP_CYCLES`` cycles (24 base and 32 final with four
lanes; 16 and 22 with six). Sweep cycle i carries entries ``OPERANDS*i`` to
``OPERANDS*i + OPERANDS - 1`` as operands 0 to ``OPERANDS-1`` (entries past
E are zero).

The operand select reads the window ``OPERAND_LAG + DATA_DELAY`` cycles (4
with six lanes) after the sweep cycle that it serves, and a frame's entries
must stand in the window until the select has read the last of them. At
30.72 MS/s the window shifts in the cycle in which the sweep starts, and the
select's last read of a frame, 4 cycles after its last sweep cycle, comes
at least 10 cycles before the next shift. At 46.08 MS/s the window shifts
four cycles later, in the cycle before the select reads the first operands
of the sweep, so it holds a frame's entries from the select's first read
for one frame period, until the next frame's shift, and the select reads
them for 22 of those 24 cycles in the final revision. A shift at the
sweep's start would there let the last two sweep cycles of a final-revision
frame (entries 60 to 63) read the next frame's entries. The staging buffer
is read by the shift and written again by the next frame's first basis
pair 8 cycles later in the final revision and 12 in the base at 46.08 MS/s
(24 and 28 at 30.72 MS/s).

At the end of a sweep each slice rounds its two sums into hold registers. The
estimate registers load from the hold registers at one fixed cycle after the
TX strobe, ``ESTIMATE_DELAY``, the same in both revisions: 72 at 30.72 MS/s
and 62 at 46.08 MS/s. An RX sample at the ``rx_in`` port in cycle u is
cancelled with the estimate of the latest accepted TX frame whose strobe was
at the port in a cycle ``t <= u - ESTIMATE_DELAY``, and leaves ``rx_out`` in
cycle u + 4. With strobes ``FRAME_CYCLES`` apart and counted from the
latest TX strobe at or before the RX sample, the estimate is that of the
frame two strobes earlier at 30.72 MS/s, and at 46.08 MS/s of the frame
three strobes earlier when the latest strobe came less than 14 cycles
before the sample, else two. The smallest cancellation delay is two
samples in both variants, and the delay registers and taps must account for
the rest. An RX sample that meets the estimate register's write
uses the estimate that the rule above gives. ``ENABLE`` is sampled for a
frame four cycles before its load, in cycle ``ESTIMATE_DELAY - 4`` after
the strobe.

A hold register keeps a frame's sum from the end of its sweep until the end of
the next frame's sweep, so the estimate load must fall in that window in both
revisions. Counted as the cycle of the load (``ESTIMATE_DELAY``, one cycle
after ``op_commit`` at the slice pins) after the frame's strobe, the
windows are the following.

=============== ========= ========== ========== ==========
lanes           variant   base       final      load
=============== ========= ========== ========== ==========
six             30        45 to 80   55 to 90   72
six             46        45 to 68   55 to 78   62
four            30        53 to 88   65 to 100  72
=============== ========= ========== ========== ==========

The load lies inside every window with at least 6 cycles to spare. At 24
cycles a frame only 55 to 68 lie in both revisions' windows, and 62 is near
its middle. The 46.08 MS/s variant has six lanes only, because four lanes
would need 32 sweep cycles in the final revision.

Coefficient memory schedule
   The sequencer alone decides every SRAM access. At 30.72 MS/s a slice SRAM
   is read once in each sweep cycle, and with six lanes also
   ``PREFETCH_WORDS`` times (8 base, 10 final) in the cycles after staging
   start, ahead of the sweep. Every other cycle is spare, and a spare cycle
   can carry one coefficient write to one SRAM of one slice. With strobes 36
   cycles apart there are 12 spare cycles a frame in the base and 4 in the
   final revision, with four lanes and with six.

   At 46.08 MS/s each chain's set lies in two banks, the even words in bank
   0 and the odd words in bank 1, and a read fetches a word pair, words 2p
   and 2p + 1, from both banks of both chains at once. A sweep reads its
   ``SET_WORDS / 2`` pairs (12 base, 16 final) in order, pair p in sweep
   cycle ``p + p / 3 + 1`` (integer division), which is every sweep cycle i
   with i mod 4 not 0. A sweep cycle uses a word and a half of each chain,
   so pair p is first needed in sweep cycle ``p + p / 3`` and the read
   comes one cycle after it, which the slice's selection stage allows (see
   Partition ports). There are no reads ahead of the sweep. The sweep cycles
   with i mod 4 equal to 0 and the cycles between sweeps are spare: with
   strobes 24 cycles apart, 12 a frame in the base and 8 in the final
   revision. A coefficient write goes to one bank of one chain of one slice.

   A six-lane slice serves the reads of its kept words from its coefficient
   buffer and leaves its SRAMs idle in those cycles (see Slice datapath),
   which changes nothing in this schedule.

Coefficient sets
   ``SET_IN_USE`` is the set that the coming sweeps read. A write to
   ``SET_SELECT`` requests a switch to another set. The request notes the
   coefficient writes accepted at the ``coef`` port before it and not yet
   written or dropped. The switch takes effect at the first staging start at
   which all of those are done, in all slices at once, because the set travels
   with the operands. A later request replaces a pending one, except that
   a write of the set that the pending request names leaves that request
   as it is.

   The router drops a coefficient write, and sets the sticky
   ``WRITE_DROPPED`` bit, when its set is ``SET_IN_USE``, or the requested set
   of a pending switch when the write was accepted after that request. A write
   to the set of a sweep that is still running after a switch waits until
   that sweep's last SRAM read is made, so it is neither lost nor read by
   that sweep. At 30.72 MS/s with six lanes no write ever waits so, because
   a word for the old set has its turn from t + 46 on, where t is the
   strobe of the old set's last frame, and reaches its SRAM from t + 48,
   after that sweep's last read (t + 47 in the final revision). The wait
   serves the four-lane schedule. At 46.08 MS/s a switch takes effect at a staging start
   that comes before the previous sweep has ended (final revision: staging
   start 33 cycles after a frame's strobe, while that frame's pair reads reach
   the SRAMs until cycle 47), so a word for the old set that comes soon
   after a switch waits for those reads. A word accepted in or before the cycle of the
   ``SET_SELECT`` write's handshake counts as before the request, and a later
   one as after it. A write is done once it has left the top for the slice's
   pins or has been dropped. A drop that meets a write of 1 to
   ``WRITE_DROPPED`` leaves the bit set. A core reset loses every word that
   has not been written or dropped by the cycle after the reset reaches the
   port, and keeps the words written before. The interface description gives
   these relations to the cycle.

   To load set s and switch to it, software writes the set's words to the
   ``coef`` port, writes s to ``SET_SELECT``, and polls ``STATUS`` until
   ``SWITCH_PENDING`` is 0 and ``SET_IN_USE`` is s. It can refill the old set
   as soon as the switch has taken effect.

Clocks and resets
-----------------

============ ===================== ============ ==========================================
clock        port                  period       note
============ ===================== ============ ==========================================
core_clk     ``core_clk``          904.2 ps     every partition has only this clock
axi_clk      ``axi_clk``           1,808.4 ps   core divided by 2, rising edges coincident
scan_clk     ``core_clk``          10 ns        shift mode only
scan_axi_clk ``axi_clk``           10 ns        shift mode only, scan_clk at the second port
============ ===================== ============ ==========================================

No clock is asynchronous to another. Paths between ``axi_clk`` and
``core_clk`` are timed as synchronous paths. The AXI slave is the only logic
on ``axi_clk``.

The chip must bring ``core_clk`` and ``axi_clk`` to their ports with at most
20 ps of skew between them, because the two ports are fed on separate nets.
Paths between the two clocks carry this skew on top of the uncertainty, so
their setup uncertainty is 47 ps and their hold uncertainty 28 ps. In shift
mode the scan clock reaches the block over the same two nets, so its copy
at ``axi_clk`` is a clock of its own, ``scan_axi_clk``, and paths between
the two carry the same skew. Inside the
block the ``axi_clk`` tree is balanced against the ``core_clk`` registers that
exchange data with the AXI slave.

Both resets are synchronous and active low: ``core_rst_n`` on ``core_clk`` and
``axi_rst_n`` on ``axi_clk``. The core reset is pipelined from the top to
each partition. A core-ready flag, set at the end of the longest reset branch,
gates ``coef_ready`` and the AXI slave's acceptance. Only control state is
reset; datapath registers are qualified by valids, the window's history is
cleared and the estimate registers are cleared.

============== ================= ==============================================
reset          minimum length    what it does alone
============== ================= ==============================================
``core_rst_n`` 16 core cycles    clears all core control state, the window and the
                                 estimates; ``ENABLE`` goes to 0, so RX passes
                                 unchanged; the AXI slave completes a transfer in
                                 flight with SLVERR and accepts nothing until the
                                 core is ready; SRAM contents are kept
``axi_rst_n``  4 axi_clk cycles  clears the AXI slave and the request and
                                 completion flags; the core keeps running with its
                                 registers unchanged, finishes a register-bus
                                 access that it started and discards its result
============== ================= ==============================================

Clock gating
------------

Many registers that load only in some cycles, and every SRAM, are clocked
through a clock gate whose enable is the load condition. The clock pin of
``fakeram_256x64`` (and ``fakeram7_128x64``) draws its internal power on
every edge, whether the macro is accessed or not, so ``sram_256x64`` and
``sram_128x64`` clock the macro through a gate of their own that is open
exactly in the cycles in which the chip enable is 1.

======================== =============================================== ===================================
SRAM                     gate open in the cycles of                      cycles a frame
======================== =============================================== ===================================
slice SRAM A and B       each read that the slice makes (read-ahead and   24 base, 32 final, plus one for
(30.72 MS/s)             sweep, but not a kept word of the kept set) and  each coefficient write to it; 8
                         each coefficient write to that SRAM              and 16 while the set is unchanged
slice bank 0 and 1 of    each pair read that the slice makes (but not a   12 base, 16 final, plus one for
chain a and b            kept pair of the kept set) and each coefficient  each coefficient write to it; 3
(46.08 MS/s)             write to that bank                               and 7 while the set is unchanged
reference unit SRAM j    the frame's write and the reads of streams 2j    3
                         and 2j+1
======================== =============================================== ===================================

Registers at an input bus load only with the bus's strobe or handshake,
because the bus may change in every cycle between strobes: the reference
unit's TX frame register (with ``tx_ref_strobe`` while no frame is held), each
slice's RX sample register (with ``rx_in_strobe``), and the coefficient
port's word register (with the ``coef_valid`` and ``coef_ready`` handshake).
The coefficient port's FIFO entries load only when a word is written into
them, and its ``cw_`` registers only when a word is issued, since the slices
read ``cw_`` only with ``cw_valid``.

Between accesses the macro sees no clock edge, so its read data holds the
last word read instead of going unknown. Every register that takes read
data (the slice's coefficient slots and the reference unit's delayed
sample) loads it only in the cycle after a read, so no result depends on
the read data between accesses. After shifting the read data is unknown
until the next read.

The SRAM gate is placed beside the SRAM's clock pin and takes its clock from
the net that feeds the nearest leaf buffer of the clock tree, so the SRAM is
clocked close to the registers that launch into it and capture from it. The
clock tree stage sizes the gate to ``ICGx8DC_ASAP7_75t_L``, because the
pin's 25 fF would give the x1 gate an edge of about 360 ps at the slow
corner. The sized gate gives an edge of about 35 ps and a delay of about
40 ps there.

Slice datapath
--------------

A six-lane slice registers the three operands of a sweep cycle at its pins
and multiplies them in the next cycle with the sweep cycle's three
coefficients from each chain's coefficient buffer, which selects them from
its slots and registers them in the cycle before. Each
complex multiplier splits the operand's I and Q into a signed upper part
(bits 11:6) and an unsigned lower part (bits 5:0). Its first stage registers
four sums in 19 bits each, ``aI*bI_hi - aQ*bQ_hi``, ``aI*bI_lo - aQ*bQ_lo``,
``aI*bQ_hi + aQ*bI_hi`` and ``aI*bQ_lo + aQ*bI_lo``, where ``a`` is the
coefficient and ``b`` the operand. Its second stage registers
``pI = (sum_hi << 6) + sum_lo`` and ``pQ`` alike, in 25 bits, exactly as
the products above.

Coefficient buffer
   Each chain's buffer has ``KEPT_WORDS`` slots for words 0 to
   ``KEPT_WORDS - 1`` of a set, the kept words, and ``STREAM_SLOTS`` slots
   that the other words of a sweep take in turn (word w in slot
   ``KEPT_WORDS + (w - KEPT_WORDS) mod STREAM_SLOTS``). ``KEPT_WORDS`` is 16
   in both revisions, as many as the final slice's utilization band leaves
   room for, and ``STREAM_SLOTS`` is
   ``PREFETCH_WORDS + 2 - (KEPT_WORDS + 1) / 3`` (5 base, 7 final), the
   fewest in which no word is replaced before its last use. A slot loads
   only in the cycle after the read that fills it.

   At 46.08 MS/s a read fills two slots of each chain's buffer, the even
   word's from bank 0 and the odd word's from bank 1. ``KEPT_WORDS`` is 18
   there, sized to the final slice's band like the 16 at 30.72 MS/s (see
   Floorplan), and ``STREAM_SLOTS`` is 4 in both revisions: pair p is read
   one cycle after its first use (see Coefficient memory schedule), pair
   p + 2 is read in sweep cycle ``p + p / 3 + 3`` or later and takes p's
   stream slots no earlier than the cycle after p's last use, in sweep
   cycle ``p + p / 3 + 1``, has been selected. Both numbers are multiples of
   two, so every slot holds words of one bank.

   The kept slots hold the words of one set, the kept set, which is valid
   once the reads of words 0 to ``KEPT_WORDS - 1`` of one frame all came from
   the SRAMs with no coefficient write to that set in between. While it is
   valid, a read of a kept word of the kept set leaves both SRAMs idle and
   the sweep takes the word from its slot. A read of word 0 of another set,
   or while the kept set is not valid, starts a refill. A coefficient write
   to the kept set, to either SRAM, a read of another kept word of another
   set (which the sequencer never makes) and a core reset make it not valid.
   Because every write to the kept set makes it not valid, a valid kept set
   holds exactly what the SRAMs hold at the same addresses. While the set in
   use stays the same, each SRAM is therefore read 8 times a frame in the
   base and 16 times in the final revision, in place of 24 and 32, and at
   46.08 MS/s each bank 3 and 7 times in place of 12 and 16. A frame that
   starts another set reads all of them and refills the kept words, which
   cost a final slice 3.2 mW with a switch in every frame at 30.72 MS/s
   (measured, see the integration notes), so a set switch in every frame
   gives about the power of a slice without kept words. Shifting loads every register, the kept set's flag
   included, so functional operation starts again with a core reset.

Scan
----

Every flop is an ASAP7 scan flop. There are 24 chains: four in each
partition and, at the top, three on ``core_clk`` and one on ``axi_clk``.

======================================= ==================
bits of ``scan_in`` and ``scan_out``    chains
======================================= ==================
3:0                                     reference unit
7:4, 11:8, 15:12, 19:16                 slices 0 to 3
22:20                                   top, ``core_clk``
23                                      top, ``axi_clk``
======================================= ==================

While the tester shifts, ``scan_en`` is 1, which opens every clock gate,
the SRAM gates included, and it is 0 in the capture cycles between. SRAM
chip enables are forced off while ``scan_en`` is 1, so shifting never reads
or writes the memories. The shift mode's constraints time ``scan_en`` against
the scan clock with the mode's port budget, so its tree to every scan flop,
clock gate and SRAM chip enable is checked for setup and hold.

Partition ports
---------------

Every partition port is driven or captured by a flop next to its pin.
``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[3:0]`` and
``scan_out[3:0]`` are on both partitions; ``scan_out`` is driven by the
chains stitched after placement.

Ports between the top's registers and a partition's split the cycle. A port
that faces one of the block's own ports takes the block's budget plus 60 ps
for the top's port buffer (``BUFx4_ASAP7_75t_R``, about 30 ps at the slow
corner), up to 20 um of route to the pin with its slew (about 15 ps), and up
to 15 ps between the partition's mean clock arrival and the top's. The
exception is ``rx_in_strobe``, one block port that the top drives to all four
slices over up to about 230 um through a buffer tree, which takes about
100 ps at the slow corner. Its slice pin takes 560 ps, which leaves the flop
behind the pin 317 ps. The block's ``rx_out_strobe`` is slice 0's, since the
four slices' strobes are equal, and the other slices' strobe pins are left
open.

============================================== ================ ==========
partition ports                                budget           shift mode
============================================== ================ ==========
``tx_ref_*``, ``rx_in_data``                   470 ps input     5,000 ps
``rx_in_strobe``                               560 ps input     5,000 ps
``rx_out_*``                                   510 ps output    5,000 ps
``op_*``, ``cw_*``, ``basis_*``, ``reg_*``     452.1 ps         5,000 ps
``core_rst_n``, ``scan_*``                     452.1 ps         5,000 ps
============================================== ================ ==========

Reference unit
   ========================= ===== ============================================
   port                      dir   meaning
   ========================= ===== ============================================
   ``tx_ref_data[191:0]``    in    TX reference, from the block port
   ``tx_ref_strobe``         in    frame strobe, from the block port
   ``basis_valid``           out   a pair of basis samples this cycle
   ``basis_last``            out   the last pair of the frame
   ``basis_tag[9:0]``        out   ``{order[1:0], stream[2:0]}`` of sample 1 and 0
   ``basis_data[47:0]``      out   sample 1 in 47:24, sample 0 in 23:0
   ``reg_valid``             in    register access request, one cycle
   ``reg_write``             in    1 write, 0 read
   ``reg_addr[7:0]``         in    register word address
   ``reg_wdata[15:0]``       in    write data
   ``reg_done``              out   access done, one cycle
   ``reg_rdata[15:0]``       out   read data, valid with ``reg_done``
   ========================= ===== ============================================

   Order 0 is y, 1 is c and 2 is f; order 3 is reserved. At most one register
   access is outstanding.

   The first ``basis_valid`` of a frame comes ``REFERENCE_LATENCY`` = 8 cycles
   after ``tx_ref_strobe`` at the unit's port, in both revisions, and the
   frame's ``BASIS_CYCLES`` pairs follow in consecutive cycles. Pair t carries
   ``y_t`` as sample 0 and ``c_t`` as sample 1. In the final revision pair
   8 + k carries ``f_2k`` as sample 0 and ``f_2k+1`` as sample 1.
   ``reg_done`` comes 2 cycles after ``reg_valid``. ``reg_rdata`` is zero for
   a write and for a word address that holds no register, and a write to such
   an address changes nothing.

   The unit takes the ``DELAY`` and ``TAP`` registers for a frame in the cycle
   after its strobe. A write whose ``reg_valid`` is at the port at least one
   cycle before the strobe applies to that frame, and a later one from the
   next accepted frame. An overrun in the cycle in which a write clears
   ``TX_OVERRUN`` leaves the bit set. ``core_rst_n`` is registered at the
   pin, so a strobe or a register access counts from the first cycle in which
   the port is high, and the unit's state is cleared one cycle after the port
   goes low.

Canceller slice
   ========================= ===== ============================================
   port                      dir   meaning
   ========================= ===== ============================================
   ``rx_in_data[47:0]``      in    chain b in 47:24, chain a in 23:0
   ``rx_in_strobe``          in    RX sample strobe
   ``rx_out_data[47:0]``     out   cancelled samples
   ``rx_out_strobe``         out   RX out strobe
   ``op_valid``              in    a sweep cycle; operands on ``op_data``
   ``op_first``              in    first sweep cycle (clears the sums)
   ``op_last``               in    last sweep cycle (rounds into hold)
   ``op_data[71:0]``         in    operand j in bits 24j+23 to 24j, with six
                                   lanes two cycles after its ``op_valid``
   ``op_read``               in    read one coefficient word in each SRAM
                                   (46.08 MS/s: a word pair in each bank)
   ``op_raddr[7:0]``         in    its address ``{set, word}`` (word even at
                                   46.08 MS/s)
   ``op_commit``             in    load the estimate registers
   ``op_enable``             in    with ``op_commit``: 0 loads zero
   ``cw_valid``              in    write one coefficient word
   ``cw_chain``              in    0 SRAM A, 1 SRAM B (chain a or b)
   ``cw_addr[7:0]``          in    word address ``{set, word}``; at
                                   46.08 MS/s bit 0 selects the bank
   ``cw_data[47:0]``         in    two coefficients
   ========================= ===== ============================================

   ``op_read`` and ``cw_valid`` are never 1 in the same cycle. The words of a
   sweep are read in order, and word w's coefficients are used in order by
   the sweep cycles that need them; with four lanes word i is read in sweep
   cycle i, in the same cycle as its operands at the pins.

   With six lanes word ``PREFETCH_WORDS + i`` is read ``OPERAND_LAG`` (2)
   cycles before sweep cycle i reaches the pins (``op_valid``), and the
   cycle's operands follow ``op_valid`` by ``DATA_DELAY`` (2) cycles. In the
   final revision sweep cycle 20 already needs word 31, which is read for
   sweep cycle 21, and at 46.08 MS/s pair p, words 2p and 2p + 1, is read
   for sweep cycle ``p + p / 3 + 1`` and first used one sweep cycle
   earlier. A six-lane slice selects its coefficients a stage
   ahead of the multipliers, so the top sends it its sweep cycles two cycles
   after the reads and the operands two cycles later still. The slice
   multiplies the operands straight from its pin register, where a four-lane
   slice holds them two stages. The
   first read of a sweep must not come before the cycle after the last sweep
   cycle of the previous sweep reached the pins. The slice's cycle relations
   at its pins are the following.

   =================================================== ========== ==============
   relation                                            four lanes six lanes
   =================================================== ========== ==============
   ``op_read`` in cycle P, the word serves operands in P to R - 1 P + 1 to R
   ``op_last`` in cycle c1, hold registers valid from  c1 + 7     c1 + 7
   smallest distance from ``op_last`` to ``op_commit`` 6          6
   ``op_commit`` in cycle c, ``rx_in`` cancelled from  c + 1      c + 1
   ``rx_in`` in cycle u, ``rx_out`` in                 u + 4      u + 4
   =================================================== ========== ==============

   With four lanes R is the cycle of the next ``op_read``. With six lanes,
   for a word w that takes a stream slot, it is the cycle in which word
   w + ``STREAM_SLOTS`` is read (at 46.08 MS/s, the pair that holds it), and
   a kept word serves until the next refill (see Slice datapath). At
   46.08 MS/s an ``op_read`` reads address ``{set, word[4:1]}`` of both banks
   of both chains, and a ``cw_valid`` writes that address of bank
   ``cw_addr[0]`` of chain ``cw_chain``. Like the reference unit, the slice registers
   ``core_rst_n`` at its pin.

Block ports
-----------

============================ ===== ======= ====================== ============
port                         dir   edge    timing                 clock
============================ ===== ======= ====================== ============
``tx_ref_data[191:0]``       in    west    410 ps input delay     core_clk
``tx_ref_strobe``            in    west    410 ps                 core_clk
``rx_in_data[191:0]``        in    west    410 ps                 core_clk
``rx_in_strobe``             in    west    410 ps                 core_clk
``rx_out_data[191:0]``       out   east    450 ps output delay    core_clk
``rx_out_strobe``            out   east    450 ps                 core_clk
``coef_data[63:0]``          in    north   450 ps                 core_clk
``coef_valid``               in    north   450 ps                 core_clk
``coef_ready``               out   north   450 ps                 core_clk
``s_axi_*``                  both  north   990 ps each way        axi_clk
``core_clk``, ``axi_clk``    in    west
``core_rst_n``               in    west    452.1 ps               core_clk
``axi_rst_n``                in    west    904.2 ps               axi_clk
``scan_en``                  in    south   4,000 ps in shift      scan_clk
``scan_in[23:0]``            in    south   4,000 ps in shift      scan_clk
``scan_out[23:0]``           out   south   4,000 ps in shift      scan_clk
============================ ===== ======= ====================== ============

Budgets count from the mean clock arrival at the registers, and minimum
delays are 0. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load
4 fF. The resets come from registers in the chip's reset controller, so they
take half a cycle of their clock. In shift mode every other port is also timed
at 4,000 ps against ``scan_clk``. In functional mode the scan ports carry no
data and are timed at a third of their clock's cycle (300 ps, and 600 ps for
``scan_in[23]`` and ``scan_out[23]`` on ``axi_clk``).

The top is repaired alone with the partitions as timing models, so its
budgets count from the register nearest the mean over the top's own
registers. Flat timing of the whole block takes the register nearest the
mean over every register of the hierarchy, which the partitions bring
earlier, and picks it before the parasitics are read. The slices' gated
coefficient slots sit early in their clock trees, so in the final revision
that register lies about 22 ps (``core_clk``) and 29 ps (``scan_clk``) ahead
of the top's at FF, and about 11 ps in the base. The top's hold repair
therefore takes each class of inputs earlier than its budget by a margin of
its own in each mode, the need that flat timing measured on release 1.3's
final layouts less the repair's 8 ps hold margin, plus 5 ps.

=========================== ========== =========== ============
inputs                      clock      margin, ps  margin, ps
                            (func)     func        shift
=========================== ========== =========== ============
``tx_ref_*``                core_clk   18          24
``rx_in_*``                 core_clk   18          25
``coef_*``                  core_clk   24          31
``core_rst_n``              core_clk   22          28
``scan_in[22:0]``           core_clk   20          27
``s_axi_*``                 axi_clk    0           27
``axi_rst_n``               axi_clk    1           28
``scan_in[23]``             axi_clk    0           26
=========================== ========== =========== ============

``make flat-timing`` reports each class's need against its margin plus the
hold margin at each corner in both modes, and fails where a class misses
hold with a need above that. The derivation and the figures before and
after are in the run record of the input hold margin.

A coefficient word on ``coef_data`` is ``{5'b0 reserved, slice[1:0],
chain (0 for chain a, 1 for chain b), address[7:0], coefficient 1 [23:0], coefficient 0 [23:0]}`` from bit
63 down. The AXI4-Lite port has 12-bit addresses and 32-bit data, with
``s_axi_wstrb[3:0]`` and no protection signals. The registers are listed in
the interface description.

Floorplan
---------

The die is a rectangle 1.76 to 1.84 times as tall as wide. From north to
south it holds a band of 8.1 um for the north ports' registers, slices 0 and 1,
a centre band with the reference unit at the west edge and the top's own
logic east of it, then slices 2 and 3, and a band of 4.1 um along the south
edge for the scan ports' buffers. Slices 0 and 1 are mirrored about the x
axis, so the ``op_`` and ``cw_`` pins of every slice face the centre band.
The operand broadcast then runs at most about 170 um each way from the
select, against about 300 um from a select at one end of the die. Channels
between partitions are 8.1 um wide (at most 12 um) and carry the top's
repeaters, pipeline flops and clock buffers. Strips of 4.032 um along the
west and east edges hold the port buffers. The slices span the width between
these strips, and the reference unit, its keep-out and the column of the
top's own logic fill the same width in the centre band. Each TX reference,
RX in and RX out port stands straight across from the partition pin that it
meets, and the clock and reset ports stand near the middle of the west edge.

Utilization
   Utilization is the area of the placed standard cells, tap and end cap
   cells included and fill and decap cells excluded, plus the area of the
   SRAMs, over the core area (the rows' extent, without the two-row
   margins). It is measured at detailed placement, before the clock
   tree, in the final revision. The targets are 50% for the slice and 52%
   for the reference unit, each within 1 point. The base revision, with
   about 8% less logic, shares the outlines and sits below. The routed
   figure, with clock tree, hold buffers and repair, is given beside it in
   the runs.

Sizes
   The outlines were fixed at RTL freeze from the final revision's placed
   area (the runs of the first full pass: 4,474 um2 for the slice and
   4,684 um2 for the reference unit, SRAMs and taps included). Rows are
   0.27 um high and sites 0.054 um wide. Each partition has a margin of two
   rows north and south, and the top one of two rows on all four sides.

   ==================== ================= ============ ============ ========= ===========
   level                die (um)          core (um)    core (um2)   die (um2) utilization
   ==================== ================= ============ ============ ========= ===========
   ``canceller_slice``  174.042 x 52.380  190 rows     8,928        9,116     50.1%
   ``reference_unit``   124.200 x 73.440  268 rows     8,987        9,121     52.1%
   ``fragaria_sic``     182.088 x 327.510 1,209 rows   59,086       59,636    (aspect 1.799)
   ==================== ================= ============ ============ ========= ===========

   The die's width is the slice's plus the two edge strips. The strips are
   84 M5 tracks wide, so the slices' pins on their centre-facing edges land
   on the top's tracks, and every partition stands on a whole row at a
   height that is a whole number of M4 tracks, so the pins on their west
   and east edges do too, for the mirrored slices as well. The slice's
   height follows from its area at 50%. The top's height is the sum of the
   south band (4.080 um), four slices, the reference unit, four channels
   (8.076 to 8.100 um, whichever meets the track and row grids) and the
   north band (8.094 um), and the reference unit's height was chosen so
   that this sum is about 1.8 times the width. The unit's width follows from
   its area at 52%, and the column east of it is 48.8 um wide (3,584 um2),
   sized to hold the final revision's synthesized top cells with their scan
   flops (1,636 um2) at under half density. At placement the top's cells
   take 2,021 um2, part of them in the channels and strips. The first layouts of the final revision on these outlines
   placed at 50.1% (slice) and 52.1% (reference unit).

Slice
   The slice takes RX in on its west edge and drives RX out on its east
   edge. Its two SRAMs sit in the two corners of the edge away from the
   centre band, each flush with that edge and with its own side edge. SRAM A
   in the west corner is mirrored about the y axis, so its pin edge faces
   east into chain a's coefficient buffer, lanes and accumulator. SRAM B in
   the east corner is unmirrored, so its pin edge faces west into chain b's.
   The logic that both chains share stands between them, near the ``op_``
   and ``cw_`` pins in the middle of the edge that faces the centre band.
   The SRAMs block M1 to M4 and the partition routes only up to M5, so no
   route crosses them. The RX pins stand in the strip between each SRAM's
   keep-out and the corner next to the centre band, and the RX traffic that
   crosses the slice (chain b's RX in and chain a's RX out, about 100 nets)
   runs over the logic between the SRAMs. ``core_clk``, ``core_rst_n`` and
   the scan pins stand beside the ``op_`` and ``cw_`` pins. An earlier
   floorplan with the SRAMs back to back in the middle needed a 12 um band
   over them for about 290 crossing nets, which made the slice taller and
   the die 1.90 times as tall as wide.

   At 46.08 MS/s each chain's two banks stand one above the other in that
   chain's corner, with the orientation of the SRAM that they replace, bank 0
   on the first M4 pitch above the core's edge like the single SRAM and
   bank 1 two M4 pitches (0.096 um) above bank 0, since the banks' M4
   obstructions are wide metal and need 0.072 um to the next shape. The
   pair is 43.296 um tall, 1.296 um more than ``fakeram_256x64``, and both
   are 16.72 um wide, so the rows lose about 50 um2 in the two corners and
   the outline, pins and pin order stay those of the 30.72 MS/s variant. The
   RX pins are placed from the height of ``fakeram_256x64`` in both
   variants. The lowest of them, 2.2 um above the single SRAM, then stand
   0.904 um above bank 1, inside its 2 um keep-out for rows but clear of its
   M1 to M4 obstruction, so their wires leave the edge over the free track
   band above the bank. The four SRAMs take 1,444.6 um2 against
   1,404.5 um2, 0.45 point of the slice's core, and the coefficient buffer
   has three stream slots fewer a chain in the final revision (4 against 7),
   288 scan flops or about 1.2 points. With 16 kept words the final slice
   placed at 48.85%, under its band, so the variant keeps 18 words, which
   placed it at 50.33% (20 gave 50.95%).

   The footprint check holds the variant's slice to release 1.3's record in
   its outline, pins, pin order and spare cells, and its grid outside 3 um
   around the SRAMs to release 1.3's layout; the banks and the supply shapes
   within 3 um of them are held to a record of the variant's own.

Reference unit
   The reference unit places its four SRAMs unrotated along its south edge
   as two back-to-back pairs (R0 and MY), with their pins facing west and
   east into the datapath and a shared pin-access channel between the
   pairs. Its data flows from the TX pins on the west to the ``basis_`` pins
   on the east.

Metal layers
   Partitions route on M1 to M5 and the top on M1 to M7. The chip reserves a
   third of the M7 tracks for front-end buses that cross the block: three
   vertical bands, each a ninth of the die width and centred at one sixth,
   one half and five sixths of it, run the full height, and no block wire or
   strap of any kind is drawn on M7 inside them. The broadcast, coefficient
   and register buses cross the slices on the rest of M7 and turn on M6. The
   block's abstract has no obstruction on M7 inside the bands, so the chip's
   buses can be routed there.

Spare cells
   Every level carries spare cells, so that a small change of function after
   the base layers are made can be done in metal alone. They are added after
   global placement in clusters of twelve RVT cells: one INVx1 and two INVx2
   (two inverters in series make a buffer), two NAND2x1, two NOR2x1, one
   AO22x1 (with an inverter, a 2:1 multiplexer), one AOI21x1, one OAI21x1 and
   two SDFHx1 scan flops. Each cluster has a TIELOx1 cell of its own, which
   holds every input of the cluster low, the flops' clock, scan enable, scan
   input and data pins included. Outputs are left unconnected. Release 1.1
   gave a level one spare cell for about every hundred of its own cells at
   global placement (its cell count divided by 1,200, rounded, gave the
   clusters), and every later release keeps those counts, so that a change
   in metal finds the same spares; the footprint check counts them against
   release 1.2's. In the final revision that is 16 clusters (192 cells) in the slice, 9
   (108) in the reference unit and 9 (108) in the top, and in the base
   revision 15 (180) in the slice, 8 (96) in the reference unit and 7 (84) in
   the top. The clusters are spread evenly over the free rows of a
   partition's core, at least 2 um from its edge. At the top they stand only in the channels
   between the partitions and in the column east of the reference unit, at
   least 8 um from the core's edge, so the port strips and the north and
   south bands stay free. Spare cell I of cluster C is named spare_C_I, with
   I from 0 to 11 in the order above, and the tie cell spare_C_tie drives
   the net spare_C_low. The gates, the tie cells and their nets are
   dont_touch, so repair and sizing leave them alone. The spare flops are
   not, because the clock tree builder stops at a dont_touch flop. Their
   tied clock pin keeps them off the clock tree, and they are on no scan
   chain, which the scan checks report as spare flops left out. The spares
   count in utilization (a cluster with its tie is 1.64 um2, 0.3 points of
   the slice's core) and their leakage counts in power.

The project's floorplan check measures utilization, the aspect, the channels,
the M7 bands, the SRAMs' places and orientations and the pin sides on the
placed layouts, and a comparison of the two revisions' final layouts checks
that outlines, pins, macro locations and the power grid are identical.

Power
-----

Partitions have M1 and M2 rails and M5 straps, which are their supply pins, with
M4 to M5 connections over the SRAMs. The top adds M5 straps in its own regions,
M6 straps over the whole die, and M7 straps outside the reserved bands, which
are the block's supply pins. Static IR drop is at most 2% per rail, counting
3 mW per SRAM, shared as 0.8% inside a partition and 1.2% in the top grid,
because the drops of the two levels add.

Releases
--------

Release 1.2 changed two behaviours of release 1.1 in metal alone, on release
1.1's routed slice and top: RX out saturates with ``sym12`` (see
Subtraction), and ``STATUS`` bits 15:12 hold ``METAL_REVISION``. Its spare
gates, nets and layers are recorded with its release (commit ab430c5).

Release 1.3 is a full-layer revision of both revisions, made so that every
level meets its power goal on a full-scale workload too. Its function is
release 1.2's, exactly: both changes stand in the RTL, every level is laid
out again from the RTL, and the outline, pins, pin order, macro places and
orientations, power grid and channel widths of every level are release
1.2's. Inside the slice, the multipliers register paired partial products,
the coefficients are registered after their selection and the first 16 words
of the set in use are kept (see Slice datapath), and the top sends the
operands later to match (see Partition ports). ``METAL_REVISION`` counts the changes of function made in metal alone
since release 1.1. It reads 1 from release 1.2 on, release 1.3 included,
whose function is release 1.2's. A change in metal alone on release 1.3's
routed databases reads 2, and a later full-layer revision keeps the count of
the function that it carries.

Release 2.0 adds the 46.08 MS/s variant of both revisions, for a radio with
wider channels. The lanes and operands of release 1.3 already carry 24
cycles a frame; the coefficient memory did not, since a final-revision set
of 32 words could not be read from one single-port SRAM in 24 cycles and a
base-revision set would leave no cycle for a write. The variant therefore
splits each chain's sets into two banks read as word pairs (see Frame
schedule), and its slice holds four SRAMs in the corners where the
30.72 MS/s variant holds two. Its power goals keep the 30.72 MS/s variant's
energy per sample for everything but the SRAMs, which sign-off counts at a
fixed 3 mW each: 32.25 mW a slice, 22.5 mW for the reference unit and
156.0 mW for the block, on the bench's workload and on the full-scale
workload.

The 30.72 MS/s variant keeps release 1.3's function, ports, registers and
footprint, and its RTL elaborates to release 1.3's logic: one bank, the
window shift at the sweep's start, the router's wait on the sweep alone and
``STATUS.SAMPLE_RATE`` a constant 0 where release 1.3 read a reserved 0.
Its layouts are new all the same, because the top's hold repair now takes
a margin for each class of inputs. ``METAL_REVISION`` reads 1 in both
variants.
