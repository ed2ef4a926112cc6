Release 2.1
===========

Release 2.1 mends three faults of release 2.0, in both revisions of both
variants. Its design is commit 1714609, signed off by the runs below, and
3eeb26a adds their record of figures. Ports, register map, frame
timing and footprint are release 2.0's.

* ``ENABLE`` 0 never reached the estimate registers while TX strobes were
  stopped, because they load only with a frame's commit, so RX left with
  the last frame's estimate subtracted until the next frame or a core
  reset. The sequencer (``rtl/top/sweep_sequencer.sv``) now also samples
  ``ENABLE`` without a frame once no commit has come for two frame periods,
  and a sample of 0 commits zero estimates.
* A ``SET_SELECT`` write of the set that the pending request already named
  raised a new request, which noted every word in the coefficient port
  again. Written once a frame with a backlog of words for idle sets, it
  postponed the switch forever. The register block
  (``rtl/top/control_registers.sv``) now leaves the pending request as it is.
* The shift mode's constraints defined one scan clock on both clock ports
  and no skew between them, so every port budget counted from a register
  near the mean arrival of all scan registers, nearly all on the core tree,
  while the AXI side is clocked from ``axi_clk``. Release 2.0's record of
  the input margins gave ``s_axi_*`` +11.7 ps of flat hold slack in shift
  mode at FF (final revision, 30.72 MS/s), about -8 ps with the scan clock
  20 ps later at ``axi_clk``, which the specification allows. The scan
  clock is now ``scan_clk`` at ``core_clk`` and ``scan_axi_clk`` at
  ``axi_clk``, with 20 ps of skew between the two as in functional mode,
  and the AXI side's ports count from ``scan_axi_clk``.

Only the top's RTL and constraints changed. The partitions' RTL is
release 2.0's and their layout scripts differ in a comment only.

Tests
-----

The unit bench of the top's units (``tb/unit/top_units_tb.sv``) predicts
every ``op_commit`` from the interface description, samples without a frame
included, and has four new tests. Each was run on the RTL of 4cc5bf8, the
commit before the mend, where each fails, and passes in both revisions of
both variants on the mended RTL. First messages on the old RTL (30.72 MS/s,
base):

::

   error in cycle 12912: op_commit 0 op_enable 0, expected the sample without a frame of ENABLE 0 in cycle 12909
   strobes 73 cycles apart with ENABLE 0: no op_commit with op_enable 0 in cycle 17082
   SET_IN_USE 1 from cycle 17568, with the request of cycle 17708 repeated once a frame
   error in cycle 18471: SET_IN_USE 3 and SWITCH_PENDING 1, after the staging start of cycle 18467 took the switch to set 3

The third is the failing case of the fault: TX strobes every frame, set 1
in use, words for sets 4 to 7 offered in every cycle, and ``SET_SELECT``
written with 2 six cycles after each strobe for 16 frames. On the old RTL
the switch never came with the write at t + 6 and t + 7 (30.72 MS/s base)
and at t + 0 to t + 7 in the other three configurations. With the mend the
switch came at the second staging start after the first write in all four.
The same test found a fault in the bench's own model of the port: a
written word is pending up to cycle y + 1, and the model ended it at its
turn when the next word had its turn in y + 1. The model was mended before
the runs below.

The locked testbench passed all its runs in both revisions of both variants
on the mended RTL before the layouts were started (sign-off's lock, design
and bench checks), and so did the coefficient reset and four-state benches.

Sign-off run
------------

Synthesis and the partitions' layouts were started by hand in the
development build, which began empty on this machine, and the whole
sign-off then ran on them in one piece with four threads a tool:

::

   make signoff THREADS=4 SIGNOFF_FLAGS=--record

The first attempt, with ``--release --record``, stopped at every whole run
with ``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``, since a release run compares its figures
with ``runs/signoff.csv`` and the tops' figures had moved (the 46.08 MS/s
base top's setup slack by 28.5 ps, more than the record's 2% of the
period). The run above records them instead. It started at 05:06 and
wrote its last line at 07:43 (2 hours 37 minutes, with CI and a second
sign-off run in a clean clone beside it), ``make signoff: 128 passed, 0
failed``, and SIGNOFF PASS in every whole run.

