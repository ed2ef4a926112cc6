Checks of the layout stages
===========================

Two stages after placement stop the flow on a fault of their own, and each
was seen to fail once on a bad input.

=================================================== ============================================
bad input                                           result
=================================================== ============================================
slice outline with a 7.6 um band over the SRAMs     global route stops on overflow (GRT-0116),
                                                    runs 23 and 36
GDS merged from the RVT cells' layout alone         GDS stage stops: cells without layout,
                                                    ``AND2x2_ASAP7_75t_L`` first of them
=================================================== ============================================

The GDS stage first ended with 0 on that input, because KLayout's batch mode
passes over ``sys.exit`` with a message; the script now raises an error,
which ends it with 1. The same stage on the full list of cell layouts writes
the GDS, with the SRAMs as empty cells, since the kit has no layout of
``fakeram_256x64``.

Floorplan, revision and flat timing checks
------------------------------------------

The floorplan check measures utilization on the layout after detailed
placement, where the specification defines it, and takes the revision as an
input: the final revision must lie within 1 point of the target, the base at
most 1 point above it. A layout whose cells are not all on rows fails the
item. The slice's SRAMs must stand in the two south corners, MY in the west
and R0 in the east, with no pin in front of either. At the top the check
reads the routed layout and its abstract and judges the aspect, the channel
from each partition to the nearest one facing it, and the reserved M7 bands,
which must hold no routed wire or via, strap, pin or obstruction of the
abstract and must each be covered by a routing blockage.

At commit c91c7fd, before the slice's SRAMs moved to the corners, the
slice's place stage took 12.5 s on two threads, its whole flow from the RTL
to detailed placement 30 s, and the equivalence proof of the placed netlist
11.5 s. Continuous integration therefore takes the slice to detailed
placement in both revisions, runs the floorplan check there in each, proves
the base netlist after detailed placement equal to the RTL and compares the
two revisions' placed layouts. CI at commit 666f813 passed from a clean
clone in 638 s with four threads:

==================================== ===================================================
item                                 result
==================================== ===================================================
slice utilization, base              49.1%, at most 51%
slice utilization, final             50.1%, 49% to 51%
slice SRAMs                          MY and R0, both flush with their side (0.000 um)
                                     and 0.036 um above the core's south edge
revision comparison at placement     outline, 255 pins, 2 macros and 52,463 grid shapes
                                     identical
equivalence after detailed placement equivalent
==================================== ===================================================

The comparison of both revisions' final layouts reads the two DEFs of a
level and compares the outline, every pin's statement (net, direction,
layers, shapes and location), every macro's master, location and
orientation, and every wire and via of the special nets. On the final
layouts in build/ at the time (the slice and the reference unit at their new
outlines, the top still at 177.066 x 337.230 um) all three levels matched.

Flat timing now also reports, for each clock at each corner, the skew and
the earliest, mean and latest insertion delay over every register of the
hierarchy, from the late arrival of the rising clock edge. A register that
no clock reaches fails the run. It ran on the sign-off folders then in
build/, which mixed layouts in progress, so no figures are quoted here.

Every new item failed on a planted fault:

============================================================ =========================================================
bad input                                                    result
============================================================ =========================================================
slice with a third SRAM (tests/cases/floorplan_bad)          utilization 54.9%, fails in the final and base revision
same input, SRAMs at R0 off the corners                      macros/orientation and macros/corners fail
same input, a pin on the south edge under SRAM A             pins/clear_of_srams fails
top of 182.042 x 345.000 um (tests/cases/floorplan_top_bad)  aspect 1.895 fails
same input, 14 um between slice 2 and the reference unit     channels fails
same input, an M7 wire, strap and pin inside the bands       m7_bands/wires, straps and pins fail
same input, the third band without a blockage                m7_bands/blocked fails, 2 of 3
its abstract with an M7 obstruction inside a band            m7_bands/abstract fails
routed top of 177.066 x 337.230 um                           aspect 1.905 fails
slice DEF with SRAM A moved by 0.54 um                       revision comparison fails on the macros alone
flat timing without axi_clk                                  73 of 18,265 registers reached by no clock
flat timing with 904 ps more setup uncertainty               setup -885.2 ps
============================================================ =========================================================

The make targets check-bad-inputs, check-revisions-bad and
check-flat-timing-bad repeat these runs. The slice's moved copy is made from
the real DEF into build/checks/revisions_bad by the target itself, so
nothing large is kept. ``make signoff`` was checked with ``make -n`` and
with a few of its items on small inputs, and was not run whole.
