Release 1.2
===========

Release 1.2 of both revisions is commit ab430c5, the commit of the clean
``make signoff`` below. It changes release 1.1 (0c0250a) in metal alone:
RX out saturates symmetrically to -2047..2047, and ``STATUS`` reads
``METAL_REVISION`` as 1 in bits 15:12 (specification, section Release 1.2).
The run builds release 1.1's layouts of every level from the same scripts,
changes the slice and the top on spare gates and wiring, and signs off what
release 1.2 ships: the changed slice and top, and the reference unit as
released. Later commits change the documents, the run records and the
generated integration tables, and no input of a layout stage or of a
sign-off run.

Sign-off run
------------

The repository was cloned into an empty folder beside the locked limits,
with ``build/`` a link to an empty folder, and the whole sign-off was run in
one piece with four threads a tool:

::

   make signoff THREADS=4 SIGNOFF_FLAGS=--release

It started at 04:41 and wrote its last line at 05:52 (1 hour and 11 minutes),
``make signoff: 51 passed, 0 failed``. Both revisions ran side by side at every step: the
synthesis of all levels, the layouts (in each revision the two partitions
side by side), the whole sign-off runs (in each revision the reference unit
and the changed slice side by side, then the changed top) and the project's
checks. The largest process of a whole sign-off run held under 5 GB in the
runs watched during development, so up to four ran at once on the
machine's 47 GB without a shared lock; release 1.1's run,
one level at a time, took 1 hour and 57 minutes.

Every whole sign-off run applied the release bars (``signoff run
--release``), under which nothing may be open; ``tb/pending`` is empty. The
runs compared their figures with ``runs/signoff.csv``: the changed levels'
rows were recorded by runs 102 to 105 on release 1.1's layouts and, for the
tops' block power, by ``--only power --record`` on the layouts of a first
release run of 519119a (``runs/metal_change.rst``); the reference unit's
are release 1.1's. Every record check passed, and every figure equals its
record.

The summary that ``make signoff`` wrote (``build/signoff-summary/summary.txt``):

========================================== ================= =================
item                                       base              final
========================================== ================= =================
layout of each level to GDS and views      PASS (3)          PASS (3)
change in metal of the slice and the top   PASS (2)          PASS (2)
whole sign-off run of each shipped level   PASS (3)          PASS (3)
flat timing, and its planted faults        PASS, PASS        PASS, PASS
scan shift through every chain, each level PASS (3)          PASS (3)
four-state run after reset                 PASS              PASS
coefficient reset bench                    PASS              PASS
unit benches                               PASS              PASS
release 1.2 bench, all twelve runs         PASS              PASS
floorplan check of each level              PASS (3)          PASS (3)
SLVT share of each level                   PASS (3)          PASS (3)
release 1.2 bench with planted faults                        fails, as planted
revision comparison of each level                            PASS (3)
revision comparison of a moved SRAM                          fails, as planted
========================================== ================= =================

Sign-off figures
----------------

The verdicts of the six runs, as the sign-off command printed them:

::

   SIGNOFF PASS canceller_slice-metal-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS reference_unit-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fragaria_sic-metal-base: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS canceller_slice-metal-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS reference_unit-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fragaria_sic-metal-final: 32 passed; not applicable: antenna, rebuilt

Slack is sign-off's worst over both modes, setup at SS and hold at FF, with
5% OCV and 27 ps and 8 ps of uncertainty. Power is at the typical corner on
the bench's workload, the top's with each partition at its own run's
figure. Release 1.1's figures (runs 96 to 101) are in brackets where they
differ.

=============== ======== === ============= ============ ===== ============= ======= =========
level           revision run setup         hold         IR    power         cells   cell area
                             ps            ps           drop  mW                    um2
