Fragaria-SIC integration notes
==============================

Fragaria-SIC is delivered to the baseband chip as one hard macro,
``fragaria_sic``, in ASAP7. The chip places four copies. The macro holds the
top's own logic and five hardened partitions (``u_reference`` and
``u_slice0`` to ``u_slice3``) with their SRAMs. It is delivered in two
revisions, ``base`` and ``final``, which share the outline, the pins, the
macro locations and the power grid, so that either can be placed in the same
spot of the chip, and each revision in two variants: 30.72 MS/s (36 core
cycles a frame, twelve ``fakeram_256x64``) and 46.08 MS/s (24 core cycles a
frame, four ``fakeram_256x64`` in the reference unit and sixteen
``fakeram7_128x64`` in the slices). The variants share the outline, the
pins, the pin order, the channels and the power grid outside the slices'
SRAMs, so either stands in the same spot too (see `Release 2.0`_).

The tables marked as generated are written by ``make integration-notes``
into ``integration_tables.rst`` from the hand-off views and the sign-off runs
(see `Regenerating the tables`_). The source of their figures is given at the
end of this document.

Hand-off views
--------------

``make handoff`` writes the views of every level into
``build/handoff/base`` and ``build/handoff/final`` (``build/handoff_46/...``
with ``VARIANT=46``). It reads the routed
databases, the abstracts and the whole sign-off runs that ``make signoff``
leaves, and runs no layout stage. It stops with a message when an input is
missing, when an abstract was written from another database, when a sign-off
run read another layout, or when the top was routed against other partition
views than the present ones.

Before it writes any view, ``make handoff`` runs ``make handoff-bad-inputs``,
which gives each of its own checks an input with a planted fault from
``tests/cases``: an abstract with M7 shapes in the reserved bands, inputs
with stale stamps and with a missing parasitics file, and a timing model
whose delays lack the derate. Each check must fail with exactly the lines
that its case lists.

======================== ==========================================================
file                     content
======================== ==========================================================
``LEVEL.gds``            the merged layout, cells and partitions streamed in
``LEVEL.lef``            abstract: pins with their layers, obstructions on every
                         routing layer of the level, supply pins
``LEVEL_SS.lib``,        timing model of the functional mode at each corner, from
``_TT.lib``, ``_FF.lib`` the routed layout and sign-off's parasitics
``LEVEL_SS.spef``, ...   sign-off's parasitics of the routed layout at each corner
``LEVEL.v``              netlist without supply pins, taps, fillers and decaps
``LEVEL.pg.v``           netlist with supply pins and every physical cell, for LVS
``LEVEL.func.sdc``,      the constraints of each mode as sign-off read them, written
``LEVEL.shift.sdc``      out on the routed layout at SS, so that they source no other file
``revisions.txt``        the comparison of the two revisions (see `Revisions`_)
======================== ==========================================================

Each timing model is written in a session that loads its corner alone. The
constraints that it is written from leave out every ``set_driving_cell``,
because the chip times its own drivers. The models tabulate their arcs over
the slew at the clock and data pins, so a driving cell changes nothing in
them, and a model written with the drivers came out the same byte for byte.

Views that rest on an estimate say so in their first lines, and the figures in
them are estimates. They are the following.

* Every partition's Liberty models, because the SRAM ``fakeram_256x64`` has a
  typical view only, which serves every corner with a 10% derate.
* The top's Liberty models, which also rest on the partitions' models.
* The top's SPEF, in which the partitions are abstracts, so that couplings
  between the top's wires and the partitions' own wires are missing.
* The top's abstract, whose obstructions over the partitions are those of the
  partitions' abstracts.

The GDS has no metal fill. The platform of the kit's flow offers density fill
only for other kits and has no fill rules for ASAP7, so fill must be added at
the chip. The cell ``fakeram_256x64`` has no layout in the kit and is an empty
cell in every GDS, so the SRAMs' own shapes, DRC and LVS are the chip's to
supply.

Outline
-------

The macro's origin is its south-west corner and its orientation is ``N``. The
outline and the partitions' places are the following (generated).

