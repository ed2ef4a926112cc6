Input hold margin of the top by class
=====================================

The top's ECO repairs hold with the partitions as timing views, so it counts
the input budgets from the register nearest the mean clock arrival over the
top's own registers. Flat timing launches the same inputs from the register
nearest the mean over every register of the hierarchy, which it picks before
the parasitics are read. Since release 1.3 the slices' gated coefficient
slots sit early in their clock trees, and flat timing's register lies up to
30 ps ahead of the top's at FF in the final revision (about 11 ps in the
base). Release 1.3 therefore repaired every data input (since commit 2f96f50) as if
it came 35 ps early in both modes. On the final top that cost setup slack,
which fell from +79.5 to +52.7 ps, and added about 1,200 hold buffers (Slice
power at full-scale traffic).

Each class of inputs now takes its own margin in each mode, derived from the
need measured on release 1.3's layouts. All figures below come from builds
at commit 618a313 with this ECO, made from release 1.3's build (commit
c885484). Only the top's ECO stage and what follows it were redone, in both
revisions, and the partitions, their sign-off outputs and the top's stages
up to routing are release 1.3's. A second run of the ECO gave the same DEF,
bit for bit.

Need by class
-------------

For every input port, the hold slack that the ECO's timer reads on the top
(release 1.3's final database, its own extraction, both corners, nominal
constraints) was set against flat timing's hold slack from the same port.
The largest gap over a class's ports is the class's need. The repair pads
every end to the hold margin of 8 ps over the taken margin, so flat timing
keeps at least 8 ps plus the margin less the need. Each margin is the need
of the final revision at FF less 8 ps plus 5 ps, rounded up. The base
revision needs up to 20 ps less and takes the same margins.

============== ===== ======== ============ ====== ============ ======
class          ports clock    need, func   margin need, shift  margin
                              final (base) func   final (base) shift
============== ===== ======== ============ ====== ============ ======
``tx_ref_*``   193   core_clk 20.1 (12.2)  18     26.4 (10.8)  24
``rx_in_*``    193   core_clk 20.7 (12.4)  18     27.1 (11.1)  25
``coef_*``     65    core_clk 26.9 (14.7)  24     33.2 (13.4)  31
``core_rst_n`` 1     core_clk 24.4 (14.9)  22     30.8 (13.6)  28
scan 0 to 22   23    core_clk 22.9 (14.0)  20     29.2 (12.7)  27
``s_axi_*``    65    axi_clk  2.1 (1.5)    0      29.2 (11.5)  27
``axi_rst_n``  1     axi_clk  3.6 (5.2)    1      30.8 (15.2)  28
scan 23        1     axi_clk  1.2 (1.3)    0      28.4 (11.3)  26
============== ===== ======== ============ ====== ============ ======

Needs and margins are in ps, and the clock is that of the functional mode.
Shift mode times every input on ``scan_clk``. The need of a class splits
into the gap between the two reference registers of its clock (22.5 ps for
``core_clk``, 0.3 ps for ``axi_clk`` and 29.0 ps for ``scan_clk``, final at
FF) and the gap between the two timers on the class's paths. That second
part adds up to 4.4 ps on the inputs captured at the top and takes up to
2.6 ps off those captured in the partitions. The AXI inputs need almost
nothing in the functional mode, since ``axi_clk`` reaches only the top's
registers.

At SS the gaps of the functional mode are up to 7 ps wider than at FF, but
every class keeps more than 30 ps of flat hold slack there, so FF decides.

Results
-------

The figures before are release 1.3's (runs 122 and 123, and its flat timing
reports). Sign-off's figures after come from ``signoff run --only
slack,electrical`` on the rebuilt tops, which passed both checks, and flat
timing ran on their outputs with the partitions' sign-off outputs of release
1.3.

================================== ========= ========= ========= =========
figure                             base 1.3  base      final 1.3 final
================================== ========= ========= ========= =========
sign-off setup slack, func SS      +69.7     +88.5     +52.7     +57.0
sign-off hold slack, FF            +6.2      +6.2      +6.1      +6.1
flow setup slack after the ECO     +67.1     +85.7     +52.7     +55.3
flow setup slack at finish         +68.7     +87.3     +44.9     +47.6
hold buffers inserted by the ECO   1,192     800       1,255     1,072
hold buffers in the final netlist  1,195     803       1,271     1,088
top cells                          11,078    10,686    13,484    13,301
top cell area, um2                 1,790.8   1,762.5   2,201.6   2,186.8
flat hold slack, func FF           +6.2      +6.3      +6.2      +6.2
flat hold slack, func SS           +26.3     +26.3     +26.0     +26.0
flat hold slack, shift FF          +6.2      +6.3      +6.2      +5.8
flat hold slack, shift SS          +26.3     +26.3     +26.0     +26.0
================================== ========= ========= ========= =========

