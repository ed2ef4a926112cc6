Partition fixes after the first sign-off run
============================================

The first whole sign-off run of the routed base slice (run 31) passed setup
and hold in both modes at every corner, the clocks, DRC, LVS, routing and
equivalence. Of the checks that follow the layout, only electrical failed:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst g_buffered.u_buffer_a.g_slot[9].u_slot_gate.u_icg/SE 0.3224 ns (at most 0.32)
   fail port_buffers: 6 ports meet logic with no buffer or pad between: cw_valid, op_commit, op_first, op_last, op_read and 1 more

The constraints hold ``scan_en`` constant in each mode, so the flow's timer
never judged the slews of its tree, while sign-off does. Repairs of slew and
load now free ``scan_en`` while they run, and the ECO stage counts slew and
load violations the same way. Every port now gets a buffer at placement.
The bench, coverage, mutants, gate-level simulation, power and drop failed on
the RTL bench's own result, outside the layout.

With the port buffers (run 32) the clocks check failed at the typical corner:
18 clock pins over 60 ps, the worst 75.8 ps. Each SRAM had been hung on the
nearest leaf of the tree, and its clock pin loads 25 fF, which took that
leaf's 12 flops to 110 ps of slew at the slow corner. Each SRAM now has a
buffer of its own beside its pin, fed from the net that feeds that leaf. The
worst clock-pin slew in the flow's timing fell to 54 ps at the slow corner.

That run (run 33) ended 0.9 ps short of setup after the ECO round. The
buffer that clocks the prefetch buffer's position registers early stood by
those registers, so its long input wire loaded an upper net of the tree. It
now stands beside the driver of the net it takes, and the new clock nets are
routed before the last repair at global route, which now keeps 10 ps of
setup in hand (run 34).

=============================== ======== ======== ======== ========
figure                          run 31   run 32   run 33   run 34
=============================== ======== ======== ======== ========
setup at global route, ps       +2.8     +8.0     -37.2    +7.7
setup after the ECO stage, ps   +21.3    +13.6    -0.9     +22.4
hold after the ECO stage, ps    +9.4     +10.6    +11.2    +8.4
worst clock-pin slew, SS, ps                      54       53
=============================== ======== ======== ======== ========

The slice now has 22,847 cells without fill and taps, 8.7% SLVT, at 56%
utilization. The reference unit took the same changes (run 35) and routes at
+31.3 ps of setup and +10.2 ps of hold, with 11,214 cells, 1.9% SLVT and a
worst clock-pin slew of 52 ps at the slow corner. All figures here are the flow's own, with one extraction
for both corners.
