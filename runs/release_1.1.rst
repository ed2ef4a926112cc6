Release 1.1
===========

Release 1.1 of both revisions is commit 0c0250a, the commit of the clean
``make signoff`` below. It lowers the power of every level under its goal,
places spare cells in every level, times ``scan_en`` in shift mode, repairs
the top's hold only where it misses, writes every arc of the hand-off models
with one derate rule, and reads the partitions' views at the top from
sign-off's parasitics. Later commits change the documents, the run records
and the pictures, and no input of a layout stage or of a sign-off run.

Sign-off run
------------

The repository was cloned into an empty folder beside the locked limits,
with ``build/`` a link to an empty folder, and the whole sign-off was run in
one piece with four threads:

::

   make signoff THREADS=4 SIGNOFF_FLAGS=--release

It started at 21:37 and wrote its last line at 23:35 (1 hour and 57
minutes), ``make signoff: 44 passed, 0 failed``. Every level was built from
the RTL to GDS and views in each revision, and every whole sign-off run
applied the release bars (``signoff run --release``), under which nothing may
be open; the list of open items ``tb/pending`` is empty. The runs compared
their figures with ``runs/signoff.csv``, recorded by runs 90 to 95 at
584c23f (``runs/signoff_record_1.1.rst``), and every record check passed.
Every recorded figure came out equal to the record, slack, power, cells,
area and wire length included, so the flow repeats exactly with its pinned
thread count.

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
coefficient reset bench                    PASS           PASS
unit benches                               PASS           PASS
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

Slack is sign-off's worst over both modes, setup at SS and hold at FF, with
5% OCV and 27 ps and 8 ps of uncertainty. Power is at the typical corner on
the bench's workload, the top's with each partition at its own run's figure.

=============== ======== === ======= ======= ===== ====== ======= ========= ============
level           revision run setup   hold    IR    power  cells   cell area checks
                             ps      ps      drop  mW             um2       passed
=============== ======== === ======= ======= ===== ====== ======= ========= ============
canceller_slice base     96  +39.2   +12.1   0.09% 16.34  21,707  3,189.7   29
reference_unit  base     97  +32.5   +11.6   0.10% 15.76  11,484  1,810.7   29
fragaria_sic    base     98  +90.2   +6.3    0.16% 83.85  10,248  1,713.7   30
canceller_slice final    99  +35.7   +7.0    0.10% 19.05  22,343  3,281.2   30
reference_unit  final    100 +39.6   +10.5   0.11% 15.97  13,274  2,073.3   30
fragaria_sic    final    101 +93.7   +7.6    0.15% 95.57  12,599  2,121.0   31
=============== ======== === ======= ======= ===== ====== ======= ========= ============

Power against the goals of the locked limits and against release 1.0 (runs
74 to 79):

=============== ======== ========== =========== ===========
level           revision goal       release 1.0 release 1.1
=============== ======== ========== =========== ===========
canceller_slice base     19.5 mW    18.9 mW     16.34 mW
reference_unit  base     19.0 mW    27.6 mW     15.76 mW
fragaria_sic    base     100.0 mW   106.8 mW    83.85 mW
canceller_slice final    19.5 mW    20.4 mW     19.05 mW
reference_unit  final    19.0 mW    27.9 mW     15.97 mW
fragaria_sic    final    100.0 mW   113.5 mW    95.57 mW
=============== ======== ========== =========== ===========

The causes and the changes are in ``runs/power_breakdown.rst``. The final
revision's runs passed the frozen check against the base's routed layout.
The top's runs passed the levels check on the partitions' runs and the goals
of the locked limits (die area, sample rate, latency, power). The mutant
check caught every mutant of both partitions except one in the final slice
(29 of 30), and 28 of 30 and 18 of 20 control mutants at the top in the base
revision, 29 of 30 and 19 of 20 in the final; coverage reached 100% of lines
and 98.8% of branches at the top. Every DRC run read 258 rules and found no
violation beyond the kit's stock markers. Antenna rules do not exist for the
kit and were not checked. Paths through the SRAMs and every power and IR
figure rest on the SRAM's typical-only view and are estimates.

