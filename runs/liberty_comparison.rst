Liberty comparison of the top
=============================

``make compare-liberty`` times a routed level at SS and FF in the conditions
that its timing model is written in, and compares each port's setup, hold and
clock-to-output with the model's at the same slew (0 ps) and load (4 fF). The
top has 1,560 such figures a corner. It first ran on the final revision's
databases of runs 49, 50 and 55, kept in ``build/handoff-snapshot`` before the
partitions were redrawn, with the parasitics of run 55. The partitions' final
databases had already been replaced, so the top's model in that run was
written with the partitions' timing views of runs 49 and 50, the views that
the top was routed and signed off with.

The cause named beforehand, the ``set_driving_cell`` on the clock ports when
the views are written, does not apply to this model writer. A model written
with ``BUFx4_ASAP7_75t_R`` on every input, clock ports included, came out byte
for byte the same as one written without any driver, and the views stage's
model, written while the top's constraints still kept the clock drivers,
matched the layout within 1.4 ps on the parasitics it was written from. The
model tabulates its arcs over the slew at the clock and data pins, and the
driver only sets that slew.

Two causes of larger differences were found. The model's delays to the
outputs are nominal, while its setup and hold include the 5% derate. With
the derate left off the model's delays, clock-to-output differs by up to
40.2 ps at SS, about 5% of the 800 ps path::

   FAIL compare_liberty SS: largest difference 40.2 ps over 1560 figures
   clock_to_output_max   259 figures, largest difference   40.2 ps at scan_out[23] (model 821.2, layout 861.3), mean model minus layout -29.1 ps
   clock_to_output_min   259 figures, largest difference   39.4 ps at scan_out[23] (model 793.6, layout 754.1), mean model minus layout +27.6 ps

The chip's STA applies its own derate to a model's delays as to any cell's,
so the comparison applies 0.95 and 1.05 to them, and the integration notes
say so. The second cause is the parasitics. The views stage writes the
partitions' and the top's models from the flow's own extraction, which
sign-off does not use, and that model differs from the layout timed on
sign-off's parasitics by up to 12.8 ps on the scan inputs into the slices::

   FAIL compare_liberty SS: largest difference 12.8 ps over 1560 figures
   setup                 521 figures, largest difference   12.8 ps at scan_in[18] (model -9.1, layout -22.0), mean model minus layout +1.9 ps

The hand-off therefore writes every model from sign-off's parasitics of the
level, in a session for each corner and from constraints without
``set_driving_cell``. Its model then matched the layout::

   PASS compare_liberty SS: largest difference 1.4 ps over 1560 figures
   PASS compare_liberty FF: largest difference 0.8 ps over 1560 figures

========================================== ================ ======== ======== ========
model (runs 49, 50 and 55)                 layout timed on  derate   SS       FF
                                                            on model largest  largest
========================================== ================ ======== ======== ========
views stage, clock drivers kept            flow extraction  yes      1.4 ps   0.8 ps
views stage, clock drivers kept            sign-off's       yes      12.8 ps  7.8 ps
hand-off                                   sign-off's       no       40.2 ps  22.5 ps
hand-off                                   sign-off's       yes      1.4 ps   0.8 ps
========================================== ================ ======== ======== ========

The remaining 1.4 ps is on the setup of ``s_axi_awaddr`` into the AXI slave's
state register, about 1.2 ps on each bit, and was not traced further. With
20 ps and 30 ps of slew at every input and clock port (``COMPARE_SLEW``, 30 ps
lying between two of the model's indices), the largest differences were
1.4 ps at SS and 1.2 ps and 1.5 ps at FF.

Runs 68 to 73
-------------

The comparison was repeated on the redrawn layouts of both revisions, runs 68
to 73, which ``make signoff`` built from a clean checkout of 3a7e18f. The
hand-off (``make handoff`` into ``build/handoff-release``) passed every input
test, abstract check and revision comparison, and every level's models matched
their layouts (``COMPARE_LEVEL`` names a partition):

=================== ======== ======== ========
level               revision SS       FF
                             largest  largest
=================== ======== ======== ========
``fragaria_sic``    base     0.9 ps   0.5 ps
``fragaria_sic``    final    0.9 ps   0.6 ps
``canceller_slice`` base     0.8 ps   0.2 ps
``canceller_slice`` final    0.5 ps   0.3 ps
``reference_unit``  base     0.4 ps   0.2 ps
``reference_unit``  final    0.7 ps   0.3 ps
=================== ======== ======== ========

On the final top the two causes showed again: 35.2 ps at SS and 19.9 ps at FF
with the derate left off the model's delays, and 9.1 ps and 5.2 ps for the
views stage's model timed on sign-off's parasitics (``scan_in[22]`` into the
window's staging register), which matched within 0.9 ps on the flow's own.

Read alone into the open STA, without the constraints' helper, the hand-off's
netlist, SS parasitics and functional constraints give sign-off's worst hold
slack at SS exactly (39.42 ps base, 32.07 ps final) and its setup within
3.4 ps (96.07 against 96.25 ps base, 145.19 against 141.75 ps final). In the
final revision sign-off's worst setup path is ``rx_in_strobe`` into slice 3,
whose budget counts from the register nearest the mean arrival, and the
layout tool that writes the constraints took a neighbouring register of the
window (``g_stream[2].value[19]`` against sign-off's
``g_stream[3].value[19]``) as that reference.

Not checked: loads other than 4 fF, the typical corner, and the shift mode,
which the models do not cover.

Release run
-----------

On the release run of commit 2d3e8f3 (runs 74 to 79), whose layouts equal
those of runs 68 to 73, ``make compare-liberty`` gave the top's largest
difference as 0.9 ps at SS and 0.5 ps at FF in the base revision, and
0.9 ps and 0.6 ps in the final revision, over 1,560 figures a corner.

One derate on every arc
-----------------------

The hand-off models now carry sign-off's on-chip variation on every arc: the
model writer derates the checks and pulse widths only, so the delays to the
outputs and through the clock tree are scaled by 0.95 (early) and 1.05 (late)
after it, and the chip applies no derate of its own to the macro. A derate
that the chip would apply to a whole check arc cannot give back the clock
and data paths that it moves in opposite directions, and left nominal the
top's model read up to 38 ps less setup and 34 ps less hold at SS. The
comparison now takes each model as it stands. On release 1.0's final
layouts, rebuilt from its commit, it gave:

=================== ======== ======== ==================================
level               SS       FF       models as the tool writes them (SS)
=================== ======== ======== ==================================
``canceller_slice`` 0.5 ps   0.3 ps   20.4 ps
``reference_unit``  0.7 ps   0.3 ps   21.2 ps
``fragaria_sic``    0.9 ps   0.6 ps   35.2 ps
=================== ======== ======== ==================================

The base revision was not compared in this run.

Release 1.1
-----------

On the release run of commit 0c0250a (runs 96 to 101), ``make
compare-liberty`` compared every level's hand-off model, with the derate on
every arc, against its routed layout in both revisions. The largest
differences were 0.8, 0.8 and 1.0 ps at SS and 0.4, 0.2 and 0.6 ps at FF for
the slice, the reference unit and the top in the base revision, and 0.9, 0.8
and 1.4 ps at SS and 0.2, 0.3 and 0.8 ps at FF in the final revision, over
502, 602 and 1,560 figures a corner.
