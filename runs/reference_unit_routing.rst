Reference unit routing
======================

The base reference unit was taken from placement to the finished layout with
the slice's flow (run 28): an LVT clock tree, global route and its repair,
detailed route, fill and the ECO stage.

=============================== ============= =============
figure                          global route  extracted
=============================== ============= =============
setup WNS, ps (SS)              +12.6         +21.1
hold WNS, ps (SS and FF)        +11.5         +11.1
overflow, tracks                0
router violations                             0
=============================== ============= =============

The tree has an insertion delay of 201 to 213 ps and 12 ps of skew before
routing. Global routing ends with three gcell edges over the 20% reserve by
one track each, with free tracks left, at the tightest spot north of the
channel between the SRAM pairs (42.2, 50.2 um). No register launched a
failing path at global route, so none was clocked early. The ECO stage found
nothing to repair. The unit has 11,581 cells without fill and taps, 1.6% of
them SLVT, and 53% utilization.
