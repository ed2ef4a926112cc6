Top back end on the placed partition views
==========================================

The top was taken through its clock trees, routing, one ECO round on the
extracted wires and finishing while the partitions had only the abstracts
and timing views written after their placement (runs 21 and 22). These
views carry no clock tree, so their ``core_clk`` pins load the tree with the
whole ideal clock net of the partition (245 fF at the slice, 384 fF at the
reference unit) and have no insertion delay. Every figure below that touches
a partition pin is therefore an estimate that the routed views will replace.

The ``core_clk`` tree was built with a skew bound of 25 ps and a sink slew of
50 ps. It reached the top's 2,466 registers at 397 to 412 ps. The AXI slave's
registers sit in the north band, and their own tree came out at 266 ps, so
its root was delayed by five buffers until its mean arrival (426.9 ps) met
that of the 73 ``core_clk`` registers that exchange data with it
(420.8 ps). Global routing converged without overflow, detailed routing
ended with no violation, and the reserved M7 bands stayed empty.

Run 21 was then given to sign-off's timing groups, which found two faults of
the layout. Of the TX, RX in and AXI ports, 94 met a partition pin or the
logic with no buffer between, and the fast corner missed hold by 3.8 ps at
``u_reference/tx_ref_data[87]``, behind a clock pin with a slew of 283 ps::

   fail hold/func/FF: -0.003807 ns (at least 0), tx_ref_data[87] to u_reference/tx_ref_data[87]
   fail port_buffers: 94 ports meet logic with no buffer or pad between: rx_in_data[135], ...

The top's placement now puts a buffer on every port before its repair
(run 22), 505 on inputs and 259 on outputs, in the edge strips.

=================================== ============ ============
figure                              run 21       run 22
=================================== ============ ============
setup WNS, flow, both corners       32.7 ps      43.6 ps
hold WNS, flow, both corners        13.5 ps      13.3 ps
setup WNS, sign-off                 60.6 ps      46.4 ps
hold WNS, sign-off                  -3.8 ps      6.8 ps
ports without a buffer              94           0
top cells                                        13,273
=================================== ============ ============

Run 22 passes sign-off's placement, grid, routing, macros and clocks groups.
It still fails the pulse width and the clock slew at ``u_reference/core_clk``
(406 ps against 320 ps), which come from the placed view's pin load. Hold
repair inserted 2,534 buffers, most of them on paths from partition pins
whose clock comes without the partitions' own insertion delay, so the
cell count is not yet the top's own. The function, logic, power, IR drop,
DRC and LVS groups were not run.

The floorplan and scan check passes the placed and the clocked top, but
fails chain 23 after routing: its ``scan_in[23]`` net runs from the south
edge to the AXI slave in the north band through nine buffers, one more than
the check follows.
