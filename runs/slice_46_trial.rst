Slice of the 46.08 MS/s variant on the released outline
=======================================================

Both revisions of the 46.08 MS/s variant's slice were laid out from
synthesis to GDS on the outline, pins and pin order of release 1.3, with
the four ``fakeram7_128x64`` banks in the corners where the 30.72 MS/s
variant holds its two ``fakeram_256x64``. The build was made in a clone of
commit c5795fb whose working tree held the variant's slice RTL and SRAM
model as commit 92444bd has them, the slice's constraints with the SRAM
derate on both SRAM masters (``*/fakeram*``, as in 92444bd but for a
comment), and the floorplan and check scripts of this record. The build
folders are ``canceller_slice_46-final`` and ``canceller_slice_46``. The
two revisions' slice netlists at 46.08 MS/s are the same (15,531 cells
after synthesis), because both keep 16 words and four stream slots, so the
revisions differ only in their spare cells and in what repair added.

Floorplan
---------

Each chain's banks stand in its corner with the orientation of the SRAM
that they replace, bank 0 on the first M4 pitch above the core edge and
bank 1 two M4 pitches (0.096 um) above bank 0. The pair is 43.296 um tall.
Keep-outs, half-density bands and the macro grid follow the four banks, and
every bank has its M4 to M5 connections (448 vias under each bank of chain
a, 420 under each of chain b).

The specification's Floorplan section has bank 1 flush on bank 0. Flush,
the router reported an M4 spacing fault at each chain between bank 1's
lowest pin (``rd_out[0]``, 0.048 um above its edge) and bank 0's
obstruction. The technology asks 0.072 um between wide metal and any other
shape, and an SRAM's M4 obstruction is wide. One M4 pitch apart, the two
obstructions themselves stood 0.048 um apart. At two pitches the route is
clean.

.. code-block:: text

   flush      Metal Spacing  srcs: net:_03462_ inst:u_ram_a0.u_ram
              bbox = (16.6960, 22.1760) - (16.7200, 22.2240) on Layer M4
   one pitch  Metal Spacing  srcs: inst:u_ram_a0.u_ram inst:u_ram_a1.u_ram
              bbox = (0.0000, 22.1760) - (16.7200, 22.2240) on Layer M4

==================================== ====== ========= ===========
final revision                       flush  one pitch two pitches
==================================== ====== ========= ===========
bank 1 at, um                        22.176 22.224    22.272
router spacing faults                2      2         0
setup slack, ps (flow, both corners) +30.3  +34.6     +27.6
hold slack, ps (flow, both corners)  +6.8   +7.8      +5.7
==================================== ====== ========= ===========

The RX pins are placed from the height of ``fakeram_256x64``, whose master
is read in both variants, so they stand where release 1.3 has them, the
lowest 0.904 um above bank 1. On the first floorplan the RX out pins still
moved: they take only M4 tracks clear of the VSS via stacks of the
outermost strap, and the rows beside bank 1 (44.82 to 45.63 um) end at its
keep-out, so their stacks at the east edge were missing and 109 tracks were
free against 102. The stacks' heights are now read from the whole grid,
which holds them in the middle of the slice in both variants, and both
variants find the same 102 tracks.

Those rows also end short of the die's edges, so the supply pins VDD and
VSS each lack the M1 and M2 end shapes of two rails at both edges (8 of 292
and 8 of 299 shapes). The footprint check counts them with the SRAMs' area
(see Footprint).

The 30.72 MS/s variant is unchanged: the floorplan stage's DEF of both
revisions in this build is byte for byte that of release 1.3's release
build (commit c885484), and the routed layouts pass the footprint check
against the released records.

Footprint
---------

