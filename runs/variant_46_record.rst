Both variants recorded
======================

One ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` of both variants in
both revisions ran from 14:21 to 16:24 in a clone of commit 67f15ad, whose
build folder was a copy of the development build. The layouts of every level
had been built there from the same inputs (the 30.72 MS/s variant at
commit 3292755 and the 46.08 MS/s variant at b77f349, whose layout inputs
67f15ad keeps), so make found every stage's signature unchanged and went on
to the sign-off runs. Its twelve whole runs, 128 to 139, gave SIGNOFF PASS
and recorded their figures in ``runs/signoff.csv``. This is not a release
run: the layouts were not rebuilt from an empty build folder, and the
release bars were not applied.

The run stopped after the checks of every run, with 112 items passed and
none failed, because the items that compare the two revisions of a variant
ended in an empty shell command (fixed in 827adf7). The items that it left
were then run by hand at 827adf7 on the same build, each with its own make
call, and all passed: the revision comparison of every level in both
variants, the full-scale table of the 30.72 MS/s variant, the patched
testbench in both variants (``check-bench-variant``), the planted faults of
the benches and of the kept words, the full-scale bench's bad input, the
revision comparison's and footprint check's bad inputs (the latter in both
variants) and the change in metal that maps one gate on the top.

The clone's ``checks/full_scale.mk`` predated the variant's full-scale runs,
so its four full-scale items of the 46.08 MS/s variant judged the
30.72 MS/s variant's runs again. The variant's full-scale figures below
come from the full-scale runs of the development build at commit fa067f9,
on the same layouts, and ``runs/full_scale_table-46.rst`` was written from
them and the whole runs 134 to 139.

Figures
-------

Setup at SS and hold at FF over both modes, in ps; power at the typical
corner on the bench's workload and on the full-scale workload, in mW.

=================== ======== ======= ===== ===== ====== ====== ========== ===== =======
level               revision variant setup hold  cells  power  full scale goal  IR drop
=================== ======== ======= ===== ===== ====== ====== ========== ===== =======
``canceller_slice`` base     30      +41.9 +9.3  18,987 12.75  14.25      19.5  0.09%
``canceller_slice`` final    30      +38.8 +6.2  20,255 15.38  17.37      19.5  0.10%
``reference_unit``  base     30      +32.5 +11.6 11,484 15.77  15.94      19.0  0.10%
``reference_unit``  final    30      +39.6 +10.5 13,274 15.97  16.21      19.0  0.11%
``fragaria_sic``    base     30      +88.5 +6.2  10,686 69.79  76.38      100.0 0.14%
``fragaria_sic``    final    30      +57.0 +6.1  13,301 81.06  89.52      100.0 0.23%
``canceller_slice`` base     46      +33.6 +7.2  19,943 20.98  23.31      32.25 0.12%
``canceller_slice`` final    46      +36.8 +11.1 20,067 24.51  27.96      32.25 0.14%
``reference_unit``  base     46      +40.5 +10.8 11,753 16.76  17.08      22.5  0.09%
``reference_unit``  final    46      +37.2 +10.9 13,277 16.95  17.39      22.5  0.09%
``fragaria_sic``    base     46      +49.5 +7.2  10,511 103.89 114.24     156.0 0.16%
``fragaria_sic``    final    46      +59.8 +7.0  13,048 118.82 133.88     156.0 0.19%
=================== ======== ======= ===== ===== ====== ====== ========== ===== =======

The 30.72 MS/s variant's partitions came out with exactly release 1.3's
figures (runs 118 to 121), since their RTL elaborates to release 1.3's logic
and no partition script changed. Its tops differ from release 1.3's (runs
122 and 123: +69.7 and +52.7 ps of setup, 11,078 and 13,484 cells) by the
input hold margins of ``input_hold_margin``.

The 46.08 MS/s variant runs every bench at 24 cycles a sample with a
latency of 4 cycles. Its placed utilization is 50.3% in both revisions of
the slice (18 kept words) and 52.4% (final) and 50.0% (base) in the
reference unit. Flat timing passes in both variants and revisions at both
corners in both modes, with hold at FF of +6.3 and +5.8 ps (30.72 MS/s, base
and final, shift mode for the final) and +7.2 and +7.0 ps (46.08 MS/s), and
every input class of the 46.08 MS/s variant needs less than the margin that
the top's ECO takes for it (for example 24.4 ps against 26 ps on
``tx_ref_*`` in functional mode at SS). SLVT cells are 1.5% of 107,595
(30.72 MS/s, final) and 1.6% of 106,593 (46.08 MS/s, final).

Worst paths
-----------

.. include:: worst_paths_variant_46_record.rst

Not checked
-----------

* The release bars (``--release``) and a build from an empty folder; these
  come with the release run.
* ``make compare-liberty`` and the integration tables of either variant.
  ``make handoff`` ran on this build at commit 9beac2d for both variants
  (``build/handoff`` and ``build/handoff_46``), passed its planted faults and
  the revision comparison, and wrote every view; those views are not a
  release's.
* CI's time alone with the variant's part beside the rest.
