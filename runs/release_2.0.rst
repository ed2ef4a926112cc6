Release 2.0
===========

Release 2.0 is commit 23090ec, the commit of the clean ``make signoff``
below. It adds the 46.08 MS/s variant of both revisions, with 24 core
cycles a frame and each chain's coefficients in two banks of
``fakeram7_128x64``, beside the 30.72 MS/s variant, whose function, ports,
registers and footprint are release 1.3's. Both variants share release
1.3's outlines, pins, pin order, channels and power grid; only the slices'
SRAMs stand differently in the 46.08 MS/s variant. Later commits change the
documents, the run records, the pictures, the generated integration tables
and their generator, the power breakdown's recipe, and when the full-scale
runs are redone and what their table's header names, and no input of a
layout stage or of a sign-off run.

Sign-off run
------------

The repository was cloned into an empty folder beside the locked limits,
with ``build/`` a link to an empty folder, and the whole sign-off was run in
one piece with four threads a tool:

::

   make signoff THREADS=4 SIGNOFF_FLAGS=--release

It started at 17:48 and wrote its last line at 20:19 (2 hours 31 minutes),
``make signoff: 128 passed, 0 failed``. Both revisions of a variant ran side by side at every step,
the 30.72 MS/s variant first: synthesis (all four side by side), the
layouts, the whole sign-off runs (in each revision the two partitions, then
the top), the full-scale power runs and the project's checks, then the
items that compare the two revisions of a variant and the planted faults.
Every whole run applied the release bars, under which nothing may be open
(``tb/pending`` is empty), and compared its figures with
``runs/signoff.csv``, which runs 128 to 139 had recorded at commit 67f15ad.
Every level's final DEF, all twelve, came out byte for byte as in the
development build whose copy the record run used, so every figure below
equals the record's.

Setup is the worst slack at SS and hold the worst at FF over both modes, in
ps. Power is in mW at the typical corner with each SRAM at its Liberty
power plus 3 mW; the tops' figures are the whole block's, each partition
counted at its own run. The full-scale figures are sign-off's power and
goals checks on ``tb/full_scale_tb.sv`` (runs ``LEVEL[_46]-full-scale[-final]``,
each an ``--only power,goals`` run judged by those two checks).

30.72 MS/s variant:

========================= ========= ========= ========= ========= ========= =========
figure                    slice     reference top       slice     reference top
                          base      base      base      final     final     final
========================= ========= ========= ========= ========= ========= =========
run                       140       142       144       141       143       145
result                    PASS      PASS      PASS      PASS      PASS      PASS
setup slack, ps           +41.9     +32.5     +88.5     +38.8     +39.6     +57.0
hold slack, ps            +9.3      +11.6     +6.2      +6.2      +10.5     +6.1
placed cells              18,987    11,484    10,686    20,255    13,274    13,301
power, bench's workload   12.75     15.77     69.79     15.38     15.97     81.06
power, full scale         14.25     15.94     76.38     17.37     16.21     89.52
goal                      19.5      19.0      100.0     19.5      19.0      100.0
IR drop, %                0.09      0.10      0.14      0.10      0.11      0.23
========================= ========= ========= ========= ========= ========= =========

46.08 MS/s variant:

========================= ========= ========= ========= ========= ========= =========
figure                    slice     reference top       slice     reference top
                          base      base      base      final     final     final
========================= ========= ========= ========= ========= ========= =========
run                       146       148       150       147       149       151
result                    PASS      PASS      PASS      PASS      PASS      PASS
setup slack, ps           +33.6     +40.5     +49.5     +36.8     +37.2     +59.8
hold slack, ps            +7.2      +10.8     +7.2      +11.1     +10.9     +7.0
placed cells              19,943    11,753    10,511    20,067    13,277    13,048
power, bench's workload   20.98     16.76     103.89    24.51     16.95     118.82
power, full scale         23.31     17.08     114.24    27.96     17.39     133.88
goal                      32.25     22.5      156.0     32.25     22.5      156.0
IR drop, %                0.12      0.09      0.16      0.14      0.09      0.19
========================= ========= ========= ========= ========= ========= =========

Every bench run of the 46.08 MS/s variant gives 24 cycles a sample and a
latency of 4 cycles, against 36 and 4 at 30.72 MS/s. ``runs/full_scale_table.rst``
and ``runs/full_scale_table-46.rst`` are the tables that the run wrote.
The worst path of every run is listed below under `Worst paths`_.

Beside release 1.3
------------------

The 30.72 MS/s variant's partitions are release 1.3's in every figure
(runs 118 to 121), because their RTL elaborates to release 1.3's logic and
no partition script changed. The tops differ, because the top's hold repair
now takes an input margin for each class of inputs and mode from flat
timing's need in place of 35 ps on every input (``input_hold_margin``).

=============================== ============ ============ ============ ============
figure                          release 1.3  release 2.0  release 1.3  release 2.0
                                top base     top base     top final    top final
