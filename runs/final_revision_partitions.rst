Partitions of the final revision
================================

Both partitions of the final revision were taken through the same flow as
the base, on the same outlines, pins and SRAM places (runs 36 to 38).

Slice placement by chain
------------------------

The first global route of the final slice (run 36) overflowed by 5,589
tracks on 4,504 gcell edges, with 7% of the die above what detailed routing
can fill, where the base had routed clean. Its placement had spread chain
a's logic over both sides of the SRAMs: 576 nets crossed the middle between
them against 383 in the base, 52 of them inside the lanes and 48 of them
SRAM A's read data going east.

.. code-block:: text

   [WARNING GRT-1285] 477 nets must cross the edge of the area from (0.0, 0.0)
   to (61.6, 55.1) um, but at these settings the router counts 339 tracks
   across it, so the route can't finish.

Global placement now holds each chain's coefficient buffer, lanes and
accumulator (their registers and the logic in their fan-in up to other
registers, 7,989 and 8,009 cells) beside its own SRAM, below the band over
the SRAMs, which stays free for the shared operand, coefficient write and
RX logic. The regions are removed after global placement, so that clock and
repair buffers can stand beside their loads. The global route of run 37 then
used 25.7% of the tracks, with two gcell edges over the 20% reserve and free
tracks left on both.

Results
-------

=============================== ============= ============= =============
figure                          slice base    slice final   reference
                                (run 34)      (run 37)      final (run 38)
=============================== ============= ============= =============
setup at global route, ps       +7.7          +1.5          +21.3
setup, extracted, ps            +22.4         +15.1         +23.9
hold, extracted, ps             +8.4          +9.3          +10.9
router violations               0             0             0
cells without fill and taps     22,847        22,200        12,699
SLVT share                      8.7%          9.1%          1.3%
utilization                     56%           56%           55%
=============================== ============= ============= =============

Sign-off runs of the final partitions limited to placement, frozen,
electrical, slack, clocks and routing passed every item, the frozen outline,
pins and pin order against the base included. The base slice of run 34 was
placed before the chain regions existed; the flow now rebuilds it with them.