.. include:: integration_tables.rst
   :start-after: .. outline
   :end-before: .. end outline

Pins
----

Every signal pin is a rectangle on the edge of the outline, on the layer that
the table gives. Its position is the centre of the rectangle, measured from
the origin along the edge, as y on the west and east edges and as x on the
north and south edges. The bits of a bus stand in order between the
positions given, and a bus that meets several partitions is split where it
leaves its pitch. The table is generated from the final
revision's DEF by ``flow/handoff/integration_tables.py``.

.. include:: integration_tables.rst
   :start-after: .. pins
   :end-before: .. end pins

Power
-----

The supply pins ``VDD`` and ``VSS`` are the top's M7 straps, which run the
full height of the macro outside the reserved bands (generated).

.. include:: integration_tables.rst
   :start-after: .. straps
   :end-before: .. end straps

The chip's grid must meet every one of these straps from M8, with vias along
their length. Sign-off fed the grid over all of its M7 straps, which is its
default, so the drop measured below holds for a chip grid whose M8 straps
cross the macro at a close pitch. A chip grid that feeds the straps at a few
points only must analyse the macro's grid with its own feed points.

The chip reserves three vertical bands of M7 for its front-end buses. Each is
a ninth of the macro's width, centred at one sixth, one half and five sixths
of it (generated).

.. include:: integration_tables.rst
   :start-after: .. bands
   :end-before: .. end bands

Inside the bands the macro draws no M7 wire or strap of any kind, and its
abstract has no M7 obstruction or pin shape there, which ``make handoff``
checks on the abstract. M6 and the layers below are the macro's in the bands
as everywhere else.

The static drop limit of 2% per rail is shared as 0.8% inside a partition and
1.2% in the top's grid, because the drops of the two levels add. Sign-off
counts 3 mW for each SRAM. The measured figures are the following
(generated).

.. include:: integration_tables.rst
   :start-after: .. drop
   :end-before: .. end drop

Power is sign-off's figure on the bench's workload at the typical corner,
with each SRAM counted at its Liberty power plus 3 mW. The top's figure is
the whole block's, with each partition counted at the figure of its own run
(generated).

.. include:: integration_tables.rst
   :start-after: .. power
   :end-before: .. end power

Power at full-scale traffic
---------------------------

The power goals hold on two workloads. The bench's workload keeps its
coefficients below 2^7 of 2^11, so every level is also measured on a
full-scale workload of the project's own (``tb/full_scale_tb.sv``):
full-scale random coefficients in every word that a sweep reads, full-scale
random TX references on all eight streams and RX samples on all eight chains
in every frame, cancellation enabled, and a coefficient word written to an
idle set in every spare cycle. Sign-off's power check measures it on the
routed netlist with extracted parasitics at the typical corner, with each
SRAM at its Liberty power plus 3 mW, over frames 48 to 400, in which every
chain is busy and writes flow. The block counts each partition at its own
full-scale figure. ``make signoff`` judges every level in both revisions
against the locked goals on this workload too (generated).

.. include:: ../runs/full_scale_table.rst

The 46.08 MS/s variant's figures on both workloads, against its own goals
(generated):

.. include:: ../runs/full_scale_table-46.rst

Release 1.3 meets the goals at full scale because each slice keeps the
first 16 coefficient words of the set in use and serves their reads without
its SRAMs while the set stays the same (specification, Slice datapath). A
frame that starts another set reads every word of it from the slice SRAMs
again. Sign-off's power check measured this on release 1.3's layouts
(commit c885484) with the full-scale workload, switching between two
full-scale sets every N frames (runs ``LEVEL-set-switch-N[-final]``, run
record Power with set switches).

======================= ======== =========== ======= ======= ======= ======= ========
level                   revision no switch   8       4       2       1       goal
======================= ======== =========== ======= ======= ======= ======= ========
``canceller_slice``     base     14.25       14.68   15.08   15.87   17.47   19.5
``reference_unit``      base     15.94       15.93   15.93   15.93   15.93   19.0
``fragaria_sic``        base     76.50       78.21   79.81   82.99   89.38   100.0
``canceller_slice``     final    17.37       17.75   18.15   18.95   20.55   19.5
``reference_unit``      final    16.21       16.21   16.21   16.21   16.21   19.0
``fragaria_sic``        final    89.58       91.11   92.71   95.92   102.34  100.0
======================= ======== =========== ======= ======= ======= ======= ========