Slack is in ps. The flat setup slack did not move (func SS +27.3 ps base,
+37.0 ps final). The final top's setup path is now ``coef_valid`` into
``u_coefficient.coef_ready``, through two hold buffers that the coefficient
class's shift margin asks for. The ``tx_ref_strobe`` path that limited release
1.3 lost its hold buffer and has +80.4 ps.

Flat hold slack by class, release 1.3 and now, in ps:

============== ============= ============= ============= =============
final          func FF       func SS       shift FF      shift SS
============== ============= ============= ============= =============
``tx_ref_*``   25.6, 13.1    81.5, 55.0    18.3, 5.8     84.6, 58.1
``rx_in_*``    22.7, 14.3    56.2, 31.7    15.4, 7.0     59.3, 34.8
``coef_*``     21.9, 15.0    69.0, 69.0    14.6, 7.8     72.1, 72.1
``core_rst_n`` 22.0, 18.1    99.2, 94.4    14.7, 10.8    102.3, 97.5
scan 0 to 22   24.2, 17.3    87.8, 73.2    16.9, 10.0    90.9, 76.3
``s_axi_*``    47.0, 43.6    111.5, 108.5  15.1, 11.7    69.5, 66.6
``axi_rst_n``  59.2, 59.2    123.5, 123.5  27.3, 27.3    81.6, 81.7
scan 23        112.5, 112.5  241.6, 241.7  80.6, 80.6    199.7, 199.8
============== ============= ============= ============= =============

============== ============= ============= ============= =============
base           func FF       func SS       shift FF      shift SS
============== ============= ============= ============= =============
``tx_ref_*``   33.6, 20.2    93.7, 68.7    35.2, 21.9    117.2, 92.2
``rx_in_*``    31.5, 20.8    77.2, 55.2    33.1, 22.4    100.7, 78.7
``coef_*``     33.3, 25.1    83.7, 81.4    34.9, 26.7    107.2, 104.9
``core_rst_n`` 33.1, 21.1    95.5, 70.1    34.7, 22.7    118.9, 93.5
scan 0 to 22   35.2, 24.1    108.8, 85.6   36.8, 25.7    132.3, 109.0
``s_axi_*``    60.6, 52.7    140.1, 122.4  37.5, 29.7    125.8, 108.2
``axi_rst_n``  70.0, 70.0    134.3, 134.3  46.9, 47.0    120.0, 120.1
scan 23        117.2, 117.2  257.6, 257.6  94.2, 94.2    243.3, 243.4
============== ============= ============= ============= =============

The hold buffers of the final netlist, by the inputs whose paths they lie on
(none lies on two classes):

=================== ========= ========= ========= =========
buffers on          base 1.3  base      final 1.3 final
=================== ========= ========= ========= =========
``tx_ref_*``        378       188       241       114
``rx_in_*``         241       95        7         3
``coef_*``          315       282       374       365
``core_rst_n``      1         0         2         1
scan 0 to 22        9         6         9         8
``s_axi_*``         192       172       202       161
register paths only 59        60        436       436
=================== ========= ========= ========= =========

Flat timing of the final revision in shift mode at FF reads::

   PASS flat shift FF: setup wns 5081.8 ps, hold wns 5.8 ps
   margin shift FF: scan_clk top alone, reference u_window.g_order[1].g_tap[0].g_stream[4].value[10]$_SDFF_PP0_/CLK at 244.7 ps early, 262.9 ps middle, mean 262.9 ps over 3229 registers
   margin shift FF: scan_clk hierarchy, reference u_slice0/g_buffered.u_buffer_b.g_slot[2].held[16]$_DFF_P_/CLK at 214.4 ps early, 231.5 ps middle, mean 240.8 ps over 20787 registers
   margin shift FF: tx_ref_* need 30.3 ps against 32 ps taken in the top's ECO (24 ps margin, 8 ps hold margin), hold wns 5.8 ps on them
   margin shift FF: coef_* need 30.3 ps against 39 ps taken in the top's ECO (31 ps margin, 8 ps hold margin), hold wns 7.7 ps on them

