Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: pin and area counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second reading of the plan added the cases R11 to R15, and a
reading of the floorplan of the second pass (slices spanning the die, SRAMs in
the slice's corners, 1.8 tall to wide) added R16 to R19. The plan of release
1.2, a change in metal alone, was read the same way with the released
design's documents, RTL and spare cell script, and added R20 to R22. The plan
of release 1.3, a full-layer revision made for power, was read first as a
plan (R23 to R27) and then, with its RTL, unit benches and trial layouts,
by a reader who had no part in it (R28 to R34). The plan of release 2.0,
a 46.08 MS/s variant with banked coefficient memories, was read twice
before its RTL: a first reading of the plan found R35 to R38, and a reader
who had no part in it then read the specification and interface as
written, with the RTL plan, the released RTL, the locked bench and the SRAM
views, and found R39 to R47. Each fault
below has a fix in the specification or the design and a bench run (the top
bench ``fragaria_tb``, by its ``+test`` name) or a flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Software loads set 1, sees the handshakes finish and switches at once.
       Words still queued reach the SRAMs after the switch and are dropped, and
       words written to the old set before the switch are lost.
     - medium
     - A switch is a request. It takes effect at the first staging start with
       none of the writes accepted before it still pending. The router alone
       drops a write, knowing the set in use, the running sweep's set and the
       requested set. Status shows writes pending, switch pending and set in use.
     - ``sets``
   * - R2
     - A coefficient word is accepted in the first cycle after reset while a
       slice's pin flops are still in reset; an AXI read in flight at a core
       reset never answers; an AXI reset leaves a stale completion flag.
     - medium
     - A core-ready flag at the end of the longest reset branch gates
       ``coef_ready`` and AXI acceptance. The AXI slave ends a transfer in
       flight with SLVERR when the core enters reset. Either reset clears the
       crossing's flags.
     - ``core_reset``, ``axi_reset``, ``reset_length``
   * - R3
     - After reset the delay line returns samples never written since, and an
       early enable subtracts a full-scale error.
     - medium
     - A frame counter and a per-stream history count hold the basis at zero
       until four samples written since reset were read. Reset clears the
       window history.
     - ``history``
   * - R4
     - One top scan chain would hold 2,300 to 3,100 flops against about 1,500.
     - medium
     - Three ``core_clk`` chains and one ``axi_clk`` chain at the top, 24 in
       all, sized from the final revision.
     - scan shift simulation; floorplan and scan check
   * - R5
     - The final revision writes the estimate 12 cycles later than the base, so
       a delay calibrated on the base pairs one frame wrong on the final.
     - medium
     - The estimate register is written at one fixed cycle after the TX strobe
       in both revisions (RX in cycle u uses the latest frame with strobe at
       t <= u - 72).
     - ``phase`` in both revisions
   * - R6
     - The platform's SRAM model ORs a write into the old word, so simulations
       fail, or pass on wrong data.
     - high
     - The project's own overwrite model is the macro's model at every level.
     - every bench run; ``sets`` rewrites words with fewer ones
   * - R7
     - The reference unit's SRAMs cannot face north: rotated they are 168 um
       wide in a 120 um unit.
     - high
     - Four unrotated SRAMs in two back-to-back pairs (R0 and MY) on the south
       edge, pins facing west and east, with a shared pin-access channel.
     - floorplan and scan check; placement of the reference unit
   * - R8
     - Six lanes need three coefficients a cycle from two-coefficient words, so
       words are read before the sweep, before the set is known, and collide
       with coefficient writes.
     - medium
     - The coming sweep's set is fixed at staging start and the sequencer owns
       every SRAM access, prefetch reads included; spare cycles are what the
       read schedule leaves. The frame stays 36 cycles for every ``LANES``.
     - ``sets`` at the chosen ``LANES``
   * - R9
     - A TX strobe a few cycles after the last one mixes two frames in staging.
     - medium
     - A strobe less than 36 cycles after the last accepted one is ignored and
       sets the sticky ``TX_OVERRUN`` bit.
     - ``overrun`` (35, 36 and 37 cycles)
   * - R10
     - An ``rx_out`` partition port cannot take half a cycle on top of the
       block's 450 ps and 27 ps of uncertainty.
     - low
     - Partition ports that face block ports take the block's budget plus the
       top's route to their pin.
     - flat timing across the hierarchy
   * - R11
     - Final revision: a tracking loop writes one word a frame to a third set.
       Each word is pending at every staging start, so a requested switch never
       takes effect.
     - medium
     - The switch waits only for the writes accepted before its request. A
       later write to the requested set is dropped and sets the sticky bit.
     - ``sets``
   * - R12
     - The two clock ports arrive on separate nets; 30 ps of skew between
       them breaks hold on paths between the clocks while block sign-off,
       which assumes none, stays clean.
     - medium
     - The specification bounds the skew between the clock ports, and the
       constraints add it to the uncertainty between the two clocks.
     - timing sign-off of the top in both modes
   * - R13
     - An AXI reset during a register-bus access; the old answer completes the
       next read, which returns the wrong register.
     - medium
     - The core finishes a started bus access, discards its result after an AXI
       reset, and takes no new request until the bus is idle.
     - ``axi_reset``
   * - R14
     - After a delay change, the filter combines a sample read at the new delay
       with three read at the old one (or never written) and marks them valid.
     - medium
     - A change of a stream's delay clears its history count, so its basis is
       zero until four samples were read at the new delay.
     - ``history``
   * - R15
     - A core reset between AW and W: the slave answers B before the data
       arrive, and the late W pairs with the next address.
     - medium
     - The slave accepts AW and W only together. A response already valid when
       the core enters reset is kept.
     - ``core_reset``
   * - R16
     - Port buffers in the 4 um strips along the west and east edges stand in
       rows under 14 um long beside a partition, which the tap insertion can
       leave without a tap, so about 590 buffers would have no well tie.
     - high
     - Every row segment of the top gets tap cells as its end caps, so each
       strip row carries a tap at both ends. The floorplan check counts the
       rows without one.
     - final top of run 67: 2,302 row segments, 1,905 of them under 14 um,
       none without a tap; DRC and LVS in the top's sign-off
   * - R17
     - Partition origins at 4 um from the die edge and at heights that are not
       a multiple of the M4 pitch put about 1,300 partition pins 4 to 40 nm
       off the top's tracks, including the mirrored slices' pins.
     - medium
     - Each partition origin is placed on the site grid and on the M5 pitch in
       x, and on the row grid in y with the partition's M4 pin tracks on the
       top's, for mirrored slices too; the channels take up the difference.
     - top floorplan (run 67): every partition origin on the M5 pitch in x
       and the M4 pitch in y, the mirrored slices' pins on the top's M4
       tracks; routing DRC in the top's sign-off
   * - R18
     - ``rx_in_strobe`` is one block port that feeds four slice pins about
       230 um apart. Its route takes about 90 ps, more than the 20 um that the
       slice's 470 ps budget allows, so the port budget check fails.
     - medium
     - The slice's ``rx_in_strobe`` pin takes 560 ps, and the top drives it
       through a buffer tree. The block's ``rx_out_strobe`` is slice 0's.
     - port budgets in the slice's sign-off; flat timing
   * - R19
     - The sizes table gave the top's core with margins on all four sides but
       said only north and south; the stacked bands add to 326.96 um against
       a die of 326.97 um, and the aspect is 1.796, not 1.8.
     - low
     - The table states the top's margins on four sides, the die height's
       rounding to whole rows and the aspect as built.
     - specification, Floorplan
   * - R20
     - Release 1.2 as first planned gave the metal revision a register of
       its own at 0x010. Answering that address needs the AXI slave's read
       decode, from ``s_axi_araddr`` in the north band, where the top has no
       spare cell within about 56 um; the detour adds about 150 ps at SS
       against 75.2 ps (base) and 88.6 ps (final) of setup slack on the AXI
       inputs, and no cell may be added or resized to recover it.
     - high
     - ``METAL_REVISION`` is a read-only field of ``STATUS`` (bits 15:12),
       formed in the core's register block in front of the existing register
       of bit 12 of the completed read data; the AXI slave is unchanged.
     - ``+test=metal`` of the release 1.2 bench and every ``STATUS`` read
       in its other runs, on RTL and the changed netlists; the sign-off runs
       of the changed top at SS and FF
   * - R21
     - A detector of 0x800 is a function of twelve inputs of about eleven
       gates, six of them NOR-like; a spare cluster has two NOR2 and one
       AOI21, so each detector spans two clusters, and the four take 44 of
       the base slice's 150 gates (15 clusters), up to about 45 um from each
       part.
     - medium
     - The spares are budgeted by type and by reach: each part takes the
       pair of whole clusters nearest its crossing registers, and the
       detector sits in front of bit 0 of the RX out register, whose stage
       has over 600 ps of setup slack at SS.
     - the change's sign-off runs of the slice in both revisions, with the
       paths through the new gates; the runs ``metal`` and ``fullscale`` of
       the release 1.2 bench and the slice unit bench at exactly -2048 and
       below on every part
   * - R22
     - The final revision's configuration already holds a ``[frozen]``
       table against the base revision's layout, and sign-off refuses a
       second one, so the change cannot be judged against release 1.1 there.
     - low
     - Each changed level and revision has a configuration of its own for
       the change, with one ``[frozen]`` table against release 1.1's layout
       of that revision (base layers, placement, clock tree, ports, pins, pin
       order and outline kept, with the unchanged layers listed) and goals of
       zero cells added, removed, moved and resized; the revision comparison
       holds the two revisions' outlines, pins, macros and grid equal.
     - the change's sign-off runs of each level and revision; the revision
       comparison on the changed layouts
   * - R23
     - The plan shared the block's 100 mW among the levels at full scale,
       for example 20.0 mW a slice. A slice's configuration includes its
       locked limits, whose 19.5 mW goal holds on any workload that it
       simulates, so the final slice fails at 21.4 mW and the top's levels
       check with it. The reference unit and the top hardly depend on the
       coefficients, so the cut is the final slice's 1.93 mW and not the
       block's 5.5 mW spread over every level.
     - high
     - The full-scale targets are the locked goals on the full-scale
       workload (slice 19.5, reference unit 19.0, block 100.0 mW) in both
       revisions, and the changes are made in the slice.
     - the full-scale power items of ``make signoff`` for every level and
       revision
   * - R24
     - The lock moved to release 1.2's bench and model before the project
       did. The RTL alone fails the old bench (``STATUS`` bits 15:12 read 1),
       the bench alone fails release 1.1's RTL, and the release 1.2 patches
       kept after the fold no longer apply, so every partial step fails.
     - high
     - One commit applies the RTL and unit bench patches in place, takes the
       bench and model from the lock and retires the patches and the targets
       that applied them. An earlier release rebuilt from its commit fails
       the lock item alone (README).
     - CI's lock, design and bench checks on that commit; the release run
   * - R25
     - Sign-off takes its power workload from the configured bench, whose
       runs are the locked bench's. Its ``fullscale`` run spends most frames
       on sparse sets, so averaged over a whole run release 1.1's final block
       reads about 99.8 mW and passes, against 105.51 mW over busy frames.
       Coefficient writes in every spare cycle add about 0.33 mW a slice.
     - medium
     - A bench of the project's own (``tb/full_scale_tb.sv``) with a
       coefficient word in every spare cycle, whose busy span the power
       check's window names, and which fails when strobes or writes stop.
     - the full-scale configurations of every level;
       ``check-full-scale-bench-bad``
   * - R26
     - The final slice places at 49.2% in a band of 49% to 51%, so it may
       lose about 18 um2 of placed area. Removing a fifth of the repair
       buffers, or one 49-bit register stage, fails the floorplan check
       with the outline fixed and padding forbidden.
     - medium
     - Every change that removes area is judged at placement, and area that
       the slice's power changes free is spent on kept coefficient words,
       which save power.
     - the floorplan check at placement in both revisions
   * - R27
     - A new placement restitches all 24 scan chains, a new tree moves the
       396.8 ps insertion delay and every arc of the hand-off models moves,
       so patterns and timing closed on release 1.2 are stale.
     - low
     - The claim of no change is limited to function, ports and registers;
       the hand-off lists new netlists, scan chain order and timing views,
       and the integration notes say that patterns are regenerated and the
       block is timed again.
     - ``make handoff``; the integration notes
   * - R28
     - The figures quoted for the kept words (19.34 mW at 50.2%) came from a
       trial with 8 kept words and no pin-register gates, while the RTL
       under review kept 9; its own trial placed at 50.9%, and a variant
       with one more clock gate a buffer at 51.4%, so the band's margin was
       smaller than the spread between builds.
     - high
     - The coefficients are registered after their selection, which relieved
       the multiply stage and took the slice to 46.3%, and the kept words
       were then sized to the middle of the band (16 words: 49.9% final,
       49.0% base in trial layouts). The figures quoted are those of the
       committed configuration.
     - the floorplan check at placement and the full-scale power run of the
       same layout, both revisions
   * - R29
     - The 18-way coefficient multiplexer fed the paired partial products
       in one stage. The slice's SLVT share rose from 4.8% to 22% and, in a
       later trial, 28.1%, over the 28% limit, and setup slack fell to
       8.75 ps in the flow.
     - medium
     - The selected coefficients are registered (one more stage, operands
       two cycles after their ``op_valid``), which gave 2.4% SLVT and
       +31.6 ps in the flow.
     - sign-off timing of the slice at SS and FF; the SLVT check
   * - R30
     - The power figures assume that the set in use stays the same. A
       switch in every frame makes every frame refill the kept words, so
       each SRAM is read 32 times a frame again.
     - medium
     - The specification and the integration notes state the condition and
       give the figure for a switch in every frame (about the power of a
       slice without kept words).
     - the integration notes' power table
   * - R31
     - The slice checked only reads of words 0 and ``KEPT_WORDS - 1`` of a
       refill. A read of kept word 3 of set 5 between frames of kept set 2
       loads slot 3 with set 5's word while set 2 stays valid, and the next
       frame of set 2 uses the wrong word with the SRAMs idle. The sequencer
       never reads so.
     - low
     - A kept word read from another set's SRAM words makes the kept set not
       valid.
     - the slice unit bench's directed frames
   * - R32
     - No bench observed the kept words: write invalidation removed, the
       clean flag removed, the reset of the valid flag removed and the hits
       turned off all passed the slice unit bench, and at block level they
       are redundant with the router and the refill.
     - medium
     - The slice unit bench drives every kept-word case and checks the SRAM
       enables cycle by cycle and the coefficients at the multipliers; six
       planted faults of the kept words must fail it.
     - ``check-kept-words-bad``; sign-off's mutant check
   * - R33
     - The specification defined R, the cycle until which a word serves, by
       the old 12-slot buffer (word w + ``PREFETCH_WORDS`` + 2).
     - low
     - R is the read of word w + ``STREAM_SLOTS`` for a stream word, and a
       kept word serves until the next refill.
     - specification, Partition ports
   * - R34
     - The top's unit bench compared the reads delayed by the operand lag
       against ``op_valid``, so it accepted a read ahead up to two cycles
       before the bound that the specification states.
     - low
     - The first read ahead is checked undelayed against the last
       ``op_valid`` of the previous sweep.
     - the top unit bench
   * - R35
     - At 24 cycles a frame the select read the window four cycles after
       each sweep cycle while the window shifted at the sweep's start. A
       final-revision sweep runs from t + 22 to t + 43, the select reads
       until t + 47, and the next frame's shift takes effect at t + 46, so
       sweep cycles 20 and 21 read the next frame's entries 60 to 63.
     - high
     - At 46.08 MS/s the window shifts in the cycle before the select reads
       the first operands of a sweep, so it holds a frame's entries for the
       select's 22 reads within the 24 cycles between shifts
       (specification, Frame schedule).
     - the variant's bench in the final revision with nonzero coefficients
       on entries 60 to 63 of every chain
   * - R36
     - A switch takes effect at a staging start, which at 24 cycles comes
       before the previous sweep ends (staging start t + 33, the sweep's
       reads until t + 47), so a write to the old set waits for that sweep,
       and the sentences that said no word waits with six lanes were wrong
       for the variant.
     - medium
     - The wait is specified to the cycle for both variants (interface,
       Coefficient writes) and modelled by the variant's bench.
     - the variant's bench: a set switch followed at once by writes to the
       old set, with ``STATUS`` read in every cycle around them
   * - R37
     - The four ``fakeram7_128x64`` take 1,444.6 um2 against 1,404.5 um2,
       0.45 point of the final slice's band, and the final slice was
       estimated at about 28.7 mW at full scale, 12 mW of it the SRAMs'
       fixed share.
     - medium
     - The pair reads' buffer was costed first (4 stream slots against 7,
       about 1.2 points less), and the variant's final slice was laid out
       and its full-scale power run at 24 cycles before the RTL was
       finished.
     - the variant's trial layouts (floorplan check at placement) and
       sign-off's power and goals checks on both workloads
   * - R38
     - The hold windows were counted at ``op_commit``, not at the load; at
       24 cycles they are 45 to 68 (base) and 55 to 78 (final) as load
       cycles, so ``ESTIMATE_DELAY`` must lie in 55 to 68, the same in both
       revisions.
     - low
     - ``ESTIMATE_DELAY`` is 62 at 46.08 MS/s, with ``ENABLE`` sampled at
       58; the windows are stated as load cycles for every variant.
     - the variant's bench at every RX phase in both revisions
   * - R39
     - The footprint check knew only ``fakeram_256x64`` and found no macro in
       the variant's slice, its grid digest covered the area over the SRAMs,
       and the slice's floorplan placed the RX pins from the SRAM's height,
       so the stacked banks would move them 1.2 um north; nothing held the
       variant's pins to the released ones.
     - medium
     - The RX pins are placed from ``fakeram_256x64``'s height in both
       variants; the variant is held to release 1.3's footprint in all but
       the slice's SRAMs and to a record of its own for those.
     - ``check-footprint-LEVEL`` in both variants; ``check-footprint-bad``
       with a pin moved by one track and an SRAM moved
   * - R40
     - The kept-pair logic is redundant at block level at 24 cycles too: a
       refill that completes at word 15, which a pair read never names,
       never makes the kept set valid and costs about 4 mW a slice while
       every function run passes, and a write to bank 1 that does not clear
       the kept set is never seen.
     - medium
     - The slice unit bench covers the variant, checking the four bank
       enables cycle by cycle and the coefficients at the multipliers, and
       the planted kept-word faults have versions for pair reads.
     - the unit benches in the variant; ``check-kept-words-bad`` in both
       variants
   * - R41
     - The locked bench holds constants of the 36-cycle frame: ``ENABLE``'s
       sampling cycle, a read table of contiguous ranges, the writes a frame
       (``FRAME_CYCLES - SET_WORDS`` is 0 and -8 at 24), overrun gaps that
       never probe 23 and 24, and a router model without the wait. Only one
       turn needs the wait's extra cycle: after a switch at t + 33 in the
       final revision, an old-set word whose turn would be t + 44 lands at
       t + 46, before the last read at t + 47.
     - medium
     - The variant's bench is a patch that takes every frame-dependent
       number from the specification, models the wait and places a word at
       that turn.
     - the variant's bench runs ``sets``, ``overrun`` and ``registers`` in
       both revisions
   * - R42
     - The specification said that a shift at the sweep's start would let
       the last four sweep cycles read the next frame; only the last two
       (entries 60 to 63) do.
     - low
     - Corrected.
     - specification, Frame schedule
   * - R43
     - The RTL plan's wait covered two cycles past the sweep and a new
       four-stage shift pipeline; the read table already blocks the second
       cycle, and the select's own stage gives the shift.
     - low
     - The sweep holds its set one cycle past its end, and the window
       shifts on the select's stage, at 46.08 MS/s only.
     - the top unit bench; sign-off's mutant check
   * - R44
     - Applying the delayed shift and the wider wait in both variants would
       change the 30.72 MS/s variant's logic for nothing at its pins.
     - low
     - Both are generated at 46.08 MS/s only; the 30.72 MS/s variant keeps
       release 1.3's logic, with one bank and ``SAMPLE_RATE`` a constant 0.
     - the locked bench on the 30.72 MS/s variant; the release record's
       comparison with release 1.3
   * - R45
     - Figures not yet given for the variant: a frame that switches sets
       costs about 4.0 mW a slice at 24 cycles (not 2.6), so a switch in
       every frame puts the final slice near 32.5 mW; 256 samples of delay
       are 5.56 us at 46.08 MS/s; the pairing of TX and RX frames depends on
       the phase (three frames back below 14 cycles, else two).
     - low
     - The specification and the integration notes give them, and the
       switch rate is measured.
     - the set switch power runs; the integration notes
   * - R46
     - The utilization estimate counted the SRAMs (+0.45 point) but not the
       three stream slots a chain that the final revision loses (7 to 4),
       about 1.2 points, which puts the final slice near 49.5%.
     - low
     - The specification derives the estimate, and the kept words are sized
       from the trial layout's figure.
     - the floorplan check at placement in both revisions of the variant
   * - R47
     - CI's time was not planned for the variant; running both variants
       after each other would take about 24 minutes.
     - low
     - CI runs the variant's lock, design, bench, mutants, coverage and
       early sign-off, and its slice's flow through placement where the time
       allows, and is measured alone.
     - CI
