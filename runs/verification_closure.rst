Verification closure
====================

This record covers the bench's mutant survivors, RTL coverage, the scan shift
simulation of every chain and the four-state run of the top after reset. The
sign-off runs used ``--only design,bench,mutants,coverage`` on the RTL of
both revisions. The netlists were those after detailed placement
(``5_place.v``) of every level, with the chains stitched.

Mutants
-------

The figures below are from the sign-off runs ``signoff-verif-base`` and
``signoff-verif-final`` (``--only design,bench,mutants,coverage``, two
threads) on commit 7f8c8e0, which includes the slice's change to one position
register for each chain's coefficient buffer. Every run of the bench passed in both.

======== ===================== ===================== ======================= =======================
revision all, before           all, after            control, before         control, after
======== ===================== ===================== ======================= =======================
base     28 of 30 (93.3%)      28 of 30 (93.3%)      17 of 20 (85%)          18 of 20 (90%)
final    29 of 30 (96.7%)      29 of 30 (96.7%)      19 of 20 (95%)          19 of 20 (95%)
======== ===================== ===================== ======================= =======================

The bars are 85% of all mutants and 70% of the control mutants. The
columns before are the runs at commit 70fc9c8. In each revision the sign-off
rule for idle SRAM pins set aside and redrew four of all the mutants and one
of the control mutants, and one control mutant was proved equivalent.

After the power changes
   The clock gates in front of the SRAMs and on the input and coefficient
   port registers moved the draw. On commit f8230a1 (runs ``--only
   bench,mutants,coverage``, four threads) the base revision caught 28 of 30
   and 18 of 20 control mutants, and the final revision 29 of 30 and 19 of
   20, with the same survivors as before. Four of all the mutants and one
   control mutant were set aside and redrawn in each revision: scan enable
   stuck at 0 on a clock gate, an SRAM enable held during reset, and one
   address bit of a delay line SRAM inverted at every access. On the commit
   before, the coefficient port's FIFO entries were elements of one array
   with four gated write clocks, which synthesis of the RTL kept as a memory
   that the mutant check's prover cannot model. Nothing was set aside there,
   the base revision caught 24 of 30, and the check failed. The entries are
   now separate registers.

Early set switch
   In the base revision the switch taken without waiting for the noted
   writes (``~writes_noted`` stuck at 0 in the sequencer) survived, because
   it moved only the frame at which the new set takes over and the interface
   description gave no latency from a word's handshake to its SRAM write, so
   the bench accepted either frame. The interface description now gives the
   coefficient port's timing to the cycle. A word taken in cycle a is written
   into its SRAM in cycle a + 4 at the earliest, later behind other words or
   the frame's SRAM reads, and a request whose handshake is in cycle h takes
   effect at the first staging start from h + 2 at which none of the words
   taken up to h is pending. The bench models the port by these rules and
   judges the frame of every switch exactly, by the RX output of that frame
   and by ``STATUS``, which it compares with the modelled fields of the cycle
   after the read's handshake.

   The run ``sets`` keeps its cases, including the words of the requested
   set still queued behind a backlog when the request lands just before a
   staging start, and adds three: requests with no word pending at every
   offset to a staging start on both ``axi_clk`` phases, a word of the
   requested set taken in the cycle of the request's handshake and one
   taken a cycle later, and drops on either side of a clear of
   ``WRITE_DROPPED``. The mutant check now records the early switch (mutant
   104) as caught by run ``sets`` in the base revision and by run
   ``backpressure`` in the final revision.

   The bench was first run, in a build folder, on a copy of the RTL in which
   ``switch_now`` does not wait for the noted writes. Run ``sets`` failed with seeds 1 to 3 in the base revision,
   and ``workload``, ``sets``, ``fullscale`` and ``backpressure`` failed in
   the final revision. The base revision's first errors were these.

   ::

      ERROR cycle 5614: STATUS SET_IN_USE 3, SWITCH_PENDING 0 in cycle 5609, expected 7, 1
      note: the output matches the frame at cycle 5591 with set 3
      ERROR cycle 5683: rx chain 0, sample in at cycle 5679, frame at cycle 5591: got 9ba16e, expected 978026 (rx 97909a, estimate 001074, 1 options)

   A copy in which the switch waits for every pending word, not only the
   noted ones, failed run ``sets`` in both revisions, with the switch taken
   late. The bench does not judge which words a core reset loses. It treats
   every word still waiting for its turn when the reset begins as unknown in
   the SRAM.

