Checks after global placement
=============================

Continuous integration takes the slice through global placement and fails
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply, and then proves that netlist equal to the
RTL. Each check was run once on a bad input made from a good run, and each
failed as it should.

=================================================== ============================================
bad input                                           result
=================================================== ============================================
``set_false_path -to`` a pin of no cell              fail: 1 constraint query matches nothing
``rx_out_*`` budget narrowed to ``rx_out_data*``     fail: 1 unconstrained endpoint (the strobe)
SRAM B moved onto SRAM A, status placed              fail: macro not fixed, overlaps SRAM A
VDD pin of one scan flop disconnected                fail: 1 supply pin off its net
one AND2 of the netlist changed to an OR2            fail: not equivalent
=================================================== ============================================

The same database and constraints without these changes passed all eight
checks after global placement, and the netlist was equivalent. The supply
grids are checked as drawn at this stage, since the cells are not yet on
their rows; a check of every cell's rails waits for detailed placement.

The bad inputs were made in a scratch folder and are not kept.