The project's checks in the same run: SLVT cells are 4.0% of the final
slice's 22,343 cells, 1.4% of the reference unit's 13,274 and 3.3% of the
block's 115,245 (at most 28%); utilization at placement is 49.2% in the final
slice and 52.6% in the final reference unit; scan shift passed through all
24 chains in both revisions, with the spare flops left out (150 in the base,
164 in the final); the four-state run found no control output unknown in 444
cycles after reset; the coefficient reset bench passed 43 experiments in each
revision.

Flat timing
-----------

Flat timing across the hierarchy, from the final netlists and the sign-off
runs' parasitics of every level, passed in both modes at both corners.

======== ============ ============ ============ ============== ===================== =========
revision setup at SS  hold at FF   hold at FF   core_clk skew  core_clk insertion    registers
         func         func         shift        SS / FF        mean, SS / FF
======== ============ ============ ============ ============== ===================== =========
base     +27.3 ps     +6.3 ps      +4.1 ps      37.2 / 33.2 ps 396.8 / 243.7 ps      16,553
final    +35.6 ps     +5.2 ps      +1.3 ps      41.1 / 30.3 ps 396.7 / 240.9 ps      18,244
======== ============ ============ ============ ============== ===================== =========

``axi_clk`` reaches its 73 registers within 1.0 ps (base) and 1.4 ps (final)
of each other at SS. The flat check also failed, as planted, with
``axi_clk`` removed and with 904 ps more setup uncertainty.

Worst paths
-----------

Each level's worst setup path at SS and worst hold path at FF over both
modes, from the release runs' timing reports (times in ns). All twelve are
in the functional mode.

``canceller_slice``, base (run 96)::

   Startpoint: g_lane[0].u_lane_a.product_i[0]$_DFF_P_
   Endpoint: u_accumulator_a.accumulator_i[23]$_DFF_P_
                                           1.0342   data required time
                                          -0.9950   data arrival time
                                           0.0392   slack (MET)

   Startpoint: g_lane[2].u_lane_b.partial_ii_low[1]$_DFF_P_
   Endpoint: g_lane[2].u_lane_b.partial_iq_low[3]$_DFF_P_
                                           0.1236   data required time
                                          -0.1357   data arrival time
                                           0.0121   slack (MET)

``reference_unit``, base (run 97)::

   Startpoint: u_filter.operand_taps[2]$_DFF_P_
   Endpoint: u_filter.product_q[22]$_DFF_P_
                                           1.0274   data required time
                                          -0.9949   data arrival time
                                           0.0325   slack (MET)

   Startpoint: u_filter.filtered[15]$_SDFF_PP0_
   Endpoint: u_frame_control.delay_used[5]$_SDFFE_PP0P_
                                           0.1244   data required time
                                          -0.1360   data arrival time
                                           0.0116   slack (MET)

``fragaria_sic``, base (run 98)::

   Startpoint: rx_in_strobe (input port clocked by core_clk)
   Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by core_clk)
                                           1.0061   data required time
                                          -0.9159   data arrival time
                                           0.0902   slack (MET)

   Startpoint: u_window.g_staging[2].value[17]$_DFF_P_
   Endpoint: u_window.write_high[11]$_SDFF_PP0_
                                           0.2444   data required time
                                          -0.2507   data arrival time
                                           0.0063   slack (MET)

``canceller_slice``, final (run 99)::

   Startpoint: g_buffered.u_buffer_a.position[6]$_DFFE_PP_
   Endpoint: g_lane[1].u_lane_a.partial_qi_low[11]$_DFF_P_
                                           1.0655   data required time
                                          -1.0298   data arrival time
                                           0.0357   slack (MET)

   Startpoint: rx_in_data[26] (input port clocked by core_clk)
   Endpoint: u_receive.sample[26]$_DFF_P_
                                           0.1461   data required time
                                          -0.1532   data arrival time
                                           0.0070   slack (MET)