The other survivors keep their arguments.

* The filter's rounding adder with bit 4 of its operand inverted, and the
  cubic scaler's product with bit 2 stuck at 0, change only bits below the
  rounding position. The added constant has no bit below bit 9, so no carry
  leaves those bits and the rounded result is the same for every input. Both
  survive in the base revision and the first in the final revision.
* The register bus's discard flag stuck at 0 (both revisions) needs a new
  register access to reach the core before the interrupted access completes.
  The access takes 4 core cycles from its start, and after an AXI reset the
  slave needs two ``axi_clk`` edges (4 core cycles) to raise a new request,
  so the completion always comes first. A bench variant with AXI resets of 1
  to 4 cycles in each of 12 positions of a read did not catch it either.
* The router's wait for the set of a running sweep stuck on for every set
  (base revision) cannot change an output. Every sweep ends before the next
  staging start, so the set of a running sweep is ``SET_IN_USE`` and a word
  for it is dropped before the wait applies. The stuck wait can only hold
  back words of other sets, and in the base revision no write turn falls
  inside a sweep: the SRAMs are read in cycles t + 14 to t + 37 of each
  frame, so the turns that write fall in cycles t to t + 11, while the sweep
  runs in the sequencer from t + 18 to t + 33. In the final revision the
  turns t + 22 and t + 23 fall inside the sweep, and the run ``core_reset``
  catches the mutant there.

Two survivors of an earlier run, BRESP stuck at SLVERR's low bit on a
read's completion and slice 3's RX strobe pipeline without its reset, were
answered then by stating what BRESP, RRESP and ``rx_out_data`` hold between
transfers and strobes, and the bench checks both in every cycle. Both are in
the present draw (mutants 30 and 107) and are caught in both revisions.

Coverage
--------

In the same runs lines reach 100% in both revisions (661 of 661 in the
base, 689 of 689 in the final revision) and branches 98.8% (247 of 250 and
256 of 259), against 90% for each. The three branches not taken are the slave's
wait for a valid that a compliant master never withdraws (two) and read data
zeroed when a completion meets a core reset in the same cycle.

Scan shift simulation
---------------------

``checks/scan_shift.py`` shifts a random sequence through every chain of a
level with ``scan_en`` at 1 and both clock ports on one clock, and finds the
delay and polarity at which it leaves ``scan_out``. Each chain must shift
within 1,500 flops, and the chains together must hold every scan flop of the
level, partitions included. The top's chains 0 to 19 run through the
partitions' netlists.

=============== ======== =============== ================= ===========
level           revision chains          flops on chains   longest
=============== ======== =============== ================= ===========
canceller_slice base     4 of 4          2,938             735
reference_unit  base     4 of 4          2,279             570
fragaria_sic    base     24 of 24        16,570            822
canceller_slice final    4 of 4          3,134             784
reference_unit  final    4 of 4          2,514             629
fragaria_sic    final    24 of 24        18,253            1,044
=============== ======== =============== ================= ===========

On ``tests/cases/scan_shift_bad`` (a chain cut after its first flop and a
flop on no chain) the check fails on ``chains/2`` and ``chains/every_flop``,
as planted. The routed netlists were not simulated.

Four-state run
--------------

