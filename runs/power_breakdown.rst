Power breakdown
===============

Power is sign-off's figure (the power check of ``signoff run``): the bench's
workload on the routed netlist with extracted parasitics, at the typical
corner, with the clock at the specification's period. The limits add 3 mW to
each SRAM on top of what its Liberty model states, and the top counts each
partition at the figure of the partition's own sign-off run. The unit tables
are made by ``make power-breakdown`` (checks/power_breakdown.py) from
sign-off's instance table (power/instances.tsv) and the routed netlist.
Registers, clock gates and SRAMs carry their unit in their names. Every other
cell is charged to the unit that most of its fanout reaches, following
combinational cells forward to the first register, SRAM or port. Tree, hold,
repair and port buffers are counted apart by the names that the flow gives
them.

The workload
------------

The workload is the bench's ``workload`` run (the sign-off bench, unchanged):
420 frames of traffic on all eight TX streams and all eight RX chains, so
every chain and every lane of every slice is busy in every frame. Set 1 is in
use for the first half; set 2 is then loaded in the spare cycles and switched
to in mid-traffic. Coefficient parts are drawn below 2^6 (set 1) and 2^7 (set 2) in magnitude,
against 2^11 at full scale. Each TX frame has its own amplitude, drawn from 2^4 to 2^11, so the
workload spans small to full-scale signals. RX samples are drawn at full
scale. In the cycles between strobes the
bench drives random data on the TX reference and RX in buses, which a front
end that holds its bus would not do. The workload therefore stands for
operation at full load, with the input buses at their most active, and with
coefficients smaller than a strong self-interference channel needs, which
understates the multipliers' activity somewhat.

SRAM accesses
-------------

The frame schedule of the specification gives each SRAM's accesses in a
36-cycle frame. The SRAM model charges 1.345 pJ on each rising and each
falling clock edge, 2.97 mW for a free-running clock at 1,105.92 MHz,
whether or not the SRAM is accessed. Its chip enable and data pins add little
(0.2 mW for all 64 data bits written every cycle).

.. list-table::
   :header-rows: 1

   * - SRAM
     - accesses per frame, base
     - accesses per frame, final
     - clock pin, free-running
     - clock pin, clocked only when accessed (base / final)
   * - slice SRAM A and B (8)
     - 24 reads, up to 12 writes while a set loads
     - 32 reads, up to 4 writes while a set loads
     - 2.97 mW each
     - 1.98 / 2.64 mW each
   * - reference delay line (4)
     - 1 write, 2 reads
     - 1 write, 2 reads
     - 2.97 mW each
     - 0.25 / 0.25 mW each

In the workload the set load writes 24 words (base) or 32 words (final) into
each slice SRAM over 420 frames, so writes add under one access per frame on
average.

Release 1.0, final revision
---------------------------

The figures come from release 1.0's final revision rebuilt from its release
commit (2d3e8f3) and sign-off's power check run on each level. They equal the
release record's (slice 20.38 against 20.4 mW, reference unit 27.89 against
27.9 mW, the top's own logic 4.09 mW, 113.5 mW for the block).

.. include:: power_tables_1.0-final.rst

Causes
------

The SRAMs' clock pins are the largest single item: 11.9 of the reference
unit's 27.9 mW go to four clock pins of SRAMs that are accessed in 3 of 36
cycles, and 5.9 of the slice's 20.4 mW to two clock pins of SRAMs that are
idle in 4 of 36 cycles (12 in the base). Clocking each SRAM only in the cycles
that access it saves about 10.9 mW in the reference unit, 0.7 mW (final) or
2.0 mW (base) in each slice, and 14 mW (final) in the block.

Registers that are clocked while they hold show as about 1.3 to 2.2 µW a
flop, against 0.06 µW for a gated register that holds. The largest are the
TX frame register of the reference unit (192 flops, 0.42 mW), which takes the
random bus in every cycle between strobes and drives the delay line's write
data and its hold buffers (0.52 mW of hold buffers in all), the RX in pin
registers of each slice, and the coefficient write port's FIFO at the top
(371 flops, 0.52 mW).

Setup repair adds 1,167 buffers in each slice, 0.71 mW of them in the MAC
lanes, most on the operand registers' fanout to the multipliers (0.20 mW) and
the coefficient buffers' position registers. The slice's clock tree takes
1.41 mW in 359 buffers.

Changes
-------

Every change below has a cause in the breakdown above, and all went into one
build (commit 584c23f).

SRAM clock gates
   Each SRAM is clocked through a clock gate of its own that is open exactly
   in the cycles of an access (specification, Clock gating). The clock tree
   stage sizes the gate to ``ICGx8DC_ASAP7_75t_L``, places it 2.6 um from the
   SRAM's clock pin and feeds it from the net that feeds the nearest leaf
   buffer, as the SRAM's own clock buffer was fed before. After the tree, on
   placement parasitics, the SRAM pins came 4 to 34 ps (slice) and 10 to
   30 ps (reference unit) after the mean arrival of the registers that launch
   into them and capture from them at SS, against -4 to +27 ps with the
   buffer, and every SRAM path kept over 240 ps of setup and 16 ps of hold.

