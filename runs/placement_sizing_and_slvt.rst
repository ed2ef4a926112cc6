Partition sizing and SLVT share at placement
============================================

The first placements of the partitions (runs 9 to 12) left two targets in
doubt. The slice's utilization at global placement was 53.9% against 50%
(within 3 points, the floorplan check's tolerance, only by 0.1), and repair
at placement moved the slice's cells to SLVT freely: 23.4% and 25.9% of its
cells, and 33.5% in a repeat of the base run, against a limit of 28%.

Cause and fix
-------------

The outline was sized from the synthesized area, but the scan stage swaps
every flop for its scan twin, 0.073 um2 larger at drive 1: 228.5 um2 for the
slice's 3,134 flops (final revision), 5.7% of the core. The floorplan now
adds that growth to the synthesized area before it sizes the core, from the
flop count that synthesis writes beside the area. The slice grew from
163.728 x 49.680 um to 169.398 x 50.760 um, and the reference unit from
123.066 x 69.660 um to 123.066 x 72.900 um.

Repair at placement weighs slack and area alone, and an SLVT cell is no
larger than its RVT twin. Three ways of holding the share were tried on
the base slice from the same global placement:

============================================== ========= ========= ======
repair at placement                            WNS ps    SLVT      util
============================================== ========= ========= ======
free (as runs 9 to 12)                         40.3      33.5%     50.8%
power recovery after repair                    40.3      33.3%     50.8%
cells keep their threshold voltage             13.3      12.5%     52.8%
SLVT cells barred                              28.6       9.5%     51.7%
============================================== ========= ========= ======

Barring SLVT cells in every layout stage instead, global placement too,
took the slack after global placement from -40 to -102 ps and left the
final slice at 3.2 ps after repair. The flow now bars SLVT cells in the
repair at placement only; the repair trades SLVT cells on paths with slack
for LVT cells.

Results
-------

========================= ========= ========= ========= =========
figure                    slice     slice     reference reference
                          base      final     base      final
========================= ========= ========= ========= =========
outline, um               169.398 x 169.398 x 123.066 x 123.066 x
                          50.760    50.760    72.900    72.900
utilization, global place 50.5%     51.5%     50.4%     52.7%
utilization, placed       51.7%     53.1%     50.4%     52.7%
WNS, placed, ps           28.6      28.1      44.1      33.8
SLVT, placed              9.5%      12.6%     7.4%      3.7%
longest scan chain        735       784       570       629
========================= ========= ========= ========= =========

The latest paths of the slice run through the multipliers' partial products
and products (``g_lane[*].u_lane_*.partial_*`` and ``product_*``) and the
accumulators; those of the reference unit through the filter's products
(``u_filter.product_*``) and the basis former's power (``u_basis.power``).
No path misses, so no RTL path is named at fault. The databases of the two
revisions of each partition have the same outline, pins and SRAM places.
Timing uses ideal clocks, before clock tree synthesis, and the SLVT share
will move again in the later repairs.
