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