Input registers
   The reference unit's TX frame register, each slice's RX sample register
   and the coefficient port's word register load only with their strobe or
   handshake. The coefficient port's four FIFO entries load only when written
   and its ``cw_`` registers only when a word is issued.

Hold repair of the top
   The top's ECO pads only the ends that miss its margin
   (runs/top_hold_and_views.rst): 360 hold buffers in place of 1,274 in the
   final revision, none of them on an RX out port.

Tried and not kept
   The router's power recovery after the clock tree's setup repair
   (``repair_timing -recover_power``) took its own result back on the final
   slice ("it saved no area, or it cost slack") and left the design as it
   was; the 0.1 mW between the two builds is the spread of the flow's other
   steps. Gating the slice's ``op_`` and ``cw_`` pin registers would save
   under 0.1 mW each, since their inputs hold between sweeps and writes, and
   was not done.

After the changes
-----------------

The figures below are sign-off's from the whole runs of one ``make signoff``
at commit 584c23f with ``--record`` (runs 90 to 95), every one of them
``SIGNOFF PASS``. The release run of release 1.1 (runs 96 to 101, commit
0c0250a, from an empty ``build/``) gave the same power at every level. The
goals are the specification's: at most 19.5 mW for the slice, 19.0 mW for the
reference unit and 100.0 mW for the block, in both revisions.

=================== ======== ============= ========= ======
level               revision release 1.0   584c23f   goal
=================== ======== ============= ========= ======
``canceller_slice`` base     18.9          16.34     19.5
``canceller_slice`` final    20.4          19.05     19.5
``reference_unit``  base     27.6          15.76     19.0
``reference_unit``  final    27.9          15.97     19.0
``fragaria_sic``    base     106.8         83.85     100.0
``fragaria_sic``    final    113.5         95.57     100.0
=================== ======== ============= ========= ======

The release 1.0 column is the release record's (runs 74 to 79). In the final
revision the reference unit's SRAMs fell from 24.46 to 13.48 mW and the
slice's from 12.34 to 11.40 mW, and the top's own logic from 4.09 to
3.40 mW, of which the coefficient port's registers gave 0.5 mW. The slice's
final revision meets its goal by 0.45 mW; its SRAMs are read in 32 of 36
cycles, so the gates save little there, and its MAC lanes (3.6 mW), clock
tree (1.2 mW) and repair buffers (1.0 mW) are what remains to work on.

Base revision
~~~~~~~~~~~~~

.. include:: power_tables_1.1-base.rst

Final revision
~~~~~~~~~~~~~~

.. include:: power_tables_1.1-final.rst

Full-scale traffic
------------------

The figures in this section come from release 1.1's layouts (commit 0c0250a)
and the estimate testbench, with full-scale coefficients, full-scale TX and
RX samples and every chain busy (Power with full-scale coefficients,
Testbench and Method). Each level's full-scale run is printed beside the
same layout's release run on the bench's workload (runs 96 to 101, called
the locked workload in the tables). The tables were made by
``make power-breakdown`` with ``POWER_RUNS`` at the runs of
``make power-estimate``, ``POWER_COMPARE_RUNS`` at the release run's
sign-off runs, ``POWER_NETLIST=run`` and ``POWER_BUFFERS=yes``. The buffer
tables follow each hold and repair buffer's output through further buffers
and inverters to the pins that it reaches, and class the buffer by the class
of most of those pins. They will be renewed on release 1.3's full-scale
runs.

The final revision's slice takes 21.43 mW. By sign-off's groups, the SRAMs
take 11.70 mW, combinational logic 5.19 mW, registers with their clock pins
3.19 mW and the clock network 1.36 mW. By unit, the SRAMs take 11.73 mW and
the MAC lanes and multipliers 5.15 mW. The clock tree buffers follow with
1.27 mW, then the repair buffers with 1.20 mW, the coefficient buffers with
0.62 mW, the operand registers with 0.50 mW and the accumulators with
0.47 mW. Every other unit takes less than 0.2 mW. Note that the unit table's
repair buffer row also holds 1,057 logic cells (0.28 mW) whose fanout
reaches mostly repair buffers, since a cell is charged to the row that its
fanout reaches. The buffer tables count the 1,276 buffers alone (0.93 mW).

