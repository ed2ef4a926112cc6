Canceller slice synthesis
=========================

The slice was first synthesized from its committed RTL with four lanes,
at the slow corner with the functional constraints (run 1). It came to
8,589 cells, well under the planned 22,000, and the plan sizes the slice by
the number of lanes. A trial with six lanes, in a scratch copy of the
package, gave 17,836 cells (run 4), and the RTL was then set to six lanes.

With six lanes, 31.8% of the cells were SLVT, over the limit of 28% of
cells. Synthesis priced the leakage of the lower threshold voltages at its
default, so its slack estimate bought speed with SLVT cells. A leakage
price of 0.15 (see the tools' README) brought the share to 12.7% with fewer
cells, and synthesis still estimated the clock as met after layout (run 5).
A price of 0.4 left 1% SLVT cells but took 19,611 cells.

=== ======== ============= ====== ========= ======== ===== ===== =====
run revision leakage price cells  registers area um2 LVT   RVT   SLVT
=== ======== ============= ====== ========= ======== ===== ===== =====
1   base     default        8,589     1,519  2,665.9 18.6% 62.9% 18.5%
4   base     default       17,836     2,938  3,912.7 20.1% 48.1% 31.8%
5   base     0.15          17,499     2,938  3,887.0 35.0% 52.3% 12.7%
6   final    0.15          17,562     3,134  3,949.9 33.5% 52.8% 13.7%
=== ======== ============= ====== ========= ======== ===== ===== =====

Area includes the two SRAMs (1,375.9 um2 by their Liberty view). The final
revision changes only the sweep length in the slice, so it adds 196
registers of sequencing and almost no logic.

The latest paths of runs 5 and 6 run through the partial products of the
two-stage complex multipliers (``g_lane[*].u_lane_*.partial_*`` into
``product_*``).