Figures are in mW at 30.72 MS/s, with N frames between switches in the
column heads. A switch in every frame adds about 3.2 mW a slice and
12.8 mW a block, of which 2.75 mW a slice are SRAM reads and the rest the
refill of the kept words' registers. In the base revision every goal holds
even with a switch in every frame. In the final revision the slice's and the
block's goals hold up to a switch every second frame; a switch in every
frame puts the final slice 1.05 mW and the final block 2.34 mW over them.
These are figures for budgeting the chip, not targets. Software that
switches sets as the specification describes, after loading a set over many
frames, sees the full-scale table's figures.

At 46.08 MS/s (on layouts whose DEFs are byte for byte release 2.0's, the
same run record) the final slice draws 27.96, 29.23, 30.52 and
33.07 mW without switches and with a switch every 4, 2 and 1 frames, and
the final block 133.88, 138.97, 144.13 and 154.34 mW, against goals of
32.25 and 156.0 mW; the base slice draws 23.31 to 28.48 mW and the base
block 114.24 to 134.99 mW, and the reference unit does not change (17.39 mW
final, 17.08 mW base). The final slice's goal again holds up to a switch
every second frame, and the block's at every rate.

Clocks
------

``core_clk`` runs at 1,105.92 MHz (904.2 ps) and ``axi_clk`` at half of it
(1,808.4 ps) with rising edges coincident. Both must come from one divider in
the chip's clock controller, because paths between the two clocks are timed
as synchronous paths. The two ports are fed on separate nets, and the chip
must bring the clocks to them with at most 20 ps of skew between them.

Sign-off assumed an uncertainty of 27 ps for setup and 8 ps for hold, and
47 ps and 28 ps on paths between the two clocks, which carry the 20 ps of port
skew on top. The Liberty models leave the uncertainty to the chip.

The insertion delay of each clock is the mean arrival at the level's own
registers from its clock port, measured by sign-off on the routed layout
(generated). The top's figures count from the macro's ports, and the
partitions' from their own clock pins.

.. include:: integration_tables.rst
   :start-after: .. clocks
   :end-before: .. end clocks

In shift mode the chip's clock controller sends the scan clock of 10 ns to
both clock ports, over the same nets and with the same skew limit of 20 ps.
The shift constraints name it ``scan_clk`` at ``core_clk`` and
``scan_axi_clk`` at ``axi_clk``. ``scan_en`` is then driven by the tester
(see `Scan`_).

Resets
------

Both resets are synchronous and active low, so their clocks must run while
they are low. The specification defines what each reset does alone and sets
no order between them. The chip may assert and release them in either order
or together, as long as each is held for its minimum length.

============== ================= =====================================================
reset          minimum length    what it does alone
============== ================= =====================================================
``core_rst_n`` 16 core cycles    Clears all core control state, the window and the
                                 estimates. ``ENABLE`` goes to 0, so RX passes
                                 unchanged. The AXI slave completes a transfer in
                                 flight with SLVERR and accepts nothing until the
                                 core is ready. SRAM contents are kept.
``axi_rst_n``  4 axi_clk cycles  Clears the AXI slave and the request and completion
                                 flags. The core keeps running with its registers
                                 unchanged, and finishes a register-bus access that
                                 it started and discards its result.
============== ================= =====================================================

``coef_ready`` and the AXI slave accept nothing until the core reset has
passed the longest branch of its pipeline. The cycles of each port around a
core reset are given in the interface description.

Scan
----

The macro has 24 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``,
shifted on the clock of its chain while ``scan_en`` is 1. Chain 23 is the AXI
slave's, on ``axi_clk``. The SRAMs' chip enables are held off while
``scan_en`` is 1, so shifting neither writes nor reads the memories and their
contents are kept. The SRAMs are on no chain. The chain lengths are counted
along the hand-off netlists (generated).

