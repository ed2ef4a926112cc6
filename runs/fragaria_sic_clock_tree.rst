Top clock tree, first whole sign-off and the final revision
===========================================================

The first whole sign-off run of the top was made on run 30, with the
partitions timed by their routed views. It passed the lock, size, design,
equivalence, RTL, crossings, placement, grid, routing, parasitics, corners,
slack (95.6 ps of setup, 4.5 ps of hold), electrical, clocks, SDC,
constrained, exceptions, DRC, mutants and goals groups. It failed these::

   fail unread_input: 21 unread inputs not listed under [[allow]] what = "unread_input": coef_data[59], ...
   fail wells: 60 n-wells reach no tap (fill every row): 65.533,137.706 um, ...
   fail run/test=reset_length: BENCH FAIL (1 errors), after: ERROR cycle 749: rx_out_data changed without rx_out_strobe
   fail final/test=workload: fails from seed1, seed2, seed3: ... ERROR cycle 1: rx_out_data changed without rx_out_strobe
   error run: macro.report: there is no file build/signoff-runs/reference_unit/report.json

The unread inputs are the five reserved bits of the coefficient word and
the upper half of the AXI write data, which no register takes. The n-wells
without a tap lie in the reference unit, in the rows of the pin-access
channel between its two pairs of SRAMs. The power, IR drop and levels
groups wait for the partitions' own whole runs, and the record group for a
recorded run. None of these comes from the top's layout.

The partitions' views were then written again (run 39 is the top on them),
and flat timing of the three levels' final netlists and parasitics, taken
from the flow, missed hold in the shift mode at the fast corner::

   FAIL flat shift FF: setup wns 5645.8 ps, hold wns -3.7 ps

The path leaves an AXI register whose clock came at 216 ps, against a mean
arrival over the whole block at a slice register of 274 ps. The top's tree
was RVT and the partitions' trees are LVT: balanced at the slow corner, the
two scale apart at the fast one, and the AXI slave's delay chain most of
all. The top's tree is now LVT too (run 40), and flat timing passes in both
modes at both corners, with 26.9 ps of setup inside the slices and 6.0 ps
of hold.

===================================== ========== ========== ==========
figure                                run 39     run 40     run 41
===================================== ========== ========== ==========
revision                              base       base       final
tree                                  RVT        LVT        LVT
latest register arrival, built tree  510 ps     410 ps     451 ps
hold buffers                          1,808      1,332      2,382
top cells                             11,855     11,322     14,563
setup WNS, flow                       62.5 ps    63.4 ps    98.2 ps
hold WNS, flow                        6.3 ps     6.0 ps     5.3 ps
setup WNS, sign-off                   69.1 ps    74.4 ps
hold WNS, sign-off                    6.3 ps     5.9 ps
flat hold WNS, shift, fast corner     -3.7 ps    6.0 ps
===================================== ========== ========== ==========

Sign-off figures above come from its slack, electrical, clocks, routing,
placement, grid and macros groups, which both base runs pass; the final
revision was not yet given to sign-off. Run 41 has the base revision's
outline, pins and partition places: its DEF equals the base's in the die
area, in all 804 signal pins and in the five partitions' places and
orientations.
