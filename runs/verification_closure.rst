Verification closure
====================

This record covers the bench's mutant survivors, RTL coverage, the scan shift
simulation of every chain and the four-state run of the top after reset. The
sign-off runs used ``--only design,bench,mutants,coverage`` on the RTL of
both revisions. The netlists were those after detailed placement
(``5_place.v``) of every level, with the chains stitched.

Mutants
-------

The last run before this work left five survivors in the final revision.
Two of them showed only on outputs that the bench did not judge in every
cycle, so the interface description now states what those outputs hold and
the bench checks it.

* ``s_axi_bresp`` stuck at SLVERR's low bit on a read's completion changed
  BRESP only while BVALID was low. BRESP and RRESP now hold the last response
  between transfers, OKAY after the AXI reset, and the bench compares them in
  every ``axi_clk`` cycle. Every run of the bench catches the mutant.
* Slice 3's RX strobe pipeline without its reset moved only slice 3's
  ``rx_out_data``, whose strobe is unused at the top, during a core reset.
  ``rx_out_data`` now changes only with ``rx_out_strobe`` (apart from one
  stated cycle at the entry of a core reset), and the runs ``core_reset``,
  ``reset_length`` and ``backpressure`` catch the mutant.

The others cannot change an output.

* The filter's rounding adder with bit 4 of its operand inverted, and the
  cubic scaler's product with bit 2 stuck at 0, change only bits below the
  rounding position. The added constant has no bit below bit 9, so no carry
  leaves those bits and the rounded result is the same for every input.
* The register bus's discard flag stuck at 0 needs a new register access to
  reach the core before the interrupted access completes. The access takes 4
  core cycles from its start, and after an AXI reset the slave needs two
  ``axi_clk`` edges (4 core cycles) to raise a new request, so the completion
  always comes first. A bench variant with AXI resets of 1 to 4 cycles in each
  of 12 positions of a read did not catch it either.
* The router's wait for the set of a running sweep stuck on for every set
  (base revision) cannot change an output. A write slot is two cycles after a
  cycle in which the sequencer does not read, and in the base revision the
  eight prefetch reads run from the cycle after staging start to the cycle
  before the sweep starts, so each frame's 24 reads are one unbroken run and
  no write slot falls inside a sweep. A count over all 11 runs with seeds 1
  to 3 found no write slot inside a sweep. In the final revision the 12 basis
  cycles leave two spare cycles inside each sweep, and the run
  ``backpressure`` catches the mutant there.
* The switch taken without waiting for the noted writes (base revision)
  moves only the frame at which the new set takes over. The nine spare cycles
  before each staging start leave at most two words in the port, so every
  noted word has left the top by the cycle after the staging start, before
  the frame's first read. The run ``sets`` now builds that case: words of the
  requested set, each unlike the word in the SRAM, are still queued behind a
  backlog when the request lands a cycle before the staging start. The RTL
  holds the switch for one frame and the mutant takes it, but both frames read
  the complete new set. The specification does not state the port's latency
  from a word's acceptance to the slice pins, so a bench that judges by it
  must accept either frame. The mutant remains a survivor; a stated minimum
  latency in the interface description would let the bench catch it.

======== ===================== ===================== ======================= =======================
revision all, before           all, after            control, before         control, after
======== ===================== ===================== ======================= =======================
base     28 of 30 (93.3%)      28 of 30 (93.3%)      17 of 20 (85%)          17 of 20 (85%)
final    29 of 30 (96.7%)      29 of 30 (96.7%)      19 of 20 (95%)          19 of 20 (95%)
======== ===================== ===================== ======================= =======================

The bars are 85% of all mutants and 70% of the control mutants. The figures
are from runs of the mutant check on the RTL before and after the change to
the run ``sets``. In each revision the sign-off rule for idle SRAM pins set
aside and redrew four of all the mutants and one of the control mutants.

Coverage
--------

Lines reach 100% (689 of 689) and branches 98.8% (256 of 259) in both
revisions, against 90% for each. The three branches not taken are the slave's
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
