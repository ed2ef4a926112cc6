Reference unit synthesis
========================

The reference unit was first synthesized from its committed RTL at the slow
corner with the functional constraints (run 2): 9,118 cells and 2,279
registers, under the planned 18,000 cells. The unit's logic is one shared
filter datapath and one basis former, so its size follows from the
function and not from a sizing parameter.

After the leakage price on SLVT cells was set for the slice (see the slice's
record), both revisions were synthesized again (runs 7 and 8). The final
revision adds the fifth-order basis under a generate on the number of
orders, 1,142 cells and 235 registers more than the base.

=== ======== ============= ====== ========= ======== ===== ===== =====
run revision leakage price cells  registers area um2 LVT   RVT   SLVT
=== ======== ============= ====== ========= ======== ===== ===== =====
2   base     default        9,118     2,279  4,147.8 14.9% 74.2% 10.9%
7   base     0.15           9,208     2,279  4,158.5 19.0% 75.6%  5.5%
8   final    0.15          10,350     2,514  4,330.2 20.9% 76.0%  3.1%
=== ======== ============= ====== ========= ======== ===== ===== =====

Area includes the four SRAMs (2,751.9 um2 by their Liberty view). The
latest paths run through the filter's products
(``u_filter.operand_history`` into ``u_filter.product_*``).