``scan_en`` is 1 in the shift cycles and 0 in a capture cycle, and both run
on the scan clock. The shift constraints time it like ``scan_in`` and do not
hold it constant, so its tree to every scan flop, every clock gate and the
SRAM chip enables is timed, and so are the other paths into the chip
enables, which a constant ``scan_en`` would block. The tester must drive
``scan_en`` at the macro's port within the following window, counted from
each rising edge of the scan clock at the mean clock arrival of the macro's
``scan_clk`` registers. The delivered ``fragaria_sic.shift.sdc`` holds the same budget.

=============== ========== ================== =================
port            clock      latest change      earliest change
=============== ========== ================== =================
``scan_en``     scan_clk   4,000 ps after     0 ps after
=============== ========== ================== =================

Inside the macro each partition takes ``scan_en`` with half the scan cycle
(5,000 ps), which covers the 4,000 ps and the top's route to its pin.
Sign-off times ``scan_en`` in the shift mode of every level. In release 1.2
its worst setup slack at SS is 4,050 ps (base reference unit, at a clock
gate's test enable), and its hold slack at FF is at least the level's worst
in shift mode, 6.3 ps or more (runs 106 to 111).

.. include:: integration_tables.rst
   :start-after: .. scan
   :end-before: .. end scan

Spare cells
-----------

Every level carries spare cells for a change of function in metal alone.
Spare cell I of cluster C is named ``spare_C_I``, and the tie cell
``spare_C_tie`` drives the net ``spare_C_low``. Every input of a cluster,
the flops' ``CLK``, ``SE``, ``SI`` and ``D`` included, is tied low, and the
outputs are open. The figures are those of the final revision.

=================== ======== =========== =========== ============================================
level               clusters spare cells spare flops  where
=================== ======== =========== =========== ============================================
canceller_slice     16       192         32          evenly over the core, 2 um clear of its edge
reference_unit      9        108         18          evenly over the core, 2 um clear of its edge
fragaria_sic (own)  9        108         18          channels between partitions and the column
                                                     east of the reference unit
whole block         82       984         164         four slices, the reference unit and the top
=================== ======== =========== =========== ============================================

Cell I of every cluster is, in order, ``INVx1``, two ``INVx2``, two
``NAND2x1``, two ``NOR2x1``, ``AO22x1``, ``AOI21x1``, ``OAI21x1`` and two
``SDFHx1``, all of the ``_ASAP7_75t_R`` library. The base revision has 15
clusters in the slice, 8 in the reference unit and 7 at the top. The spare flops are on no
scan chain. Release 1.2 used some of the slice's and the top's spare gates
(see `Release 1.2`_); the table counts them as they were in release 1.1.

Port timing
-----------

Port budgets count from the mean clock arrival at the macro's registers. In
the delivered constraints each budget is set against the clock pin of the
register nearest that mean (``-reference_pin``). The layout tool that writes
them can take a neighbouring register of the one that sign-off took, so that
a budget moves by a few picoseconds (3.4 ps on the worst setup path of
run 73). Minimum delays are 0. In
functional mode the scan ports carry no data and are timed at a third of
their clock's cycle. In shift mode every port is timed against the scan clock
at its own clock port, ``scan_axi_clk`` for the AXI ports, ``axi_rst_n`` and
chain 23, with the budget given for ``scan_en`` under `Scan`_.

.. include:: integration_tables.rst
   :start-after: .. drivers
   :end-before: .. end drivers

The margin is the worst slack that sign-off found on the paths of each group,
for setup at SS and for hold at FF in functional mode, in ps (generated). For
an input it is the worst slack among the endpoints whose worst path starts at
the port.

.. include:: integration_tables.rst
   :start-after: .. ports
   :end-before: .. end ports

Timing models
-------------

The models carry setup and hold at every input and the delay from the clock to
every output, as tables over the slews and the output load. The model is of
the functional mode only.

Every arc of a model includes the on-chip variation that sign-off applies
inside the macro, 5% on cells and wires and 10% on the SRAMs. A setup arc
takes the late derate on the data path and the early one on the macro's clock
path, a hold arc the reverse, and the delays to the outputs and through the
clock tree take the late derate in their latest arc and the early one in
their earliest. The chip's STA must therefore apply no derate of its own to
the macro's arcs (``set_timing_derate -cell_delay -early 1.0`` and
``-late 1.0`` on the library cell ``fragaria_sic``). Its own derate still
applies to its cells and to its wires up to the macro's pins.

