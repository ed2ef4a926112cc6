Power with set switches
=======================

Each slice keeps words 0 to 15 of the set in use in its coefficient buffer
and serves their reads without its SRAMs while the set stays the same, and a
frame that starts another set reads them from the SRAMs again
(specification, Slice datapath). Each slice SRAM is therefore read 16 times
a frame in the final revision and 8 times in the base while the set stays
the same, and 32 and 24 times in a frame after a switch. Release 1.3's
integration notes (Power at full-scale traffic) estimated, without a
simulation, that a set switch in every frame would take the final slice to
about 20.0 mW and the block to about its goal. The runs below measure that
case and slower switch rates with sign-off's power check on release 1.3's
layouts, which commit c885484 built.

Workload
--------

Given ``+switch_frames=N``, the full-scale testbench loads sets 1 and 2 with
full-scale words before traffic starts, switches to set 1, and then requests
a switch to the other of the two sets in every N-th frame, as the
specification's software sequence does (Coefficient sets). The words of the
spare cycles go to sets 3 to 7, which are never in use or requested, so no
word is dropped. The rest is the full-scale workload: full-scale TX and RX
samples on every stream and chain, cancellation enabled and a coefficient
word in every spare cycle. Without the option the testbench runs as before.
Every signal of the block, at its ports and inside, was the same as with the
previous testbench over a 60-frame run of each revision.

A switch waits for every word that its request notes. To make each switch
take effect at the staging start after its request, the writer offers a
frame's spare cycles' words (12 base, 4 final) from the TX strobe on, and
the request's handshake falls in cycle t + 11, after the frame's staging
start in cycle t + 9. Every noted word is then written before the next
staging start in cycle t + 45. The testbench reads ``STATUS`` in cycle
t + 23 of every frame and fails unless ``SET_IN_USE`` changes at the staging
start after each request and at no other, ``SWITCH_PENDING`` is set exactly
in between, no word is dropped, and every busy frame takes exactly as many
words as it has spare cycles. It still fails when the TX or RX strobes or
the writer stop.

Runs
----

Every figure is sign-off's power check on the routed netlist with extracted
parasitics at the typical corner, over frames 48 to 400 (353 frames), with
each SRAM at its Liberty power plus 3 mW, so the figures are estimates in the
same sense as the full-scale ones. The runs were made one at a time by
``make set-switch-LEVEL REVISION=R`` with four threads and
``LEVEL_FULL_SCALE_FLAGS`` pointing ``build``, ``base_build``, ``slice`` and
``reference`` at release 1.3's build folders, which runs ``signoff run
signoff/LEVEL-set-switch.toml -D revision=R -D rate=N --only power,goals``.
The RTL is c885484's, which commit 618a313 holds unchanged, and the
testbench and configurations are this record's, before the two changes
below. The top
counts each partition at its own run at the same rate (``power.macro_mw``).
Sign-off run ``LEVEL-set-switch-N[-final]`` is the run of rate N. The
figures without switches are release 1.3's full-scale runs on the same
layouts (``LEVEL-full-scale[-final]``, Release 1.3).

These runs used the testbench before two later changes: its spare cycles
now follow the package's banks, and a switching run stops its traffic
before it waits for its last ``STATUS`` read. At 30.72 MS/s neither changes
a signal of the block over 60 frames of either revision, with or without
switches. The three runs of the final revision at rate 1 were then repeated
with the testbench committed here on the RTL of commit 67f15ad, whose
30.72 MS/s variant elaborates to release 1.3's logic, and gave the same
figures to the last digit (20.551, 16.207 and 102.34 mW).

Power in mW by frames between switches:

=================== ======== ========== ====== ====== ====== ====== ====
level               revision no switch  8      4      2      1      goal
=================== ======== ========== ====== ====== ====== ====== ====
``canceller_slice`` base     14.25      14.68  15.08  15.87  17.47  19.5
``reference_unit``  base     15.94      15.93  15.93  15.93  15.93  19.0
``fragaria_sic``    base     76.50      78.21  79.81  82.99  89.38  100
``canceller_slice`` final    17.37      17.75  18.15  18.95  20.55  19.5
``reference_unit``  final    16.21      16.21  16.21  16.21  16.21  19.0
``fragaria_sic``    final    89.58      91.11  92.71  95.92  102.34 100
=================== ======== ========== ====== ====== ====== ====== ====

The final slice and the final block miss their goals with a switch in every
frame and meet them with a switch every second frame or less often. The
goals checks of ``canceller_slice-set-switch-1-final`` and
``fragaria_sic-set-switch-1-final`` said:

::

   fail power_mw: 20.551 (at most 19.5)
   fail power_mw: 102.34 (at most 100)

The base revision meets every goal at every rate. The reference unit holds
no coefficient logic, and its power does not change with the rate.

A switch in every frame costs a final slice 3.18 mW and a base slice
3.22 mW. In the final slice 2.75 mW of it is SRAM power for the 16 extra
reads of each SRAM a frame, 0.35 mW is the refill of the kept-word
registers and 0.07 mW the clock network. The estimate of release 1.3
counted the SRAM reads alone. The block's cost is four slices' and at most
0.04 mW in the top, which reads ``STATUS`` in every frame of these runs.

Every level follows P = P0 + C/N, where N is the number of frames between
switches. From the runs of rates 1 and 2, C is 3.21 mW for the final slice
and 12.86 mW for the final block (3.19 and 12.79 mW in the base). The line
gives the runs of rates 4 and 8 within 0.03 mW, and its P0 lies within
0.1 mW of the full-scale figure without switches, so the writer's pacing
and the ``STATUS`` reads change little beside the switches themselves. By that
line the final slice meets its goal up to 0.67 switches a frame and the
final block up to 0.82, so a switch every second frame is the fastest
whole-frame rate that meets both.

The 46.08 MS/s variant
----------------------

The same runs were made on the 46.08 MS/s variant's layouts, which
``make VARIANT=46`` built in the development build at commit b77f349
(the layouts that the sign-off runs of that variant recorded, runs 134 to
139), at a switch every 1, 2 and 4 frames and without switches (the
full-scale runs ``LEVEL_46-full-scale[-final]``). Its slice keeps 18 words,
so a set switch refills 9 pairs of each chain.

======================= ======== =========== ======= ======= ======= ========
level                   revision no switch   4       2       1       goal
======================= ======== =========== ======= ======= ======= ========
``canceller_slice``     base     23.31       24.63   25.92   28.48   32.25
``reference_unit``      base     17.08       17.08   17.08   17.08   22.5
``fragaria_sic``        base     114.24      119.56  124.73  134.99  156.0
``canceller_slice``     final    27.96       29.23   30.52   33.07   32.25
``reference_unit``      final    17.39       17.39   17.39   17.39   22.5
``fragaria_sic``        final    133.88      138.97  144.13  154.34  156.0
======================= ======== =========== ======= ======= ======= ========

A switch in every frame costs about 5.1 mW a slice at 24 cycles a frame, 1.6
times the cost at 36, since the frames come 1.5 times as often and the
refill is a pair longer. As at 30.72 MS/s, the final slice's goal holds up
to a switch every second frame and misses by 0.82 mW with a switch in every
frame; the final block holds its goal even then, by 1.66 mW, and the base
revision meets every goal at every rate.

Not measured
------------

* Switch rates other than a switch every 1, 2, 4 and 8 frames, switches
  among more than two sets, and software that refills the old set right
  after a switch.
* Other seeds and corners than seed 1 and the typical corner, and glitch
  power, which no power run of the project counts.
