Top on the redrawn partitions
=============================

Both revisions of the top were laid out through finishing and views on the
new outline (182.088 x 327.510 um, chosen in the outline record), with the
routed views of the slice (runs 62 and 63) and of the reference unit (runs
59 and 60). The die, the pins, the partitions' places, the supply grid, the
rows and the tracks are the same in the base and the final layout, as a
comparison of their DEF files shows, and sign-off's frozen check passes on
the final revision. Global routing had no overflow and detailed routing
ended with no violation in either revision.

The top's constraints now give the clock ports their driving cell only
outside the timing views, as the partitions' do. The slow view of the
final top from run 46's layout came out the same byte for byte with and
without the driver, because the model tabulates its arcs over the clock's
slew.

Hold in shift mode
------------------

The ECO round repaired hold in the functional mode only. In shift mode the
functional inputs count from the mean arrival of every register on the scan
clock, about 8 ps ahead of the AXI slave's own registers, so the AXI write
inputs of the final revision met hold by 1.1 ps at sign-off (runs 64 and
65)::

   Startpoint: s_axi_wdata[14] (input port clocked by scan_clk)
   Endpoint: u_axi.request_wdata[14]$_DFFE_PP_
                              0.0000    0.1925 v input external delay
                                        0.2416   data arrival time
                                        0.2405   data required time
                                        0.0011   slack (MET)

The ECO now reads the shift constraints after the functional hold repair,
repairs hold once more with the same 5 ps margin, and reads the functional
constraints again (runs 66 and 67). It added 130 (base) and 140 (final)
buffers. In the base revision they slowed the path from ``coef_valid`` to
the ``coef_ready`` register, which sets the worst setup slack at 96.3 ps.

================================ ========== ========== ========== ==========
figure                           run 64     run 65     run 66     run 67
================================ ========== ========== ========== ==========
revision                         base       final      base       final
ECO hold repair                  functional functional both modes both modes
top cells                        11,366     13,071     11,496     13,211
top cell area                    1,813.3    2,165.5    1,823.7    2,175.9
hold buffers in the ECO          1,306      1,134      1,436      1,274
setup WNS, flow                  106.6 ps   113.3 ps   87.5 ps    113.3 ps
hold WNS, flow (functional)      8.3 ps     5.6 ps     8.3 ps     5.6 ps
setup WNS, sign-off              141.6 ps   141.8 ps   96.3 ps    141.8 ps
hold WNS, sign-off               6.5 ps     1.1 ps     8.0 ps     4.9 ps
wire length, sign-off            119,105 um 136,759 um
power on the workload            106.8 mW   113.5 mW
static drop                      0.21%      0.26%
clock skew                       22.9 ps    22.1 ps
port register skew               13.2 ps    14.4 ps
================================ ========== ========== ========== ==========

Sign-off's slack and electrical groups pass on all four layouts. Its
placement, macros, grid, routing, clocks, sdc, constrained, exceptions,
structure, crossings, equivalence, corners, parasitics, power and IR groups
passed on runs 64 and 65, and the frozen check on run 65; they were not
repeated on runs 66 and 67. DRC, LVS, the bench, mutants, gate-level
simulation and the levels check were not run on any of them, and no whole
sign-off run was made.

RX out ports
------------

The slice now drives its own ``rx_out`` pins, and no slew repair of the top
puts a buffer on any ``rx_out`` net, from placement to detailed routing, in
either revision. The ECO's hold repair still adds one or two buffers between
the port buffer and the port of 117 (base) and 136 (final) of the 193 RX out
ports (runs 66 and 67), although in the base these ends met hold by
28.7 ps or more before it. The hold
repair of the place and route tool pads every end that meets hold narrowly,
and the padded RX out ends came out at 44 ps or more. An option of that
tool's own, not of OpenROAD, keeps the repair to the ends that miss: in a
trial on run 64's routed layout it took the hold buffers from 1,306 to 292,
none of them on an RX out port, with 5.2 ps of hold in the flow. It is not
used, and its effect on sign-off's hold was not measured.
