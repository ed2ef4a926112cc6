Top back end on the routed partition views
==========================================

The routed partitions brought abstracts and timing views with their clock
trees. A slice's ``core_clk`` pin now loads the top with 2.8 fF and carries
an insertion delay of 204 to 303 ps at the slow corner (162 to 236 ps at the
reference unit). The slice's outline became 155.8 x 55.1 um, so the top was
planned again from its floorplan: 177.1 x 337.2 um, 1.90 times as tall as
wide. Global routing of the top uses 8.1% of the M7 tracks and 5.8% of all,
with no overflow.

The tree builder balanced the top's 2,466 ``core_clk`` registers against the
partitions' internal registers: the partitions' clock pins are reached at
191 to 272 ps and the top's registers at 474 to 509 ps at the slow corner
(267 to 287 ps at the fast one), after routing. The ``axi_clk`` root took
ten delay buffers to meet the 73 ``core_clk`` registers that share paths
with the AXI slave (548.4 against 545.0 ps).

Run 29 repaired hold after the clock tree, at global route and in the ECO
round, each on its own estimate of the wires. It inserted 3,400 hold
buffers, and their delay on the RX out ports left 1.1 ps of setup slack::

   Startpoint: u_slice3 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: rx_out_data[159] (output port clocked by core_clk)
     501.28  708.51 v u_slice3/rx_out_data[15] (canceller_slice)
      57.83  766.34 v wire8652/Y (BUFx3_ASAP7_75t_R)
      30.35  796.69 v output3667/Y (BUFx3_ASAP7_75t_R)
      25.29  821.98 v hold8131/Y (BUFx6f_ASAP7_75t_R)
      27.78  849.77 v hold8132/Y (BUFx6f_ASAP7_75t_R)
               1.08   slack (MET)

On the extracted wires of the same layout without any hold repair, only 229
endpoints missed hold, and none of them at an RX out port: the input ports
of the coefficient word (59, down to -62 ps, against the mean arrival with
the early derate), the scan inputs along the window's shift chains (113,
down to -14 ps), the AXI inputs and the paths between the two clocks. Hold
is now repaired only in the ECO round, on extracted wires (run 30), and the
repair of slews at global route also takes ``scan_en``, whose case analysis
had hidden a slew of 335 ps at the staging registers from it.

======================================= ============ ============
figure                                  run 29       run 30
======================================= ============ ============
setup WNS, flow, both corners           1.1 ps       44.9 ps
hold WNS, flow, both corners            10.2 ps      5.0 ps
hold buffers                            3,409        2,278
top cells                               14,096       12,564
setup WNS, sign-off                                  83.5 ps
hold WNS, sign-off                                   4.7 ps
======================================= ============ ============

Run 30 passes sign-off's placement, grid, electrical, slack, routing,
macros and clocks groups, with the partitions timed by their views.

The slice's RX out pins have an output slew of about 100 ps even unloaded
and 11 fF of their own, and the repair of slews puts a second buffer on
each of them beside the slice; a stronger driver at the slice's pin would
give those ports about 50 ps.
