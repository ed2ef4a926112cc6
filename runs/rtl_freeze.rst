RTL freeze
==========

The RTL is frozen at commit ff2795d, after the first full pass of every level
to GDS and whole sign-off runs. Later RTL changes need a reason from a report,
a review or a failing test. The outlines were sized for the final revision,
which adds about 8% of placed logic to the base, so both revisions share them.

The areas below are those of the final revision's placed design (stage
``5_place``, before the clock tree) and of its routed design, read from the
DEF files of the runs in the table of runs (runs 49, 50 and 53).

=================== ============= ============= =========== ============== ============== ===========
level               placed cells  cell area     macro area  core at target core drawn     utilization
                                  um2           um2         um2            um2            at placement
=================== ============= ============= =========== ============== ============== ===========
``canceller_slice`` 19,872        3,034.9       1,404.5     8,879 (50%)    8,415.6        52.8%
``reference_unit``  11,222        1,834.0       2,809.0     8,929 (52%)    8,838.6        52.5%
=================== ============= ============= =========== ============== ============== ===========

The utilization here counts cells and SRAMs over the core, without tap
cells. The project's floorplan check, which also counts taps, reads 51.5%
for the final slice at global placement, inside its band of 3 points round
the target. The slice's core is 5% smaller than the 50% target gives; the
next floorplan revision widens it by about 8 um, which the die's 177 um
width already holds.

The routed partitions hold 22,200 (slice) and 12,699 (reference unit) cells.
The slice is 155.844 x 55.080 um and the reference unit 123.066 x 72.900 um.
The top then follows with channels of 8.08 um and the north, south and edge
bands of the specification: 177.066 x 337.230 um, 1.90 times as tall as
wide. The slice became taller than its first cut (50.8 um) because the band
over its SRAMs needed 12 um for the nets that cross it, which moved the
aspect from the planned 1.8.

Second floorplan
----------------

The outlines above missed two targets: the final slice placed at 52.8%
against 50%, and the die was 1.90 times as tall as wide. The second
floorplan fixes the outlines as settings of the floorplan scripts instead
of computing them from the synthesized area, and measures utilization once,
as the specification now defines it (cells, taps and SRAMs over the core, at
detailed placement, in the final revision). The slice's SRAMs moved to its
corners, so the band over them and its 12 um went away, and the slices now
span the die.

=================== ==================== ========================= ==========
level               outline (um)         final revision at         base
                                         placement
=================== ==================== ========================= ==========
``canceller_slice`` 174.042 x 52.380     50.1%                     49.1%
``reference_unit``  124.200 x 73.440     52.1%                     49.9%
``fragaria_sic``    182.088 x 327.510    1.799 tall to wide
=================== ==================== ========================= ==========

The figures are those of the floorplan check in the clean ``make signoff``
runs at commits 3a7e18f and 2d3e8f3; the slice's record is
``runs/canceller_slice_floorplan.rst``, the reference unit's
``runs/reference_unit_resize.rst`` and the top's
``runs/fragaria_sic_outline.rst``.