The derate is written into the model rather than left to the chip, because
a setup or hold arc combines the macro's clock path and data path, which the
derate moves in opposite directions. No factor on the whole arc gives that
back, and an STA that derates cell delays leaves check arcs alone. Written
without the top's own derate, the final revision's top model of release 1.0
came out lower by up to 38 ps in setup (``s_axi_arvalid``) and 34 ps in hold
(``scan_in[23]``) at SS.

``make compare-liberty`` compares each port's setup, hold and
clock-to-output in the top's model at SS and FF with the routed top timed in
the same conditions, derates included, and fails where they differ by more
than 5 ps. ``COMPARE_LEVEL`` names a partition instead. On the layouts of
release 2.0 (runs 140 to 151) the models of all three levels matched within
1.3 ps at SS and 0.8 ps at FF in both revisions of both variants, as on
release 1.2's and 1.1's. Earlier
runs are recorded under *Liberty comparison*.

Revisions
---------

The base revision has the linear and the cubic basis. The final revision adds
the fifth-order basis and is built from the same RTL with the define
``FRAGARIA_FINAL``, which ``make ... REVISION=final`` selects. Its databases
are kept beside the base revision's with the suffix ``-final``. The ports,
register map and outlines are the same, and ``IDENT.ORDERS`` reads 2 in the
base and 3 in the final revision.

The final revision is placed and routed within the base revision's outline,
pins, macro locations and power grid. Its sign-off checks that its outline,
pins and pin order are the base revision's, and ``make handoff`` compares the
two revisions' routed DEFs of every level (generated).

.. include:: integration_tables.rst
   :start-after: .. revisions
   :end-before: .. end revisions

Release 2.1
-----------

Release 2.1 corrects two behaviours at the registers and the shift mode's
constraints of release 2.0, in both revisions of both variants. Ports,
register map, frame timing and footprint are unchanged. The chip sees the
following.

* A write of 0 to ``ENABLE`` now stops cancellation also while TX strobes
  are stopped. ``ENABLE`` is sampled without a frame once no sample has
  been taken for two frame periods. While TX strobes come at most two
  frame periods apart, the timing of ``ENABLE`` is release 2.0's; the
  interface description gives the bound without frames (Register writes).
* A write to ``SET_SELECT`` of the set that the pending request already
  names changes nothing, so software that repeats the write while it polls
  ``STATUS`` no longer postpones the switch (interface description, Set
  requests).
* The shift-mode constraints define the scan clock at each clock port,
  ``scan_clk`` at ``core_clk`` and ``scan_axi_clk`` at ``axi_clk``, with
  the ports' 20 ps of skew between the two as in functional mode. The AXI
  ports, ``axi_rst_n`` and chain 23 count from ``scan_axi_clk``. The
  delivered ``fragaria_sic.shift.sdc`` changes with them.
* The top's logic changed, so its netlist, GDS, chains 20 to 23 and their
  order, clock tree and timing views are new, and their scan patterns are
  regenerated. The partitions' RTL is unchanged and their layouts come
  out with release 2.0's figures.

Release 2.0
-----------

Release 2.0 adds the 46.08 MS/s variant of both revisions for radios with
wider channels. The chip sees the following at its pins.

* The core clock stays 1,105.92 MHz and ``axi_clk`` half of it; a sample
  frame is 24 core cycles, so TX strobes and RX strobes come every 24
  cycles, and a TX strobe less than 24 cycles after the last accepted one
  is an overrun.