A second ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran at the
same commit from a clean clone, with ``build/`` a link to an empty folder,
beside the first (06:02 to 08:41): ``make signoff: 128 passed, 0 failed``,
SIGNOFF PASS in every whole run (runs 164 to 175). Its figures, its
record, its full-scale tables and all twelve final DEFs are byte for byte
those of runs 152 to 163.

At 1714609 a run with ``--release`` compares with release 2.0's record, so
the release bars came after the record was committed. At 480cce5, whose
design and scripts are 1714609's, each level's whole sign-off run was made
again with ``--release`` on the clean clone's layouts, the runs alone and
not by ``make signoff`` (``signoff run signoff/LEVEL.toml -D revision=R
-j 2`` or ``-j 3 --release``, three to seven side by side, 08:50 to 09:59).
All twelve gave SIGNOFF PASS under the release bars. Each compared its figures with the record and
found them within it.

Setup is the worst slack at SS and hold the worst at FF over both modes, in
ps. Power is in mW at the typical corner with each SRAM at its Liberty
power plus 3 mW; the tops' figures are the whole block's, each partition
counted at its own run. The full-scale figures are sign-off's power and
goals checks on ``tb/full_scale_tb.sv``.

30.72 MS/s variant:

========================= ========= ========= ========= ========= ========= =========
figure                    slice     reference top       slice     reference top
                          base      base      base      final     final     final
========================= ========= ========= ========= ========= ========= =========
run                       152       154       156       153       155       157
result                    PASS      PASS      PASS      PASS      PASS      PASS
setup slack, ps           +41.9     +32.5     +74.1     +38.8     +39.6     +64.0
hold slack, ps            +9.3      +11.6     +7.1      +6.2      +10.5     +7.2
placed cells              18,987    11,484    10,700    20,255    13,274    13,144
power, bench's workload   12.75     15.77     69.80     15.38     15.97     81.01
power, full scale         14.25     15.94     76.37     17.37     16.21     89.46
goal                      19.5      19.0      100.0     19.5      19.0      100.0
IR drop, %                0.09      0.10      0.25      0.10      0.11      0.13
========================= ========= ========= ========= ========= ========= =========

46.08 MS/s variant:

========================= ========= ========= ========= ========= ========= =========
figure                    slice     reference top       slice     reference top
                          base      base      base      final     final     final
========================= ========= ========= ========= ========= ========= =========
run                       158       160       162       159       161       163
result                    PASS      PASS      PASS      PASS      PASS      PASS
setup slack, ps           +33.6     +40.5     +78.0     +36.8     +37.2     +57.3
hold slack, ps            +7.2      +10.8     +7.5      +11.1     +10.9     +7.0
placed cells              19,943    11,753    10,460    20,067    13,277    13,228
power, bench's workload   20.98     16.76     104.02    24.51     16.95     118.99
power, full scale         23.31     17.08     114.38    27.96     17.39     134.05
goal                      32.25     22.5      156.0     32.25     22.5      156.0
IR drop, %                0.12      0.09      0.21      0.14      0.09      0.19
========================= ========= ========= ========= ========= ========= =========

Every partition came out with release 2.0's figures (runs 140 to 143 and
146 to 149), except the slice's bench power, which moved in the fourth
decimal (12.7527 to 12.7528 mW in the base revision at 30.72 MS/s) because
the top's samples of ``ENABLE`` without a frame after the core reset open
the estimate registers' clock gate. The tops are new. Beside release 2.0:

=============================== ======== ======== ======== ======== ======== ======== ======== ========
figure                          30 base  30 base  30 final 30 final 46 base  46 base  46 final 46 final
                                2.0      2.1      2.0      2.1      2.0      2.1      2.0      2.1
=============================== ======== ======== ======== ======== ======== ======== ======== ========
setup slack, ps                 +88.5    +74.1    +57.0    +64.0    +49.5    +78.0    +59.8    +57.3
hold slack, ps                  +6.2     +7.1     +6.1     +7.2     +7.2     +7.5     +7.0     +7.0
placed cells                    10,686   10,700   13,301   13,144   10,511   10,460   13,048   13,228
block power, bench's workload   69.79    69.80    81.06    81.01    103.89   104.02   118.82   118.99
IR drop, %                      0.14     0.25     0.23     0.13     0.16     0.21     0.19     0.19
=============================== ======== ======== ======== ======== ======== ======== ======== ========

