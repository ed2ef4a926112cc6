Release 1.3
===========

Release 1.3 of both revisions is commit c885484, the commit of the clean
``make signoff`` below. It is a full-layer revision of release 1.2 made for
power: every level meets its power goal on a full-scale workload as well as
on the bench's. Its function is release 1.2's, which the RTL, the model and
the benches carry since the patches of release 1.2 were folded in. Every
level was laid out again from the RTL within release 1.2's outline, pins,
pin order, macros, power grid, channels and spare cells. Later commits
change the documents, the run records, the pictures and the generated
integration tables, and no input of a layout stage or of a sign-off run.

Sign-off run
------------

The repository was cloned into an empty folder beside the locked limits,
with ``build/`` a link to an empty folder, and the whole sign-off was run in
one piece with four threads a tool:

::

   make signoff THREADS=4 SIGNOFF_FLAGS=--release

It started at 10:33 and wrote its last line at 11:32 (59 minutes),
``make signoff: 63 passed, 0 failed``. Both revisions ran side by side at every step: synthesis,
the layouts, the whole sign-off runs (in each revision the two partitions
side by side, then the top), the full-scale power runs and the project's
checks. Every whole run applied the release bars, under which nothing may be
open (``tb/pending`` is empty), and compared its figures with
``runs/signoff.csv``, which runs 112 to 117 had recorded on the same
layouts (runs.rst).

========================= ========= ========= ========= ========= ========= =========
figure                    slice     reference top       slice     reference top
                          base      base      base      final     final     final
========================= ========= ========= ========= ========= ========= =========
run                       118       120       122       119       121       123
result                    PASS      PASS      PASS      PASS      PASS      PASS
setup slack, ps           +41.9     +32.5     +69.7     +38.8     +39.6     +52.7
hold slack, ps            +9.3      +11.6     +6.2      +6.2      +10.5     +6.1
power, bench's workload   12.75     15.77     69.92     15.38     15.97     81.12
power, full scale         14.25     15.94     76.50     17.37     16.21     89.58
IR drop, %                0.09      0.10      0.14      0.10      0.11      0.23
========================= ========= ========= ========= ========= ========= =========

Power is in mW; the tops' figures are the whole block's, each partition
counted at its own run. The full-scale figures are sign-off's power and
goals checks on ``tb/full_scale_tb.sv`` (runs ``LEVEL-full-scale[-final]``),
and ``runs/full_scale_table.rst`` is the table that the run wrote.

Project checks
--------------

Every project check of the run passed, in both revisions: flat timing at
both corners in both modes (hold at FF +6.2 ps; the top's ECO takes 35 ps
on its inputs against a need of 10.8 ps in the base and 29.0 ps in the
final revision) and its planted faults, scan shift through every chain of
the routed netlists, the four-state run, the coefficient reset and unit
benches, the floorplan check (final slice 50.3%, reference unit 52.6%;
base 48.7% and 50.0%), the footprint check of every level against release
1.2's record, the SLVT check (1.5% of 107,778 cells, final), the change
scripts in metal on the routed slice, the planted faults of the benches,
of the kept words and of the full-scale bench, and the revision comparison
with its planted fault.

::

   make signoff: 63 passed, 0 failed

Hand-off
--------

``make handoff`` then wrote the hand-off views of every level in both
revisions from that build, without rerunning a layout stage, and its own
checks passed. ``make compare-liberty`` held each level's hand-off Liberty
model against its routed layout in both revisions: the largest differences
were 1.3 ps at SS and 0.8 ps at FF (the final top), and at most 0.9 and
0.5 ps in the partitions. ``make integration-notes`` regenerated the tables
of the integration notes from the same runs.

What the changes did
--------------------

On the full-scale workload release 1.2's layouts drew 21.55 mW in the final
slice and 106.12 mW in the final block, over their goals of 19.5 and
100.0 mW; release 1.3 draws 17.37 and 89.58 mW. On the bench's workload the
final slice falls from 19.07 to 15.38 mW and the final block from 95.64 to
81.12 mW. The changes, their trials and the faults that the first sign-off
runs found are in ``slice_power``.

Continuous integration
----------------------

CI (``.ci/run`` with an empty home folder, from a clean clone of 98eb55b,
which differs from the release commit in documents alone) passed in 12.0
minutes with nothing else running on the machine; beside a whole ``make
signoff`` it had taken 17.6 minutes at 12b7842. The aim is 20 minutes, so
nothing was trimmed.

Not checked
-----------

The full-scale figures hold while the set in use stays the same; a set
switch in every frame was not simulated (integration notes). The top's
change scripts in metal were not run on release 1.3's top, only the slice's
(``check-metal-ready``). They were first run on a routed top with the
partitions' views in the release 2.0 work (``check-metal-ready-top``), on
the 30.72 MS/s variant's new top, not on release 1.3's.
