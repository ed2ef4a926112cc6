Recorded figures for release 1.1
================================

One ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` at commit 584c23f
built both revisions and ran every level's whole sign-off run with
``--record`` (runs 90 to 95), flat timing and its planted faults, scan shift
through every chain, the four-state run, the coefficient reset bench, the
unit benches, the floorplan and SLVT checks and the revision comparison:
44 items passed and none failed. Its ``build/`` held the layouts of the run
before, and only the stages whose inputs had changed ran again. Every level
gave ``SIGNOFF PASS``, and ``runs/signoff.csv`` holds the recorded figures.
The release run from an empty ``build/`` with the release bars has not been
made yet.

==================== ======== ======== ======== ======== ======== ======= ============ ============
level                revision setup    hold     power    IR drop  cells   cell area    utilization
==================== ======== ======== ======== ======== ======== ======= ============ ============
``canceller_slice``  base     +39.2 ps +12.1 ps 16.34 mW 0.09%    21,707  3,189.7 um2  48.8%
``reference_unit``   base     +32.5 ps +11.6 ps 15.76 mW 0.10%    11,484  1,810.7 um2  50.0%
``fragaria_sic``     base     +90.2 ps +6.3 ps  83.85 mW 0.16%    10,248  1,713.7 um2
``canceller_slice``  final    +35.7 ps +7.0 ps  19.05 mW 0.10%    22,343  3,281.2 um2  49.2%
``reference_unit``   final    +39.6 ps +10.5 ps 15.97 mW 0.11%    13,274  2,073.3 um2  52.6%
``fragaria_sic``     final    +93.7 ps +7.6 ps  95.57 mW 0.15%    12,599  2,121.0 um2
==================== ======== ======== ======== ======== ======== ======= ============ ============

Setup is the worst at SS and hold the worst at FF over both modes. Power is
at the typical corner on the bench's workload, the top's with each partition
at its own run's figure. Cells and cell area are the level's own placed
cells. Utilization is the floorplan check's, at detailed placement (the
final revision's targets are 50% and 52%, each within 1 point).

Flat timing of the whole block passed in both modes at both corners: setup
+27.3 ps (base) and +35.6 ps (final) at SS, hold +4.1 ps (base) and +1.3 ps
(final) in shift mode at FF, the functional hold +6.3 and +5.2 ps. The
``core_clk`` skew over every register of the block was 37.2 ps (base) and
41.1 ps (final) at SS. SLVT cells are 3.3% of the final revision's 115,245
cells. Scan shift passed through all 24 chains in both revisions, with 164
spare flops left out in the final revision.

Worst paths
-----------

Setup at SS and hold at FF in the functional mode, from each run's timing
reports.

``canceller_slice``, base::

   setup  g_lane[0].u_lane_a.product_i[0] -> u_accumulator_a.accumulator_i[23]      +39.2 ps
          (the accumulator's carry chain of full adders)
   hold   g_lane[2].u_lane_b.partial_ii_low[1] -> g_lane[2].u_lane_b.partial_iq_low[3]   +12.1 ps

``canceller_slice``, final::

   setup  g_buffered.u_buffer_a.position[6] -> g_lane[1].u_lane_a.partial_qi_low[11]  +35.7 ps
          (the coefficient buffer's slot select into the partial products)
   hold   rx_in_data[26] -> u_receive.sample[26]                                       +7.0 ps

``reference_unit``, base::

   setup  u_filter.operand_taps[2] -> u_filter.product_q[22]                          +32.5 ps
   hold   u_filter.filtered[15] -> u_frame_control.delay_used[5]                      +11.6 ps

``reference_unit``, final::

   setup  u_filter.operand_history[13] -> u_filter.product_i[44]                      +39.6 ps
   hold   tx_ref_data[136] -> frame_data[136]                                          +10.5 ps

``fragaria_sic``, base::

   setup  rx_in_strobe -> u_slice3 (the slice's RX strobe pin)                        +90.6 ps
   hold   u_registers.complete_rdata[14] -> u_axi.s_axi_rdata[14]                     +7.2 ps
          (the level's worst, +6.3 ps, is in another path group)

``fragaria_sic``, final::

   setup  tx_ref_strobe -> u_reference (the reference unit's TX strobe pin)          +93.7 ps
   hold   u_registers.complete -> u_axi.s_axi_awready                                +11.1 ps
          (the level's worst, +7.6 ps, is in another path group)

Release 1.0's worst base slice paths were the lane's ``product_q`` into
``accumulator_q`` through a ripple chain of 16 full adders (+33.1 ps at SS)
and the coefficient buffer's ``position`` register into the lanes'
``partial_ii_high`` (+39.5 ps). Both path kinds are still the slice's worst.
