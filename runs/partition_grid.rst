Partition supply grid
=====================

The partitions' grid has M1 and M2 rails on the cell rows and M5 straps,
which are the partitions' supply pins, with M4 to M5 vias over the SRAMs.
Its budget of static drop inside a partition is 0.8%. The first grid had a
VDD and a VSS strap every 10.8 um.

The drop was estimated on the placed base slice with the power grid
analysis of the layout tool, at the typical corner, with every strap as a
source and the default switching activity (0.1 a cycle on the inputs), which
gave 66 to 70 mW for the slice. The sign-off run will take the activity of
the testbench's workload instead, so these are estimates.

================= =========== =========== ===========================
strap pitch       VDD drop    VSS drop    worst place
================= =========== =========== ===========================
10.8 um           4.46%       4.27%       one rail between two straps
3.24 um           0.93%       1.05%       multiplier rows, x 29-32 um
2.16 um           0.69%       0.62%       multiplier rows
================= =========== =========== ===========================

Most of the drop lies along the 18 nm rails and down the via stacks from M2
to M5, both of which shrink with the pitch, so the straps were brought to
2.16 um. The reference unit then drops 0.64% at 32.5 mW. The straps take
about 16% of the M5 tracks; global routing of the placed slice converged
without overflow at 17% track usage, with its tightest spot at the bottom
of SRAM A's pin edge. With the new grid the placed slack is 34.0 and 14.7 ps for the
slice's base and final revisions (28.6 and 28.1 ps before) and 44.1 and
31.8 ps for the reference unit (runs 17 to 20); the drops are 0.51% to 0.69%
in all four.
