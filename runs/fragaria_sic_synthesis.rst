Top synthesis
=============

The top was first synthesized from its committed RTL with both partitions
as black boxes, at the slow corner with the functional constraints (run 3):
6,258 cells and 2,398 registers, 1,072.6 um2, under the planned 10,000 cells
of its own. Slack at the partitions' pins was not judged, because the black
boxes have no timing view at synthesis.

The synthesis report's worst slack, with ideal clocks and wires by fan-out
before repair, was -178 ps, on the path from the ``coef_valid`` port into
the coefficient port's FIFO count (``u_coefficient.space``). Synthesis' own
estimate of the layout met the clock with 18 ps to spare.

This run predates the leakage price on SLVT cells; the top then had 0.3%
SLVT cells.
