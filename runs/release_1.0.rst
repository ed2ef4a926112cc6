Release 1.0
===========

Release 1.0 of both revisions is commit 2d3e8f3, the commit of the clean
``make signoff`` below. Later commits change the hand-off scripts, the
documents and the run records, and no input of a layout stage or of a
sign-off run.

Sign-off run
------------

The repository was cloned into an empty folder beside the locked
limits, with ``build/`` a link to an empty folder, and the whole sign-off was
run in one piece:

::

   make signoff THREADS=4 SIGNOFF_FLAGS=--release

It started at 09:50 and ended at 11:51 (2 hours and 1 minute), with the exit status 0 and the last line
``make signoff: 40 passed, 0 failed``. Every level was built from the RTL
to GDS and views in each revision, and every whole sign-off run applied the
release bars (``signoff run --release``), under which nothing may be open;
``signoff/pending`` is empty. The runs compared their figures with
``runs/signoff.csv``, recorded in runs 68 to 73 from the layouts of an
earlier clean ``make signoff`` at 3a7e18f (``runs/signoff_record.rst``);
the layout inputs did not change between the two commits, and every record
check passed.

The summary that ``make signoff`` wrote (``build/signoff-summary/summary.txt``)
reads, item by item:

========================================== ============== ==============
item                                       base           final
========================================== ============== ==============
layout of each level to GDS and views      PASS (3)       PASS (3)
whole sign-off run of each level           PASS (3)       PASS (3)
flat timing, and its planted faults        PASS, PASS     PASS, PASS
scan shift through every chain, each level PASS (3)       PASS (3)
four-state run after reset                 PASS           PASS
floorplan check of each level              PASS (3)       PASS (3)
SLVT share of each level                   PASS (3)       PASS (3)
revision comparison of each level                         PASS (3)
revision comparison of a moved SRAM                       fails, as planted
========================================== ============== ==============

Sign-off figures
----------------

The verdicts of the six runs, as the sign-off command printed them:

::

   SIGNOFF PASS canceller_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS reference_unit-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fragaria_sic-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS canceller_slice-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS reference_unit-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fragaria_sic-final: 31 passed; not applicable: antenna, rebuilt, faults


Every level's whole run gave ``SIGNOFF PASS`` in both revisions (runs 74 to
79). Slack is sign-off's worst over both modes, setup at SS and hold at FF,
with 5% OCV and 27 ps and 8 ps of uncertainty.

=============== ======== === ======= ======= ===== ====== ======= ========= ============
level           revision run setup   hold    IR    power  die     cell area checks
                             ps      ps      drop  mW     um2     um2       passed
=============== ======== === ======= ======= ===== ====== ======= ========= ============
canceller_slice base     74  +33.1   +9.6    0.11% 18.9   9,116   3,131.3   29
reference_unit  base     75  +28.6   +10.8   0.13% 27.6   9,121   1,783.8   29
fragaria_sic    base     76  +96.3   +8.0    0.21% 106.8  59,636  1,823.7   30
canceller_slice final    77  +42.5   +11.5   0.11% 20.4   9,116   3,276.1   30
reference_unit  final    78  +38.3   +10.2   0.13% 27.9   9,121   1,999.1   30
fragaria_sic    final    79  +141.8  +4.9    0.26% 113.5  59,636  2,175.9   31
=============== ======== === ======= ======= ===== ====== ======= ========= ============

The final revision's runs passed the frozen check against the base's
routed layout (outline, pins and pin order). The top's runs passed the
levels check on the partitions' runs and the goals of the locked limits
(die area, sample rate, latency). The mutant check caught 28 of 30 mutants
and 18 of 20 control mutants in the base revision and 29 of 30 and 19 of
20 in the final one, and coverage reached 100% of lines and 98.8% of
branches in both.

The top's DRC run read the whole die (258 rules) and found no violation
beyond the kit's stock markers. Antenna rules do not exist for the kit and
were not checked. Paths through the SRAMs and every power figure rest on the
SRAM's typical-only view and are estimates.

Flat timing
-----------

Flat timing across the hierarchy, from the final netlists and the sign-off
runs' parasitics of every level, passed in both modes at both corners.

======== ===== ============ =========== ============== =================== =========
revision mode  setup at SS  hold at FF  core_clk skew  core_clk insertion  registers
                                        SS / FF        mean, SS / FF
======== ===== ============ =========== ============== =================== =========
base     func  +28.6 ps     +8.0 ps     39.4 / 26.5 ps 355.0 / 211.6 ps    16,553
final    func  +37.7 ps     +4.9 ps     34.0 / 27.4 ps 364.8 / 218.1 ps    18,244
======== ===== ============ =========== ============== =================== =========

``axi_clk`` reaches its 73 registers within 2.1 ps of each other, with a
mean insertion of 358.1 ps (base) and 377.5 ps (final) at SS. Shift mode
has several nanoseconds of setup slack and the same hold figures as
functional mode. The flat check also failed, as it must, with ``axi_clk``
removed and with 904 ps more setup uncertainty.

Hand-off
--------

``make handoff`` built every view of both revisions from this run's
databases and sign-off runs, without rerunning a layout stage, into
``build/handoff/base`` and ``build/handoff/final``: GDS, LEF (the top's
with the three M7 bands clear), Liberty at SS, TT and FF, netlists with and
without supply pins, SPEF at each corner and the SDC of each mode. It ran
the revision comparison once more on the release databases: every level's
outline, pins, macros and grid are identical in the two revisions (255,
309 and 806 pins; 2, 4 and 5 macros; 52,463, 43,687 and 111,716 grid shapes).

The top's Liberty models agree with the routed top within 0.9 ps at SS and
0.5 ps (base) or 0.6 ps (final) at FF over 1,560 figures a corner
(``make compare-liberty``), with the derates applied as
``runs/liberty_comparison.rst`` describes. The integration notes' generated
tables were written again from this run (``make integration-notes``).

What failed or went unchecked
-----------------------------

- Antenna rules do not exist for the kit, so the sign-off runs record the
  antenna check as not applicable.
- The SRAM has only a typical timing view and no layout; its timing,
  every power and IR figure and its place in the GDS rest on that, and the
  GDS carries its cells empty. The kit's flow offers no metal fill.
- The top's timing views of the partitions come from the flow's
  extraction; sign-off and flat timing use the sign-off parasitics.
- The hand-off checks' planted faults were run once and are not kept as
  test cases. The bench does not check which coefficient words a core reset
  loses.
- The open items of the README stand: three top stage scripts not yet
  merged into the common flow, hold pads on RX out ports that met hold, and
  the mutant survivors with their written reasons.
