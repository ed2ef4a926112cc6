Slice power at full-scale traffic
=================================

Release 1.1's final slice drew 21.43 mW on the full-scale estimate bench
against its 19.5 mW goal, and the final block 105.51 mW against 100 mW. The
breakdown (Power breakdown, Full-scale traffic) put 11.7 mW in the two
SRAMs, of which the limits fix 6 mW, 5.2 mW in the multipliers and their
coefficient multiplexers, 3.2 mW in registers, 1.3 mW in the clock tree and
0.9 mW in repair buffers, almost all of them in front of the multiplier
partial product registers. The SRAM model charges each clock edge, and the
SRAM gate opens only for an access, so every read saved is worth
2.69 pJ, 82.6 uW a frame-rate read, and 0.165 mW a slice for a word that
both SRAMs need not read. The slice's utilization had to stay within 49% to
51% with its outline fixed.

Each change was judged on a trial layout of the final slice, built by the
project's flow from synthesis to GDS in a folder of its own, with the flow's
own setup slack, the floorplan check's utilization at placement, the SLVT
check on the routed netlist and sign-off's power check (``signoff run
--only power``) on the estimate bench of commit 72d87af, which the
full-scale bench has since replaced. The trials were not numbered runs, and
each names its RTL below.

========== ===================================================== ======= ======= ====== ========
trial      RTL                                                   mW      util.   setup  SLVT
========== ===================================================== ======= ======= ====== ========
s0         commit 5aa72a6 (release 1.2's function)               21.61   49.8%   +28.6  4.8%
s2         s0 with the tree's slew aim at 55 ps                  21.56           +27.4  4.7%
m1         paired partial products                               20.86   47.8%*
m2         m1 and 10 kept words                                  19.45   52.5%
k6         m1, operand lag of 2 cycles, 6 kept words             19.63   49.3%   +8.4   20.4%
k8         the same with 8 kept words                            19.34   50.2%   +18.4  23.4%
k9         9 kept words and gated pin registers (commit 8e341fc) 19.01   50.9%   +8.8   22.3%
p1         k9 and a gated position register                      19.02   51.4%   +21.3  21.9%
p2         p1 with 8 kept words                                  19.39   50.8%   +27.1  19.4%
q8         p2, operands multiplied from the pin register         19.15   49.7%   +22.9  28.1%
q9         q8 with 9 kept words                                  19.05   51.2%   +16.8  15.5%
r8         q8, coefficients registered after selection           18.11   46.3%   +32.6  2.7%
r16        r8 with 16 kept words (commit c685d44)                16.97   49.9%   +31.6  2.4%
========== ===================================================== ======= ======= ====== ========

\* from the placed area (4,268 against 4,443 um2), not the floorplan check.

The paired partial products saved 0.75 mW of register and clock power
(408 flops a slice fewer) but made the multiply stage a sum of two partial
products behind an 18-way coefficient multiplexer. Timing repair answered
with SLVT cells, up to 28.1% of the slice in q8, over the specification's
28%, and with larger cells, which kept the area up. The multiplexer's path
in k9 ran from ``u_buffer_a.position`` through five levels of AND-OR to the
multiplier array, with the position register 64 ps later in the tree than
the gated partial product registers that it fed.

Registering the selected coefficients gave the multiply stage its own
cycle. The slice then needed 22% fewer cells at placement (18,182 against
22,202 in q8), its SLVT share fell to 2.7% and its setup slack rose to
+32.6 ps, and utilization fell to 46.3%, under the band. That room was spent
on kept words, each of which saves 0.165 mW and costs about 0.4 points of
utilization: 14 gave 48.9%, 18 gave 50.5%, and 16 gave 49.9% in the final
revision and 49.0% in the base. The final slice then drew 16.97 mW on the
estimate bench, 2.5 mW inside its goal.

Rejected: a lighter clock tree (s2, 0.05 mW, too little to pursue); the operand lag of three cycles for control as well as data,
which would have fed the position register from the pins; and a full cache
of the set, which the area does not allow. With the set in use switched in
every frame every word is read again, which was estimated here at about
2.6 mW a final slice and measured later at 3.2 mW (Power with set
switches); the integration notes give that case.

The first sign-off runs of the committed RTL found three faults that the
trials did not show. At the top, sign-off's rtl check could not pair the
operand select's lag registers, which were arrays of stages, with their
netlist names, and left 77 registers and 288 slice inputs unproved; packed
vectors of stages passed it. In the base slice, the gated pin registers of
``op_data`` and ``cw_`` moved the mean clock arrival of the port registers,
so that ``sweep_end[1]`` arrived 46.9 ps after it, against 45.2 ps allowed::

   fail port_skew/func/SS/core_clk: 0.04688 ns (at most 0.04521), sweep_end[1]$_SDFF_PP0_/CLK at 0.2628, mean 0.216; 4 of 250 port registers over

Those pin registers are clocked without a gate again, as in release 1.2,
which gives back about 0.1 mW of the saving.

Flat timing then missed hold at FF on the top's inputs, by up to 7.3 ps in
functional and 14.5 ps in shift mode (``scan_in[20]``, ``core_rst_n``,
``coef_data``, and ``rx_in_data`` into slice 2 in the base revision). Flat
timing launches the inputs from the register nearest the mean clock arrival
over the whole hierarchy, and the slices' gated coefficient slots, early in
their trees, had put that register 29 ps ahead of the top's own (10 to 12 ps
before)::

   FAIL margin shift FF: s_axi_* coef_* need 29.0 ps against 15 ps taken in the top's ECO, hold wns -5.5 ps on them

The top's ECO now repairs every data input as if it came 35 ps earlier in
both modes, and flat timing passes with +6.2 ps of hold at FF; the final
top's flow setup slack fell from +79.5 to +52.7 ps with about 1,200 more
hold buffers. A narrower set of inputs would have cost less; it was left for
a later release.

The release run's full-scale figures, on the full-scale bench, are in
runs/full_scale_table.rst and the README.