The base top's static drop at 30.72 MS/s is 0.25% (VDD, 1.78 mV at a
clock buffer near the east edge) against 0.14% in release 2.0, within the
top's 1.2%.

Shift mode
----------

Both tops now time shift mode with two scan clocks. In the final
revision at 30.72 MS/s, flat timing across the hierarchy in shift mode at
FF gives hold +7.3 ps over all paths and +8.4 ps on ``s_axi_*``, now
counted from ``scan_axi_clk``'s mean arrival (73 registers, 1.1 ps of
skew among them); flat timing's need there is -0.1 ps against the 8 ps
that the top's ECO takes. The top's ECO takes the AXI side's functional
margins in shift mode too (0 ps for ``s_axi_*`` and ``scan_in[23]``, 1 ps
for ``axi_rst_n``), because its reference registers are those of
``axi_clk``. In functional mode the same inputs hold with the same
slack, +8.4 to +8.8 ps in flat timing at FF over the four tops, where
release 2.0's ECO had padded them for the shift-mode reference on the core
tree (sign-off's margin at FF on ``s_axi_*`` inputs was then 53.0 ps in the
base revision at 30.72 MS/s, now 8.4 ps).

================ ========= ========= ========= =========
flat timing      30 base   30 final  46 base   46 final
================ ========= ========= ========= =========
setup SS, ps     +27.3     +37.0     +33.2     +36.6
hold FF, ps      +7.2      +7.3      +7.0      +6.9
``s_axi_*`` FF   +8.8      +8.4      +8.8      +8.7
================ ========= ========= ========= =========

The figures are the worst over both modes; shift mode gives the same hold
at FF as functional mode in every top.

Project checks
--------------

Every project check of the run passed, in both revisions of both variants:
flat timing and its planted faults, scan shift through every chain of the
routed netlists, the four-state run (no unknown control output in 444
cycles), the coefficient reset and unit benches (the four new tests among
them), the floorplan check (utilization as in release 2.0), the footprint
check of every level, the SLVT check (1.5% of 107,438 cells at
30.72 MS/s and 1.6% of 106,773 at 46.08 MS/s, final block; at most 2.3%
at any level), the change scripts in metal on the routed slice and top,
the patched testbench in both variants, the planted faults, and the
revision comparison of every level in both variants.

::

   PASS 46-final revisions/fragaria_sic
   PASS 30-final bench_variant
   PASS 30-final bench_faults
   PASS 30-final kept_words_faults
   PASS 30-final full_scale_bench_bad
   PASS 30-final revisions_bad
   PASS 30-final footprint_bad
   PASS 46-final footprint_bad
   PASS 30-final metal_ready_bad
   make signoff: 128 passed, 0 failed

Hand-off
--------

``make handoff`` and ``make handoff VARIANT=46`` then wrote the hand-off
views of every level in both revisions of each variant from that build,
without rerunning a layout stage; their own checks failed their planted
faults as listed and passed on the views, the revision comparison
included. ``make compare-liberty`` held the top's hand-off Liberty model
against its routed layout in both revisions of both variants, within
1.1 / 0.6 ps (30.72 MS/s base, SS / FF), 0.9 / 0.4 ps (final), 0.9 / 0.5 ps
(46.08 MS/s base) and 1.0 / 0.5 ps (final), against 5 ps. The partitions'
models were not compared again, since their layouts give release 2.0's
figures. ``make integration-notes`` regenerated the tables of the
integration notes for both variants. Its ports table had read hold paths
at SS as setup margins; it now takes setup paths for setup and hold paths
for hold (4d3393e).

CI passed from a clean clone of 1714609 with an empty home folder in about
22 minutes, beside the sign-off run.

Worst paths
-----------

.. include:: worst_paths_release_2.1.rst

Not checked
-----------

* The power goals hold while the set in use stays the same from frame to
  frame. A set switch in every frame puts the final slice over its goal in
  both variants (``set_switch_power``, measured on release 2.0's layouts,
  whose slices these equal); this was not run again.
* The SRAMs are typical-only views and have no layout in the kit, so every
  SRAM figure is an estimate and DRC and LVS stop at their abstracts.
* The release bars were applied by each level's sign-off run alone on
  the clean clone's layouts, not by one ``make signoff`` from an empty
  build folder with ``--release``, which was not run.