=============== ======== === ============= ============ ===== ============= ======= =========
canceller_slice base     106 +39.1 (+39.2) +12.1        0.09% 16.35 (16.34) 21,707  3,189.7
reference_unit  base     107 +32.5         +11.6        0.10% 15.76         11,484  1,810.7
fragaria_sic    base     108 +91.2 (+90.2) +6.3         0.16% 83.89 (83.85) 10,248  1,713.7
canceller_slice final    109 +35.7         +6.5 (+7.0)  0.10% 19.07 (19.05) 22,343  3,281.2
reference_unit  final    110 +39.6         +10.5        0.11% 15.97         13,274  2,073.3
fragaria_sic    final    111 +62.5 (+93.7) +7.6         0.15% 95.64 (95.57) 12,599  2,121.0
=============== ======== === ============= ============ ===== ============= ======= =========

Every level meets its power goal (19.5, 19.0 and 100.0 mW). The change
adds at most 0.07 mW to a level.

The change
----------

The frozen check of each changed level compared its final layout with
release 1.1's of the same revision:

=============== ======== ===== ======= ===== ======= ===== ============ ======================
level           revision added removed moved resized nets  layers held  spare gates used, left
                                                     drawn
=============== ======== ===== ======= ===== ======= ===== ============ ======================
canceller_slice base     0     0       0     0       103   V4, M5       47, 103
canceller_slice final    0     0       0     0       103   none         44, 116
fragaria_sic    base     0     0       0     0       6     V4 to M7     3, 67
fragaria_sic    final    0     0       0     0       6     V4 to M7     3, 87
=============== ======== ===== ======= ===== ======= ===== ============ ======================

Base layers, placement, clock tree, ports, pins, pin order and outline are
release 1.1's in all four, and so is every layer that the table lists as
held. The change draws on M1 to M4 in the base slice and the tops, and on
M1 to M5 in the final slice, where the nets that the detectors read or
rewire run on M5 (``runs/metal_change.rst``). No spare flop is used. The
equivalence check proved each changed netlist equal to the patched RTL,
synthesized, and the rtl check to the patched RTL itself; the top's faults
check planted the two faults of ``tests/cases/metal_faults`` (chain b's Q
keeping -2048, ``METAL_REVISION`` reading 0), and the bench failed on each.

The worst setup path at SS and hold path at FF through the new gates, timed
by ``make paths-metal-LEVEL`` on the runs' own parasitics of that corner:

=============== ======== ================================================== ======== ======= ===
level           revision path                                               check    slack   run
                                                                                     ps
=============== ======== ================================================== ======== ======= ===
canceller_slice base     ``crossing[39]`` to ``rx_out_data[36]``            SS setup +304.1  106
canceller_slice base     ``crossing[0]`` to ``rx_out_data[0]``              FF hold  +48.5   106
canceller_slice final    ``crossing[19]`` to ``rx_out_data[12]``            SS setup +122.7  109
canceller_slice final    ``crossing[36]`` to ``rx_out_data[36]``            FF hold  +42.0   109
fragaria_sic    base     ``u_axi.in_reset`` to ``complete_rdata[12]``       SS setup +119.3  108
fragaria_sic    base     ``request_write`` to ``complete_rdata[12]``        FF hold  +109.4  108
fragaria_sic    final    ``request_address[8]`` to ``complete_rdata[12]``   SS setup +85.4   111
fragaria_sic    final    ``request_address[0]`` to ``complete_rdata[12]``   FF hold  +110.5  111
=============== ======== ================================================== ======== ======= ===

Sign-off's own report of the final top lists the setup path to
``complete_rdata[12]`` at +101.1 ps. The final top's worst setup path,
+62.5 ps against +93.7 ps in release 1.1, runs from ``request_address[8]``
to ``complete_rdata[2]``: the decode of a local ``STATUS`` read, which every
``STATUS`` bit uses, now also carries the branch of about 70 um to the
spare AO22.

Worst paths
-----------

Each level's worst setup path at SS and hold path at FF, from the runs'
timing reports (slack in ns):

