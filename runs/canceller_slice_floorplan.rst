Canceller slice on the corner floorplan
=======================================

The slice was laid out again in both revisions on its outline fixed at RTL
freeze, with its SRAMs in the corners of the south edge (runs 61 to 63).

Cause
-----

On the earlier floorplan the two SRAMs stood back to back in the middle of
the south edge. Every net between the west and the east half of the slice,
about 290 of them, crossed the band between the SRAMs and the north edge,
which had to be 12 um high. The slice was 155.844 x 55.080 um (8,584 um2),
the die became 1.90 times as tall as wide, and the slice's die area missed
its goal of 8,870 to 9,250 um2. The core was also 5% smaller than its
utilization target gives for the final revision (52.8% at placement without
taps).

The position register of the coefficient buffer selected the slots of both
chains' buffers. Sitting beside one SRAM, it reached the other chain's
multiplexers only round the SRAMs, and the global route stage clocked seven
of its flops early (run 26).

The slice's RX out ports were driven by small port buffers placed about
21 um inside the east edge. Each pin then carried 4.4 fF of its own, and the
top added a second buffer beside each pin.

Change
------

The outline is fixed at 3,223 sites by 190 rows, with the two-row margins
north and south: 174.042 x 52.380 um, 9,116.3 um2. SRAM A is mirrored about
the y axis and flush with the core's west and south edges, SRAM B is
unrotated and flush with the east and south edges, and each pin edge faces
its own chain's logic. Nothing crosses over the SRAMs. The RX pins stand in
the 7.8 um strip between the SRAMs' keep-out and the north edge, and the
clock, reset and scan pins stand beside the ``op_`` and ``cw_`` row on the
north edge. Global placement holds each chain's buffer, lanes and
accumulator between its SRAM and a shared column in the middle, whose width
follows the shared logic's share of the cell area: 14.1 um for 290 of
2,817 um2 in the final revision, 14.5 um in the base.

Each chain's coefficient buffer now keeps its own position register, which
synthesis keeps (11 flops a chain in the base revision, 13 in the final).
The global route stage found no failing path to clock early in either
revision and inserted no buffer for it.

Each RX out pin gets a ``BUFx4f_ASAP7_75t_L`` fixed in the row next to it
at the floorplan, and the placement stage leaves those nets alone. On the
top's last routed layouts of both revisions a slice's RX out pin meets at
most 1.7 fF (1.2 fF of route to the top's port buffer and 0.5 fF of its
input). The constraints state that figure beside the 4 fF that every output
is timed with, which sign-off requires as the least load. ``rx_in_strobe``
takes the 560 ps of the specification, because the top drives it to four
slices through a buffer tree.

The first route of the final revision (run 61) left 14 spacing faults on M4
at the east edge, each between an RX out pin's wire and a VSS via stack.
The outermost VSS strap stands 0.17 um inside the east edge at this width,
so a pin on the M4 track of one of its via stacks has no room to turn. The
RX out pins now take only tracks 0.072 um clear of those stacks (49 of 102
free tracks), and the later routes have no fault.

Results
-------

========================================= ============ ============ ============ ============
figure                                    base before  final before base after   final after
                                          (run 51)     (run 49)     (run 62)     (run 63)
========================================= ============ ============ ============ ============
outline, um                               155.8 x 55.1 155.8 x 55.1 174.0 x 52.4 174.0 x 52.4
die area, um2                             8,584        8,584        9,116        9,116
utilization at placement                               52.8%        49.1%        50.1%
utilization routed (sign-off)             54.8%        55.9%        51.1%        52.7%
overflow at global route, tracks          0            0            0            0
setup at global route, ps (flow)                                    +21.7        +24.2
registers clocked early                   7                         0            0
cells without fill and taps               21,797       22,200       21,346       22,243
SLVT share, routed                                                  6.3%         3.4%
RX out pin's own load, fF                 4.4                       0.04         0.04
RX out slew at 5.76 fF, ps (SS)           41.4                      22.5         22.5
setup slack, ps (sign-off, SS)            +34.6        +18.9        +33.1        +42.5
hold slack, ps (sign-off, FF)             +9.1         +8.8         +9.6         +11.5
static drop (sign-off)                    0.11%        0.11%        0.11%        0.11%
router and DRC violations                 0            0            0            0
========================================= ============ ============ ============ ============

Utilization counts the placed cells, taps and end caps and the SRAMs over
the core (8,928.4 um2). At placement it is taken before the clock tree.
The final revision's figure moved between 49.4% and 50.1% over the runs of
this record, as repair inserted a few hundred cells more or less, so the
row count stayed at 190. The earlier 52.8% left the taps out.

Sign-off
--------

The whole sign-off run of the base revision (run 62) passed every check but
two, whose inputs lie outside the layout:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
           fail pending/die_area_um2: nothing fails under the pending row canceller_slice-base:goals:die_area_um2: remove the row
   FAIL  record       13 of 16 items passed, 0 s
           fail core_area_um2: 8928.4, recorded as 8415.6 (within 168)
           fail die_area_um2: 9116.3, recorded as 8583.9 (within 172)

The die area now meets its goal, so the pending row that listed the miss
had to go, and the recorded figures are still those of the earlier outline.
Once the pending rows were removed, a second whole run of the same base
layout failed only ``record``, with 28 checks passed.
The final revision's run (run 63) failed the same two checks, with its
setup slack also off the record, and in addition ``bench``, ``coverage``,
``mutants`` and ``gatesim``: the testbench in the working tree was being
edited while it ran, and its ``sets`` test reported a bench fault. That
testbench fails in the same way on the RTL from before the position
register was copied. The same four checks, run on the committed testbench
against the same layout, passed (14, 3, 2 and 22 items). The frozen check of the final revision passed
against the base revision's outline and pins.

Not checked here: the slice's views in the top, which the top's layout
will exercise, and the scan chains' order, which still follows the
stitching by bands from south to north that was written for scan ports on
the west edge, although the scan pins now stand on the north edge.