* ``STATUS.SAMPLE_RATE`` (bits 17:16) reads 1; the 30.72 MS/s variant reads
  0 there, as release 1.3 did. Software that serves both tells them apart
  by this field.
* The RX latency stays four cycles. The estimate of a TX frame is used from
  62 cycles after its strobe (72 at 30.72 MS/s), so an RX sample is
  cancelled with the TX frame three frames back when the latest TX strobe
  came less than 14 cycles before it, and two frames back otherwise; the
  smallest cancellation delay is two samples, as at 30.72 MS/s. The
  integer delay's 256 samples span 5.56 us (8.33 us at 30.72 MS/s).
* ``ENABLE`` is sampled 58 cycles after a frame's strobe (68 at
  30.72 MS/s). A ``CONTROL`` write whose handshake is in cycle h applies to
  frames whose strobe is in cycle h - 56 or later.
* With strobes 24 cycles apart the coefficient port writes at most 12 words
  a frame in the base revision and 8 in the final, against 12 and 4 at
  30.72 MS/s, so one chain's 24 (base) or 32 (final) words of a set take
  2 or 4 frames. A word for the old set that follows a switch waits until
  the last sweep of that set has read it (interface description,
  Coefficient writes).
* The outline, pins, pin order, abstract's obstructions outside the slices,
  channels and power pins are release 1.3's. Inside each slice the two
  SRAMs are replaced by four ``fakeram7_128x64`` stacked two to a corner, so
  the block holds 20 SRAMs, each counted at 3 mW in the power budget.
* The netlists, scan chain order, clock trees and timing views are the
  variant's own; scan patterns and timing are taken from its hand-off
  views (``make handoff VARIANT=46`` writes them into
  ``build/handoff_46``).

The generated tables above are those of the 30.72 MS/s variant. The
46.08 MS/s variant's are written by ``make integration-notes VARIANT=46``
into ``integration_tables_46.rst`` from its own hand-off views and sign-off
runs. Its outline, pins, supply straps and reserved bands are the same as
the 30.72 MS/s variant's, which the footprint check holds, so only the
following differ.

Static drop and power on the bench's workload at 46.08 MS/s (generated):

.. include:: integration_tables_46.rst
   :start-after: .. drop
   :end-before: .. end drop

.. include:: integration_tables_46.rst
   :start-after: .. power
   :end-before: .. end power

Clock insertion delays at 46.08 MS/s (generated):

.. include:: integration_tables_46.rst
   :start-after: .. clocks
   :end-before: .. end clocks

Scan chain lengths at 46.08 MS/s (generated):

.. include:: integration_tables_46.rst
   :start-after: .. scan
   :end-before: .. end scan

Port margins at 46.08 MS/s, in ps (generated):

.. include:: integration_tables_46.rst
   :start-after: .. ports
   :end-before: .. end ports

Comparison of the two revisions at 46.08 MS/s (generated):

.. include:: integration_tables_46.rst
   :start-after: .. revisions
   :end-before: .. end revisions

.. include:: integration_tables_46.rst
   :start-after: .. made-by
   :end-before: .. end made-by

The 30.72 MS/s variant of release 2.0 has release 1.3's function, ports,
registers and footprint. Its RTL elaborates to release 1.3's logic, and its
layouts are new because the top's hold repair takes a margin for each class
of inputs in place of 35 ps on every input, so its scan chain order, clock
trees and timing views change again.

Release 1.3
-----------

Release 1.3 is a full-layer revision of both revisions, made for power. Its
function is release 1.2's: ports, registers, coefficient word format, the
36-cycle frame and the four-cycle RX latency are unchanged, and software sees
no difference, ``METAL_REVISION`` included. Every level was laid out again
from the RTL within release 1.2's outline, pins, pin order, macro places and
orientations, power grid and channel widths, which ``make signoff`` checks
against a committed record of release 1.2's layouts. The chip does see a new
layout:

* new netlists and GDS of every level;
* a new scan chain order in every chain, so scan patterns are regenerated;
* a new clock tree in every level, with its own insertion delay (see
  `Timing models`_);
* new timing views at every corner, so the block is timed again in the chip.