From the locked workload to full scale the final slice grows by 2.38 mW.
Combinational logic gives 1.59 mW of it, registers 0.44 mW, the SRAMs
0.30 mW and the clock network 0.05 mW. By unit, the MAC lanes and
multipliers grow from 3.62 to 5.15 mW, the repair buffers from 0.98 to
1.20 mW, the accumulators from 0.34 to 0.47 mW and the operand registers
from 0.44 to 0.50 mW. The bench's workload has small coefficients and TX
frames of varying amplitude, so both the coefficients and the operands
switch more at full scale. The base revision's slice grows from 16.34 to
17.84 mW in the same way, with 0.97 mW of combinational logic and 0.27 mW of
registers. The reference unit grows by 0.24 mW and the top's own logic by
0.16 mW.

The final slice has 1,916 hold buffers, which take 0.179 mW at full scale.
1,302 of them reach only SI pins of scan flops, so only shift mode needs
them, and they take 0.081 mW in functional mode (0.065 mW on the locked
workload), because each follows the output of the flop before it in the
chain. Another 238 hold buffers serve the data pins of the operand
registers (0.072 mW), most of them at the ``op_data`` input pins, and 60
serve the RX path registers (0.016 mW). The SRAM address, write data and
enable pins have 139 hold buffers and the coefficient write registers 166,
together about 0.01 mW. In the base revision 1,074 of the 1,743 hold
buffers reach only SI pins and take 0.049 mW.

The final slice's 1,276 repair buffers take 0.927 mW. By endpoint, 1,002
of them (0.883 mW) feed the logic into the multiplier partial product
registers, which is the multiplier arrays and the coefficient
multiplexers. The scan enable tree has 154 (no power in functional mode),
and the remaining 120 buffers on the slot selection logic, clock gate
enables, SRAM pins and other registers take 0.044 mW. By driver, the logic
from the coefficient buffers into the partial product registers drives 550
of them (0.374 mW), the operand registers 263 (0.361 mW), the slot selection
registers of the coefficient buffers 198 (0.162 mW) and the SRAM address
logic 3 (0.012 mW). The base slice's 1,090 repair buffers take 0.603 mW,
with the same three drivers first.

About two thirds of the final slice's power does not depend on the
coefficients. The SRAMs, clock tree, coefficient buffers, hold and port
buffers, coefficient write registers, RX path and sweep control take
14.11 mW at full scale against 13.68 mW on the locked workload, and most
of that difference is the SRAMs' internal power (0.30 mW). The SRAM clock
pins and accesses, the clock tree and the registers that load once a frame
are set by the frame schedule. The MAC lanes, accumulators, repair buffers
and operand registers carry the rest, and they give 1.94 of the 2.38 mW
that the slice grows by.

Base revision, full scale
~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: power_tables_full_scale-base.rst

Final revision, full scale
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: power_tables_full_scale-final.rst

Release 1.3 at full scale
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's release run measured every level on the full-scale bench
(``tb/full_scale_tb.sv``, runs ``LEVEL-full-scale``). The final slice draws
17.37 mW there, against 21.43 mW for release 1.1's layouts on the estimate
bench: the SRAMs take 9.11 mW in place of 11.70, since 16 of each SRAM's 32
reads a frame are served by the kept words; combinational logic 4.52 mW in
place of 5.19, registers 2.56 mW in place of 3.19 and the clock network
1.18 mW in place of 1.36, since the paired partial products, the fewer
operand stages and the registered coefficients took out registers, repair
buffers and SLVT cells. The tables below are ``make power-breakdown`` on
those runs, beside the same layouts on the bench's workload.

Base revision, release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. include:: power_tables_1.3-full_scale-base.rst

Final revision, release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. include:: power_tables_1.3-full_scale-final.rst

Release 2.0 at 46.08 MS/s
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's release run measured the 46.08 MS/s variant on the bench's
workload (runs 146 to 151) and on the full-scale bench (runs
``LEVEL_46-full-scale``), both at 24 cycles a frame. Its 30.72 MS/s variant
has release 1.3's partitions, whose tables are above. At full scale the
final slice draws 27.96 mW against 17.37 mW at 30.72 MS/s. The four SRAMs
take 16.35 mW, of which 12 mW are the limits' fixed 3 mW a SRAM, so their
own share grows from 3.11 to 4.35 mW (1.40 times). Combinational logic grows
from 4.52 to 6.69 mW (1.48 times), close to the ratio of the sample rates,
because the datapath switches once a sample. Registers (3.37 mW) and the
clock network (1.54 mW) grow by 1.32 and 1.31 times only, since the clock
runs at the same frequency in both variants and only the data part of their
power follows the sample rate. The reference unit changes little (17.39 mW
against 16.21), because its SRAMs' fixed share dominates.

Base revision, 46.08 MS/s, bench's workload
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. include:: power_tables_2.0-46-base.rst

Final revision, 46.08 MS/s, bench's workload
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. include:: power_tables_2.0-46-final.rst

Base revision, 46.08 MS/s, full scale
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. include:: power_tables_2.0-46-full_scale-base.rst

Final revision, 46.08 MS/s, full scale
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. include:: power_tables_2.0-46-full_scale-final.rst
