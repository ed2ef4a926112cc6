Reference unit at a fixed outline
=================================

The reference unit's outline was sized from the final revision's
synthesized area, and the final revision then placed at 53.0% of its core
(4,683.7 um2 of cells, taps and SRAMs over 8,838.6 um2) against a target of
52%. Utilization is counted at detailed placement, before the clock tree,
in the final revision, with tap and end cap cells and the SRAMs.

The outline is now fixed in the unit's floorplan script and no longer
follows synthesis: a core of 2,300 sites (124.200 um) by 268 rows
(72.360 um), with the two rows of margin north and south, gives a die of
124.200 x 73.440 um (9,121.2 um2), inside the die area goal of 8,880 to
9,250 um2. The synthesized area is printed for information. The SRAM pairs
(R0 and MY) stay flush with the south edge. The wider core makes the west
and east columns 14.31 um and the channel between the pairs 28.70 um
(14.04 and 28.11 um before). Pin sides and order are unchanged.

.. code-block:: text

   synthesized estimate: 4570.5 um2 of cells and SRAMs, 50.9% of the core
   outline 124.200 x 73.440 um, core 124.200 x 72.360 um

Both revisions were laid out again from the floorplan on, with synthesis
unchanged (runs 59 and 60). The final revision placed at 52.1%, inside
51.0 to 53.0%, so the row count stands. The floorplan and scan check passed
all 14 of its items on the final placement:

.. code-block:: text

   PASS utilization: 52.1% against a target of 52% (within 3 points)
   PASS macros/orientation: SRAMs from west to east are R0 MY R0 MY, planned R0 MY R0 MY

Results
-------

The figures before are those of the previous placed databases, read before
they were rebuilt, and of the sign-off runs 48 and 50. Slack, power and wire
length are sign-off's own.

===================================== ============ ============ ============ ============
figure                                base before  final before base after   final after
===================================== ============ ============ ============ ============
die, um                               123.066      123.066      124.200      124.200
                                      x 72.900     x 72.900     x 73.440     x 73.440
core area, um2                        8,838.6      8,838.6      8,987.1      8,987.1
cells at placement, taps aside        9,944        11,222       9,937        11,201
cells, taps and SRAMs, um2            4,487.3      4,683.7      4,486.3      4,684.4
utilization at placement              50.8%        53.0%        49.9%        52.1%
routed cells, taps and fill aside     11,214       12,699       11,310       12,643
setup slack, ps (SS, 5% OCV)          +39.3        +32.9        +28.6        +38.3
hold slack, ps (FF)                   +10.2        +10.9        +10.8        +10.2
wire length, um                       89,511       99,560       88,948       98,660
power, mW (TT, workload)              27.64        28.08        27.64        27.89
===================================== ============ ============ ============ ============

Global routing ended with no gcell edge short of tracks in either revision.
In the final revision 8 edges stayed over the adjusted capacity by one track
each, and the tightest spot was again north of the channel between the SRAM
pairs:

.. code-block:: text

   Tightest area (39.9, 50.2) (42.2, 52.4) um: 109% of what detailed routing can fill; 0.7% of the die is above 100%.

Detailed routing left no violation, and the ECO stage found nothing to
repair (final: setup +30.2 ps, hold +10.3 ps, no slew or load violation
on the extracted routes). Sign-off of the slack and electrical groups
passed in both revisions before the whole runs. The whole runs then gave:

.. code-block:: text

   SIGNOFF PASS reference_unit-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS reference_unit-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final run's frozen check found no change of outline, pins or pin order
against the base layout, and the SRAMs stand at the same places in both.
The worst setup path of the final revision runs from the cubic sample into
the fifth-order store (``u_basis.g_fifth``), and that of the base revision
through the filter's products (``u_filter``). Static drop is 0.13% on VDD
and 0.12% on VSS at most.

Unchecked
---------

The design rule deck ran on 36 of the die's 104 windows in each run, as
sign-off samples them. Paths through the SRAMs rest on their typical timing
view and the power on their stated 3 mW, so those figures are estimates.
Sign-off's RTL comparison left 220 (base) and 436 (final) of its compare
points to random simulation. The top has not yet been laid out with these
views, and the layout picture of the unit was not redrawn.
