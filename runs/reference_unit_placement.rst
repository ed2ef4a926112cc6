Reference unit placement
========================

The reference unit was taken through floorplan, scan, global and detailed
placement in both revisions (runs 11 and 12).

Floorplan
---------

Both revisions are sized from the final revision's synthesized cell area,
1,578.3 um2, with the four SRAMs' 2,809.0 um2, at 52% utilization: a core of
8,437.1 um2. The first cut's aspect would give a core 109.1 um wide, but the
four unrotated SRAMs (66.88 um) and four columns of rows of at least
14.04 um, so that every row beside an SRAM gets a tap, need 123.04 um. The
core is therefore 123.066 um wide and 68.58 um high (an even number of
rows), and with two rows of margin north and south the outline is
123.066 x 69.660 um. The databases of the two revisions have the same
outline, pins and SRAM places.

The SRAMs stand along the south edge in the order of their delay-line
index, as two back-to-back pairs (R0 and MY). The west and east columns are
14.04 um wide and the channel between the pairs 28.11 um, so that each pin
edge has the room of one column. Rows keep 2 um from the SRAMs, and a band of
6 um in front of each pin edge is held to half density for hold buffers.

Placement
---------

=================================== ========== ==========
figure                              base       final
=================================== ========== ==========
scan flops (4 chains)                    2,279      2,514
longest chain                              570        629
WNS after global placement, ps            20.7       34.8
WNS after detailed placement, ps          44.7       32.0
TNS after detailed placement, ps             0          0
placed cells without taps                9,580     10,877
SLVT share of placed cells                8.9%       9.6%
utilization (cells, taps, SRAMs)         52.8%      55.2%
=================================== ========== ==========

The latest paths run through the basis former's power and cubic products
(``u_basis``) and the filter's products (``u_filter``). Timing here uses
ideal clocks; the clock tree has not been built. The early sign-off run on
the placed base DEF passed its tap rule.