=============================== ============ ============ ============ ============
run                             122          144          123          145
setup slack, ps                 +69.7        +88.5        +52.7        +57.0
hold slack, ps                  +6.2         +6.2         +6.1         +6.1
placed cells                    11,078       10,686       13,484       13,301
block power, bench's workload   69.92        69.79        81.12        81.06
block power, full scale         76.50        76.38        89.58        89.52
IR drop, %                      0.14         0.14         0.23         0.23
=============================== ============ ============ ============ ============

The chip sees new netlists, scan chain order, clock trees and timing views
of the 30.72 MS/s top, and release 1.3's of its partitions. The input margins
that sign-off measures at the top's ports are lower than release 1.3's (for
example hold at FF on ``tx_ref_*`` +35.9 against +48.0 ps in the final
revision), and every one stays above the 8 ps of uncertainty (integration
notes, Port timing).

Project checks
--------------

Every project check of the run passed, in both revisions of both variants:
flat timing at both corners in both modes and its planted faults (hold at
FF +6.3 and +5.8 ps at 30.72 MS/s, the latter in the final revision's shift
mode, and +7.2 and +7.0 ps at 46.08 MS/s; setup at SS +27.3, +37.0, +33.2
and +36.6 ps), scan shift through every chain of the routed netlists, the
four-state run, the coefficient reset and unit benches, the floorplan check
(slice 48.7% and 50.3%, reference unit 50.0% and 52.6% at 30.72 MS/s, base
and final; slice 50.3% in both revisions and reference unit 50.0% and
52.4% at 46.08 MS/s), the footprint check of every level against release
1.3's record and of the variant's slice banks against their own, the SLVT
check (1.5% of 107,595 cells at 30.72 MS/s and 1.6% of 106,593 at
46.08 MS/s, final), the change scripts in metal on the routed slice and
top, the patched testbench in both variants, the planted faults of the
benches, of the kept words, of the full-scale bench, of the revision
comparison, of the footprint check in both variants and of the change in
metal, and the revision comparison of every level in both variants.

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

The 46.08 MS/s full-scale table names commit 23090ec-dirty in its first
line, because the run had already rewritten the 30.72 MS/s table in the
checkout when it wrote it. Both tables equal those of the record run but
for that line.

Hand-off
--------

``make handoff`` and ``make handoff VARIANT=46`` then wrote the hand-off
views of every level in both revisions of each variant from that build
(``build/handoff`` and ``build/handoff_46``), without rerunning a layout
stage, each in 79 s; their own checks failed their planted faults as listed
and passed on the views, the revision comparison included. ``make
compare-liberty`` held each level's hand-off Liberty model against its
routed layout in both revisions of both variants.

=================== ======== ================== ==================
level               revision 30.72 MS/s SS / FF 46.08 MS/s SS / FF
=================== ======== ================== ==================
``fragaria_sic``    base     1.1 / 0.6 ps       0.9 / 0.5 ps
``fragaria_sic``    final    1.3 / 0.8 ps       0.9 / 0.4 ps
``canceller_slice`` base     0.9 / 0.3 ps       0.9 / 0.5 ps
``canceller_slice`` final    0.9 / 0.5 ps       0.8 / 0.4 ps
``reference_unit``  base     0.8 / 0.2 ps       0.3 / 0.2 ps
``reference_unit``  final    0.8 / 0.3 ps       0.8 / 0.2 ps
=================== ======== ================== ==================

The figures are the largest difference of a port's setup, hold or
clock-to-output between the model and the routed level, against a limit of
5 ps. ``make integration-notes`` (with ``VARIANT=46`` for the variant's
tables) regenerated the tables of the integration notes from the same runs.

``make power-breakdown VARIANT=46`` gave the 46.08 MS/s variant's
breakdown by kind and by unit from the same runs, on both workloads
(``power_breakdown``, Release 2.0 at 46.08 MS/s). It first stopped at an
empty run folder, because its recipe let the shell read ``$level_46`` as one
unset variable; the recipe was mended after the release commit and touches
no layout or sign-off input.

After the release, ``make full-scale-table`` in a new clone of a later
commit, pointed at the release build, redid the full-scale runs of the
30.72 MS/s variant and of the 46.08 MS/s slice there (20:42 to 21:07),
because a partition's configuration counted by its date; it was stopped in
the reference unit's run, which was then run again from the release
checkout. Every figure came out as in the release run (for example
17.37 mW for the final slice and 17.08 mW for the 46.08 MS/s base reference
unit). The rule now counts the configuration by its content (00a2437).

Worst paths
-----------

.. include:: worst_paths_release_2.0.rst

Not checked
-----------

* The power goals hold while the set in use stays the same from frame to
  frame. A set switch in every frame puts the final slice over its goal in
  both variants (``set_switch_power``, measured on the same layouts), and a
  switch every second frame meets every goal. This was not run again in
  the release run.
* The SRAMs are typical-only views and have no layout in the kit, so every
  SRAM figure is an estimate and DRC and LVS stop at their abstracts.
* CI was not run on the release commit itself. It passed at ca6651c
  (16.6 minutes alone), whose CI inputs 23090ec keeps but for documents and
  run records, and at df76653, the commit that declares the release
  (14.7 minutes).