=============== ======== ===== ====== ==================================================================================
level           revision check slack  path
=============== ======== ===== ====== ==================================================================================
canceller_slice base     setup 0.0391 ``g_lane[0].u_lane_a.product_i[0]`` to ``u_accumulator_a.accumulator_i[23]``
canceller_slice base     hold  0.0121 ``g_lane[2].u_lane_b.partial_ii_low[1]`` to ``partial_iq_low[3]``
reference_unit  base     setup 0.0325 ``u_filter.operand_taps[2]`` to ``u_filter.product_q[22]``
reference_unit  base     hold  0.0116 ``u_filter.filtered[10]`` to ``u_delay_line.memory_address[9]``
fragaria_sic    base     setup 0.0912 ``rx_in_strobe`` to ``u_slice0``
fragaria_sic    base     hold  0.0063 ``u_window.g_staging[2].value[17]`` to ``u_window.write_high[11]``
canceller_slice final    setup 0.0357 ``g_buffered.u_buffer_a.position[6]`` to ``g_lane[1].u_lane_a.partial_qi_low[11]``
canceller_slice final    hold  0.0065 ``rx_in_data[26]`` to ``u_receive.sample[26]``
reference_unit  final    setup 0.0396 ``u_filter.operand_history[13]`` to ``u_filter.product_i[44]``
reference_unit  final    hold  0.0105 ``tx_ref_data[136]`` to ``frame_data[136]``
fragaria_sic    final    setup 0.0625 ``u_axi.request_address[8]`` to ``u_registers.complete_rdata[2]``
fragaria_sic    final    hold  0.0076 ``u_window.write_low[3]`` to ``u_window.g_order[0].g_tap[0].g_stream[4].value[1]``
=============== ======== ===== ====== ==================================================================================

Flat timing
-----------

Flat timing across the hierarchy, from the final netlists and the runs'
parasitics of every shipped level, passed in both modes at both corners,
with the figures of release 1.1:

======== ============ ============ ============ ============== ===================== =========
revision setup at SS  hold at FF   hold at FF   core_clk skew  core_clk insertion    registers
         func         func         shift        SS / FF        mean, SS / FF
======== ============ ============ ============ ============== ===================== =========
base     +27.3 ps     +6.3 ps      +4.1 ps      37.0 / 33.2 ps 396.9 / 243.7 ps      16,553
final    +35.6 ps     +5.3 ps      +1.3 ps      41.1 / 30.3 ps 396.8 / 240.9 ps      18,244
======== ============ ============ ============ ============== ===================== =========

In shift mode the AXI and coefficient inputs needed 10.2 ps (base) and
10.1 ps (final) at FF, 10.6 and 9.9 ps at SS, of the 15 ps that the top's
ECO takes, with 13.4 and 14.3 ps of hold on them at FF. The flat check
failed, as planted, with ``axi_clk`` removed, with 904 ps more setup
uncertainty and with the early reference of those inputs moved 50 ps.

The project's other checks: SLVT cells are 4.0% of the final slice's 22,343
cells, 1.4% of the reference unit's 13,274 and 3.3% of the block's 115,245;
utilization at placement is 49.2% in the final slice and 52.6% in the final
reference unit; scan shift passed through all 24 chains of the changed
netlists in both revisions, with the spare flops left out; the four-state
run found no control output unknown in 444 cycles after reset; the
coefficient reset bench passed 43 experiments in each revision, also with
40-cycle resets and from three random start states; the release 1.2 bench
passed all twelve runs on the patched RTL in both revisions, and failed on
each planted fault.

Hand-off
--------

``make handoff`` was run from the release run's build: its checks of
planted faults failed as planted, the views of both revisions were written
from the changed slice and top and the released reference unit, and the
comparison of the two revisions found identical outlines, pins, macro places
and supply grids at every level (15 items). ``make compare-liberty``
matched every level's model with its routed layout in both revisions, the
largest difference being 1.4 ps at SS and 0.8 ps at FF (the final top), as
in release 1.1. The generated tables of the integration notes were written
again from this run (``make integration-notes``).

What went unchecked
-------------------

* The power estimate with full-scale coefficients (integration notes) was
  made on release 1.1's layouts, not on release 1.2's; the change adds at
  most 0.07 mW on the bench's workload.
* Antenna rules do not exist for the kit and were not checked, as before.
  Paths through the SRAMs and every power and IR figure rest on the SRAM's
  typical-only view and are estimates.
* The paths through the new gates above are the router's timer on the
  runs' parasitics, not sign-off's own reports, which list only each
  group's worst paths.
