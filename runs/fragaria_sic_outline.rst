Top outline on the redrawn partitions
=====================================

The partitions were redrawn so that the slices and the centre band fill one
width: the slice is 174.042 x 52.380 um and the reference unit
124.200 x 73.440 um. The top's floorplan now takes the die width from the
slice and the two 4 um edge strips, rounded up to whole sites, and stacks
the partitions on whole rows between the 4 um south band, four channels of
8 um and the 8 um north band. The earlier outline took its width from the
wider of the slice and the reference unit with its logic column, and its
height over width was 1.90.

The floorplan stops with an error when the height over width leaves 1.76 to
1.84, when a channel between two placed partitions is wider than 12 um, or
when the top's own cells of the final revision (1,636 um2 synthesized, scan
flops counted) would fill more than half of the column east of the
reference unit. Each stop was seen once on a bad setting:

============================================ =================================================
setting                                      stop
============================================ =================================================
10 um channels                               height over width 1.846 lies outside 1.76 to 1.84
12.3 um channels, 1 um north and south bands channel below u_slice2 is 12.42 um, over 12 um
10 um keep-out round the partitions          logic column at 55.9%
============================================ =================================================

With the planned bands and channels the die is 182.088 x 327.510 um
(59,636 um2, 1,209 rows), 1.799 times as tall as wide. The channels come out
8.08 to 8.10 um wide once each partition is on whole rows. The column east
of the reference unit is 48.8 um wide, and the final revision's cells fill
45.6% of it.

Choice at global route
----------------------

The outline was judged in the final revision before the partitions were
laid out (runs 57 and 58), from their floorplan-only abstracts and from the
timing views at hand. The slice's view was that of its previous layout and
the reference unit's that of its new one, both with the present port names,
so the figures are estimates. Clocks are ideal at this stage, and the
placement of run 46 was read with the same views for comparison.

=================================== ============== ============== ==============
figure                              run 46         run 57         run 58
=================================== ============== ============== ==============
die                                 177.1 x 337.2  182.1 x 327.5  182.1 x 323.2
height over width                   1.90           1.799          1.775
channels                            8.08 um        8.10 um        7.00 um
top cells at placement              11,684         11,540         11,402
wire length at global route         163,940 um     158,146 um     157,983 um
tracks used, all layers             6.3%           6.6%           6.8%
overflow                            0              0              0
setup WNS                           127.5 ps       172.0 ps       156.5 ps
paths to the slices' ``op_`` pins   174.3 ps       228.8 ps       175.4 ps
paths from ``rx_in`` ports          168.9 ps       172.0 ps       156.5 ps
paths to ``rx_out`` ports           183.9 ps       193.7 ps       187.9 ps
=================================== ============== ============== ==============

The operand select stands in the column east of the reference unit, at the
height of the reference unit's middle, and the broadcast runs west along
the channels to the slices' ``op_`` pins, which lie 61 to 121 um from the
west edge. The worst paths of the new outline are those from the RX in
ports into the slices. The tightest spot of the global route is on M6 and
M7 over the reference unit, at the west edge of the middle reserved band
(92% of what detailed routing can fill), and no part of the die is over
100%. The channels are the least used part of the top's area.

Channels of 7 um (run 58) gave a smaller die but less slack on the
broadcast and the RX in ports, and a height over width further from 1.8.
The 8 um channels of the plan stand. The clock tree, hold and detailed
routing were not judged on this outline, since the partitions' routed views
did not yet exist.