The gap of ``scan_clk`` reads 30.3 ps here against 29.0 ps on release 1.3's
layout, because the rebuilt top's register nearest its own mean is another
one.

Flat timing check
-----------------

The ECO keeps its margins in one table and its hold margin in one variable,
and flat timing reads both. In each mode it now reports every class with
the reference gap of its clock as the need, the margin and hold margin as
taken, and the class's hold slack. A class fails where the need exceeds what
was taken and its hold slack is negative. Before, the check covered one
group of inputs in shift mode and set the need against the margin alone,
without the hold margin that the repair adds to every end. The check fails
where the table, a row's ports, a margin or a clock's reference pin can't
be found.

``make check-flat-timing-bad`` failed as it must on the rebuilt tops of both
revisions. With the reference moved 50 ps earlier, the final revision gave::

   FAIL flat shift FF: setup wns 5081.8 ps, hold wns -44.2 ps
   FAIL margin shift FF: tx_ref_* need 80.3 ps against 32 ps taken in the top's ECO (24 ps margin, 8 ps hold margin), hold wns -44.2 ps on them

and with ``axi_clk`` removed::

   FAIL margin func SS: axi_clk is no clock of the func constraints

A copy of the ECO without its table and one with a row that matches no
port both failed flat timing (func, FF, final)::

   FAIL margin func FF: the top's ECO holds no table of input margins
   FAIL margin func FF: the ECO's row for rx_out_* gives no ports or no margin

Reference picked before the parasitics
--------------------------------------

Sign-off reads the parasitics before the constraints, so its reference
register is the one nearest the mean with real wires. Flat timing reads the
constraints first. Its register in the final revision at FF then sits 9.3 ps
ahead of the hierarchy's mean in shift mode (231.5 ps middle against
240.8 ps), and its early arrival is 214.4 ps where a register picked after
the parasitics has 222.6 ps. With the pick after the parasitics, the needs
of the final revision in shift mode at FF fall by about 8 ps (``coef_*``
33.2 to 25.0 ps, ``tx_ref_*`` 26.4 to 18.2 ps) and those of the functional
mode by about 2 ps.

A trial of the final revision took its margins from that measure, by the
same rule (up to 22 ps in the functional mode, 16 to 22 ps in shift). It
was not adopted, because flat timing as specified fails it.

============================================= ============ =======
figure                                        margins here trial
============================================= ============ =======
sign-off setup slack, func SS, ps             +57.0        +82.0
hold buffers inserted by the ECO              1,072        831
inputs' flat hold slack, shift FF, ps         +5.8         -2.1
the same with the pick after the parasitics   +14.1        +6.1
============================================= ============ =======

The trial gets back all of the setup slack that the final top had before
release 1.3's margin (+79.5 ps), so the 25 ps that it still gives up come
from the order in which flat timing reads its files. Picking the reference
after the parasitics would change the specification's account of flat
timing (Block ports), which this record leaves as it is.

Cause
-----

Flat timing's reference register is a gated coefficient slot of a slice in
every final case, in both modes at both corners
(``u_slice0/g_buffered.u_buffer_b.g_slot[2].held[16]`` in shift mode at FF).
In the base revision it is a register of another kind in every case, and
the needs are about 11 to 15 ps. Removing the cause would mean building the
slices' trees so that the gated slots are not early, which is a change to
the slice's clock tree and was not tried.

Not run
-------

No whole sign-off run was made of either top, and the partitions were not
rebuilt. The top's ``slack`` and ``electrical`` checks and flat timing are
the only checks of these layouts, beside the router's own count of 0
violations after the ECO. The needs come from one-off timing
sessions on release 1.3's databases, which are not part of the flow. The
margins rest on release 1.3's partitions and would have to be measured
again after any change to a partition's clock tree. The 46.08 MS/s variant,
whose slices differ, shares the ECO, but its tops were not built with these
margins. In shift mode at FF the
final revision now has 5.8 ps of flat hold on ``tx_ref_*``, under the 6.2 ps
of the rest of the block. At SS the derivation gives no bound, and only
the measured slacks above show that SS does not decide.

The need that flat timing prints is the reference gap of the class's clock
alone. It leaves out the gap between the timers, up to 4.4 ps, so a class
can miss hold while its need reads under what was taken. Flat timing's
hold check still fails it then. The check also takes the table as the
margins that the layout was built with, and finds a stale table only
through the hold slack.