At 46.08 MS/s the slice is held to the released record in outline, pins,
pin order and spare cells, and to its own record of the variant in its
SRAMs. The SRAMs' area is each bank grown by 3.0 um, its 2 um keep-out and
1 um more, so that the rails of the rows that end at a keep-out fall into
it. Supply pin shapes and grid elements that touch the area are held to the
variant's record (90 pin shapes, 15 net and layer entries), and those
outside it to the release: the pins against the released record, the grid
against the release's grid outside the same area, which the variant's
record keeps from a layout whose whole grid equals the released record's
(the final layouts of both revisions in release 1.3's release build). Outside the area lie the
via stacks of the middle, 62 of the 80 and 81 M5 straps of VDD and VSS and
the rails above 46.872 um. Signal pins are always compared whole.

Both revisions passed, and so did the comparison of the two revisions
(outline, 255 pins, 4 macros and 52,214 grid wires and vias the same). The
planted faults on copies of the layout each failed one item alone:

.. code-block:: text

   FAIL footprint/canceller_slice/pins: ... core_clk: ... at (47052 52338) N in the record, ... at (47100 52338) N in the layout
   FAIL footprint/canceller_slice/macros: ... u_ram_a0.u_ram: fakeram7_128x64 (0 576) FN in the record, fakeram7_128x64 (0 624) FN in the layout
   FAIL footprint/canceller_slice/power_grid: ... outside the SRAMs' area, against the released layout's, 1 differ; VDD M5: ...
   FAIL footprint/canceller_slice/srams/power_grid: ... in the SRAMs' area, 1 differ; VDD M4: 960 shapes ... in the record, 959 shapes ... in the layout

The floorplan check failed a placed copy with bank a1 unmirrored and bank
b1 one M4 pitch high on ``macros/orientation``, ``macros/corners`` and
``keep_out`` (b1's keep-out then reaches row 168).

Results
-------

Timing is sign-off's, on its own parasitics (``--only`` placement, macros,
grid, routing, drc, parasitics, slack, electrical and clocks, all passed).
Every slack is positive, so TNS is 0 at both corners.

========================================= ============ ============ ===============
figure                                    46 final     46 base      30 final, same
                                                                    build
========================================= ============ ============ ===============
utilization at placement                  48.8%        48.8%        50.3%
utilization routed (sign-off)             51.2%        51.4%
cells without fill, decap and taps        18,667       19,123
SLVT share, routed                        2.6%         2.7%
setup slack at SS, ps                     +33.3        +31.9
setup slack at FF, ps                     +185.7       +183.4
hold slack at SS, ps                      +15.8        +25.9
hold slack at FF, ps                      +5.9         +8.2
router and DRC violations                 0            0
full-scale power, mW (goal 32.25)         28.27
static drop at full scale (at most 0.8%)  0.15%
========================================= ============ ============ ===============

The full-scale figure is sign-off's power check on the routed final slice
with the full-scale workload at 24 cycles a frame, counted from 1,798 to
9,456 ns, with 92444bd's top RTL and the full-scale testbench of the working
tree. Its design description was made for the run from the 30.72 MS/s one,
with ``FRAGARIA_46`` in both lists of defines, the model of
``fakeram7_128x64`` as the macro's, and the model of ``fakeram_256x64``
among the testbench's files, without which the testbench (the whole block)
did not build. The run with the RTL of c5795fb's working tree gave the same
figures. Sign-off's goals check passed the power goal and failed the die
area goal as unmeasured, since a power run has no placement check. Of the
28.27 mW, 12 mW are the fixed 3 mW of each bank, and the
rest is 10.18 mW internal (4.86 mW of it in the banks, by their Liberty
view), 5.56 mW switching and 0.53 mW leakage. The SRAMs' figures rest on
that view and the fixed share, so the power and the drop are estimates. The
worst drop, 1.03 mV on VSS, lies over bank ``u_ram_a0``.

Utilization
-----------

The final revision places at 48.85%, 0.15 point under the band of 49.0 to
51.0%. The 46.08 MS/s slice has 297 flops fewer than the 30.72 MS/s final
slice (four stream slots a chain in place of seven), and its four banks
take 40.1 um2 more than the two SRAMs.

The middle of the band needs 1.15 points more, 103 um2 of the 8,928.4 um2
core. Two more kept words add one 48-bit slot to each chain's buffer, 192
scan flops or 70 um2, with their selection and clock gates. In a copy of
the tree with ``KEPT_WORDS`` set to 18, and then to 20, the final slice was
synthesized and placed again; the repository's RTL keeps 16:

=========== ===== ================= ========== =====================
KEPT_WORDS  flops cells with taps   cells um2  utilization at placement
=========== ===== ================= ========== =====================
16          3,461 17,742            2,916.6    48.85%
18          3,659 18,489            3,048.6    50.33%
20          3,857 18,457            3,104.1    50.95%
=========== ===== ================= ========== =====================

18 is the even value nearest the middle, at 50.3%. ``KEPT_WORDS`` is one
value for both variants, and the 30.72 MS/s final slice places at 50.3%
with 16, so the change would have to apply at 46.08 MS/s alone.

Not checked
-----------

The whole sign-off run of either revision was not made: function,
equivalence, LVS, antenna, corners, constraints and the record were not
run, and the drc check ran its deck on 36 of the die's 108 windows (19,907
and 20,045 markers of the rules that stock blocks break too, not judged).
The timing of paths at the SRAMs rests on their typical view. The reference unit and
the top were not laid out at 46.08 MS/s, so their footprint and the slice's
abstract in the top are unchecked. The clock gate of each bank 0 stands
9.05 um from the bank's clock pin, against 2.29 um for bank 1 and 2.60 um
in the 30.72 MS/s variant. The ``KEPT_WORDS`` trials stopped at placement.

Decision
--------

The variant keeps 18 words (``KEPT_WORDS`` is 18 at 46.08 MS/s and stays 16
at 30.72 MS/s, in ``rtl/fragaria_pkg.sv``), which placed the final slice at
50.33% in the trial above. The unit benches, the planted kept-word faults,
the coefficient reset bench and the patched testbench pass with it in both
revisions; the layouts of the variant with 18 words are those of the sign-off
runs that follow.
