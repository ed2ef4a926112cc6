Canceller slice placement
=========================

The slice with six lanes was taken through floorplan, scan, global and
detailed placement in both revisions (runs 9 and 10).

Floorplan
---------

Both revisions are sized from the final revision's synthesized cell area,
2,573.9 um2, with the two SRAMs' 1,404.5 um2, at 50% utilization: a core of
7,956.8 um2. The first cut's aspect (50 by 172) gives a height of 48.1 um,
above the 48 um that the SRAMs and a 6 um band over them need, rounded up to
an even number of rows (48.60 um), and a width of 163.728 um. Two rows of
margin north and south keep the outer rails and their vias inside the die,
so the outline is 163.728 x 49.680 um. The databases of the two revisions
have the same outline, pins and SRAM places (compared shape by shape).

SRAM A (``u_ram_a.u_ram``) stands at R0 with its pins facing west and SRAM B
(``u_ram_b.u_ram``) is mirrored (MY) with its pins facing east, back to back
at the middle of the south edge, with their bottom on an M4 track pitch
0.036 um above the core edge. Rows keep 2 um from the SRAMs, and a band of
6 um in front of each pin edge is held to half density for hold buffers.

Placement
---------

=================================== ========== ==========
figure                              base       final
=================================== ========== ==========
scan flops (4 chains)                    2,938      3,134
longest chain                              735        784
WNS after global placement, ps           -11.7      -90.3
WNS after detailed placement, ps          28.1       34.5
TNS after detailed placement, ps             0          0
placed cells without taps               18,671     18,902
SLVT share of placed cells               23.4%      25.9%
utilization (cells, taps, SRAMs)         53.6%      54.8%
=================================== ========== ==========

Utilization rose from 50% by the scan flops, the buffers of repair and the
taps. Repair at placement moved cells to lower threshold voltages on the
multiplier paths, so the SLVT share rose from 12.7% and 13.7% at synthesis
to 23.4% and 25.9%, under the limit of 28% with little room for clock tree
synthesis and hold repair.

The latest path after detailed placement runs through the carry chain of a
multiplier's partial product (``g_lane[0].u_lane_b.partial_ii_low`` into
``product_i``). Timing here uses ideal clocks; the clock tree has not been
built.

The netlist after global placement was proved equal to the RTL with
``scan_en`` held at 0 and the scan outputs left out, in 10 s.