``tb/four_state_tb.sv`` runs the top's RTL in the simulator's four-state mode
with every data input unknown, both resets at their minimum length, then one
read, one write, one coefficient word and one TX and RX strobe. No control
output (``coef_ready``, the AXI readies, BVALID, RVALID, ``rx_out_strobe``)
was unknown in any of the 444 cycles after reset, in either revision. With
BVALID's reset removed (``tests/cases/four_state_bad``) it fails with 29
cycles of unknown BVALID. The make target waits for the simulator's command
in the tool settings, so these runs were made by hand with the same file
list. The netlists were not run in four states.

Bench timing
------------

The bench now holds the reset timing at the ports, the register write timing
and the ``ENABLE`` sampling to the cycle that the interface description
gives. Each was checked by moving the bench's figure by one cycle either way
on a copy: every such copy failed, apart from the one-sided bounds, where
only the step towards the stricter side fails.

The coefficient port's figures were checked the same way on the RTL of
commit 7f8c8e0, with every run at seed 1: a word's first turn and its SRAM
write, the staging start, the request, the ``STATUS`` sample, the clear of
``WRITE_DROPPED``, the last word that a request notes, and the first and
last SRAM read of the words read ahead and of the sweep. All 22 copies failed
in the final revision and 20 in the base revision, each with errors on the
RX output or on ``STATUS`` fields. The two that pass in the base revision move the last
read ahead one cycle later or the sweep's first read one cycle earlier. The
base revision's reads are one unbroken run from t + 14 to t + 37, so neither
move changes the bench's model.

Coefficient reset bench
-----------------------

``tb/coefficient_reset_tb.sv`` (``make check-coefficient-reset``) resets the
core while coefficient words are on their way to the SRAMs and judges which
words survive by the RX output and ``STATUS``. It ran at the minimum reset of
16 cycles from unknown register contents in the release run of release 1.1.
Since then each revision also runs it with every core reset 40 cycles long,
longer than a frame, and from three random start states (seeds 1 to 3 of
the simulator's two-state mode on the top). All five runs of each revision
pass their 43 experiments.

The first random-start runs failed once, at seed 2, before any reset had
taken effect::

   ERROR cycle 0: read data without a read

RVALID came up 1 from the random state and was sampled at the first
``axi_clk`` edge, before the synchronous reset had cleared it. The interface
description counts the power-up reset's entry cycles two cycles late,
because the registers start unknown, so the bench now ignores the AXI
responses in those first two core cycles, and every other check stands. In
the runs from unknown contents this changes nothing, since RVALID and BVALID
are unknown there until the reset clears them, and only a 1 is checked. Without that change the same run still fails,
which shows that the random start reaches the design. Still open is a word
whose set is the set in use or a requested set with its turn in the reset's
first two cycles.

Release 1.3's kept coefficient words
------------------------------------

In release 1.3's release run (runs 118 and 119) the slice's mutant check
passed its bars with 27 of 30 and 16 of 20 in control logic (base) and 28 of
30 and 16 of 20 (final), where release 1.2's slice had lost at most one.
Every survivor lies in the kept-word logic of ``canceller_slice.sv``:

::

   read_kept stuck at 0 in '~read_kept', in the logic of ram_read
   core_rst_n_q inverted in 'if (!core_rst_n_q) begin', in the logic of g_buffered.kept_clean
   the value after 'end else if (cw_valid_q && cw_addr_q[7:5] == kept_set) begin' stuck at 0, in the logic of g_buffered.kept_valid

The first turns the saving off and leaves the function as it was. The
others remove the guards against a write to the kept set and a refill that
a write spoils, which the router makes redundant at the block's ports: it
never writes the set in use or the coming one, and a frame that starts
another set refills the kept words. The block bench therefore cannot tell
them apart from the design. The slice unit bench drives the slice's pins
directly, checks every SRAM enable and every coefficient at the multipliers,
and fails on each of these faults, planted by ``make check-kept-words-bad``;
sign-off counts such a bench for mutants only outside a release
(``[[extra_bench]]``), so the release figures above stand as they are.