``reference_unit``, final (run 100)::

   Startpoint: u_filter.operand_history[13]$_DFF_P_
   Endpoint: u_filter.product_i[44]$_DFF_P_
                                           1.0564   data required time
                                          -1.0167   data arrival time
                                           0.0396   slack (MET)

   Startpoint: tx_ref_data[136] (input port clocked by core_clk)
   Endpoint: frame_data[136]$_DFF_P_
                                           0.1439   data required time
                                          -0.1543   data arrival time
                                           0.0105   slack (MET)

``fragaria_sic``, final (run 101)::

   Startpoint: tx_ref_strobe (input port clocked by core_clk)
   Endpoint: u_reference (rising edge-triggered flip-flop clocked by core_clk)
                                           0.9325   data required time
                                          -0.8389   data arrival time
                                           0.0937   slack (MET)

   Startpoint: u_window.write_low[3]$_SDFF_PP0_
   Endpoint: u_window.g_order[0].g_tap[0].g_stream[4].value[1]$_SDFF_PP0_
                                           0.2496   data required time
                                          -0.2571   data arrival time
                                           0.0076   slack (MET)

The slice's worst setup paths are of the same two kinds as in release 1.0
(run 74): the lane's product into the accumulator through its carry chain of
full adders (+33.1 ps then, +39.2 ps now) and the coefficient buffer's
``position`` register into the lanes' partial products (+39.5 ps then in the
base, the final slice's worst now at +35.7 ps). The top's worst setup paths
are the strobe inputs into the partitions' pins, whose budget is the block's
own input budget, and its worst hold paths lie inside the window.

Hand-off
--------

``make handoff`` built every view of both revisions from this run's
databases and sign-off runs, without rerunning a layout stage, into
``build/handoff/base`` and ``build/handoff/final``: GDS, LEF (the top's
with the three M7 bands clear), Liberty at SS, TT and FF with the derate on
every arc, netlists with and without supply pins, SPEF at each corner and
the SDC of each mode. Its planted faults ran first and each failed as
planted (an M7 shape in a reserved band, stale and missing inputs, a model
whose delays lack the derate). It ran the revision comparison once more on
the release databases: every level's outline, pins, macros and grid are
identical in the two revisions (255, 309 and 806 pins; 2, 4 and 5 macros;
52,463, 43,687 and 111,716 grid shapes).

``make compare-liberty`` then timed each routed level against its hand-off
model at the model's own conditions:

=================== ======== ======= ======== ========
level               revision figures SS       FF
                             a       largest  largest
                             corner
=================== ======== ======= ======== ========
``canceller_slice`` base     502     0.8 ps   0.4 ps
``reference_unit``  base     602     0.8 ps   0.2 ps
``fragaria_sic``    base     1,560   1.0 ps   0.6 ps
``canceller_slice`` final    502     0.9 ps   0.2 ps
``reference_unit``  final    602     0.8 ps   0.3 ps
``fragaria_sic``    final    1,560   1.4 ps   0.8 ps
=================== ======== ======= ======== ========

The integration notes' generated tables were written again from this run
(``make integration-notes``). Their figures equal those of runs 90 to 95, and
only the line naming the runs changed.

What failed or went unchecked
-----------------------------

- Antenna rules do not exist for the kit, so the sign-off runs record the
  antenna check as not applicable.
- The SRAM has only a typical timing view and no layout; its timing, every
  power and IR figure and its place in the GDS rest on that, and the GDS
  carries its cells empty. The kit's flow offers no metal fill.
- Power is measured on the bench's workload, as the locked limits define it;
  the breakdown says which parts of operation it does not exercise.
- The final slice meets its power goal by 0.45 mW, and flat timing's
  shift-mode hold at FF by 1.3 ps in the final revision.
- The models were compared at a 4 fF load and the given input slews only, at
  SS and FF, in the functional mode.
- The open items of the README stand: the mutant survivors with their
  written reasons and the cases that the coefficient reset bench leaves open.