Inside the slice, each multiplier registers four sums of partial products in
place of eight products, the coefficients are registered after their
selection, and the first 16 words of the set in use stay in the coefficient
buffer. The top sends the slices' sweep cycles two cycles after the reads of
their coefficients and their operands two cycles later still. These change
the partition ports' cycle relations inside the block only.

Release 1.2
-----------

Release 1.2 is release 1.1 with two changes made in metal alone, in both
revisions. The chip sees them at the ports and registers:

* I and Q of ``rx_out_data`` lie in -2047..2047. A sample that release 1.1
  sent out as -2048 leaves as -2047, in the same cycle, and every other
  sample is unchanged. A stage after the block that negates or conjugates a
  sample no longer meets a value without a negation.
* ``STATUS`` bits 15:12 read ``METAL_REVISION``, 1 in release 1.2. Release
  1.1 reads 0 there, so software can tell the two apart.

The outline, pins, macro locations, power grid, placement of every cell,
clock tree and scan chains are release 1.1's, and so are the timing
arcs at the ports apart from the RX out data of the slices, whose registers
gained a gate on bit 0 of each part. The masks that change are listed below.
The reference unit is release 1.1's in every layer.

================================ =================================== ==========================
level                            base revision                       final revision
================================ =================================== ==========================
``canceller_slice``              M1 to M4, V1 to V3                  M1 to M5, V1 to V4
``fragaria_sic`` (own)           M1 to M4, V1 to V3                  M1 to M4, V1 to V3
``reference_unit``               none                                none
================================ =================================== ==========================

The change used 47 (base) and 44 (final) of each slice's spare gates and
three of the top's, and no spare flop. The specification's section on release 1.2
lists them by type and cluster with the gates left.

Release 1.1 stays buildable from its commit, 0c0250a: check it out into a
clean folder and run ``make signoff`` there. The release 1.2 flow builds
release 1.1's databases first, from the same scripts, and changes them in
its own folders (``build/LEVEL-metal`` and ``build/LEVEL-final-metal``).

What is not signed off
----------------------

The following lie outside sign-off or rest on assumptions that it cannot
check.

* The hand-off views themselves are not judged by sign-off. The abstracts are
  checked by ``make handoff`` and the top's timing model by
  ``make compare-liberty``.
* The SRAM's timing is a typical view with a 10% derate at every corner, and
  its power is counted as 3 mW an SRAM. Every figure that rests on them is an
  estimate.
* The SRAM has no layout in the kit, so DRC and LVS stop at its abstract.
* The GDS has no metal fill, which the kit's flow does not offer for ASAP7.
* The static drop assumes that the chip feeds every M7 strap along its length.
* The timing models are of the functional mode and have no arcs at
  ``scan_en``. Shift mode is signed off on the macro's own constraints only,
  and the chip times ``scan_en`` against the budget in `Scan`_.
* The layouts of release 1.0 were built with ``scan_en`` constant in both
  modes. Timed on its own budget, the final revision's slice misses hold on
  ``scan_en`` by 4.7 ps at FF, at scan flops behind a clock gate and at an
  SRAM chip enable, although the flat timing above meets it.
* Items on sign-off's list of open items when the tables were made
  (generated):

.. include:: integration_tables.rst
   :start-after: .. pending
   :end-before: .. end pending

Regenerating the tables
-----------------------

After a release run the tables are written again with::

   make handoff
   make compare-liberty REVISION=base
   make compare-liberty REVISION=final
   make integration-notes INTEGRATION_MADE_BY="runs ..."
   make handoff VARIANT=46
   make compare-liberty VARIANT=46 REVISION=base
   make compare-liberty VARIANT=46 REVISION=final
   make integration-notes VARIANT=46 INTEGRATION_MADE_BY="runs ..."

``INTEGRATION_MADE_BY`` names the runs that made the databases. A source that
is missing stops the target, unless ``INTEGRATION_FLAGS=--allow-missing``
marks the figure as missing instead.

.. include:: integration_tables.rst
   :start-after: .. made-by
   :end-before: .. end made-by
