Sign-off of the second floorplan, recorded
==========================================

The first ``make signoff`` from a clean checkout (commit 3a7e18f, build
folder empty, ``THREADS=4``) built every level of both revisions on the new
outlines in about 9 minutes, and every layout, scan shift, four-state,
floorplan, SLVT and revision comparison item passed. Its six sign-off runs
stopped at once, because it passed ``--release --record`` together, and the
sign-off command takes the figures for its record only in a run of their
own:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Flat timing then had no sign-off results to read and failed too. The six
whole sign-off runs were then made with ``--record`` on the layouts that
this ``make signoff`` had built (runs 68 to 73), one at a time, and each gave
``SIGNOFF PASS``. Their figures are in ``runs/signoff.csv`` (commit 2d3e8f3),
and the release run compares with them.

=============== ======== ======== ======= ======= ===== ====== ========== =========
level           revision run      setup   hold    power die    cell area  wire
                                  ps      ps      mW    um2    um2        um
=============== ======== ======== ======= ======= ===== ====== ========== =========
canceller_slice base     68       +33.1   +9.6    18.9  9,116  3,131.3    110,860
reference_unit  base     69       +28.6   +10.8   27.6  9,121  1,783.8    88,948
fragaria_sic    base     70       +96.3   +8.0    106.8 59,636 1,823.7    119,320
canceller_slice final    71       +42.5   +11.5   20.4  9,116  3,276.1    110,310
reference_unit  final    72       +38.3   +10.2   27.9  9,121  1,999.1    98,660
fragaria_sic    final    73       +141.8  +4.9    113.5 59,636 2,175.9    136,940
=============== ======== ======== ======= ======= ===== ====== ========== =========

The final revision's runs passed the frozen check against the base: same
outline, pins and pin order. The items of that first ``make signoff`` that
ran read as follows (``build/signoff-summary/summary.txt``).

=========================================== ======================================
item                                        result
=========================================== ======================================
utilization at placement, final             slice 50.1%, reference unit 52.1%
utilization at placement, base              slice 49.1%, reference unit 49.9%
top outline                                 182.088 x 327.510 um, 1.799
channels                                    8.08 to 8.10 um
SLVT share, final                           2.9% of 114,826 cells
scan shift                                  24 chains, longest 1,044 flops
four-state run after reset                  no unknown control output in 444 cycles
revision comparison                         outlines, pins, macros and grid identical
=========================================== ======================================
