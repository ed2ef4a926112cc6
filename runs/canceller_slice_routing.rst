Canceller slice routing
=======================

The base slice was taken from placement through the clock tree, global and
detailed routing, fill and finishing (runs 23 to 27). Each stage from the
clock tree on times the slow and the fast corner in one session.

Band over the SRAMs
-------------------

The first global route of the slice (run 23), on the outline of 169.398 x
50.760 um, overflowed by 1,603 tracks on 1,220 gcell edges, all in the band
between the SRAMs and the north edge. The SRAMs block M1 to M4 and stand
flush with the south edge, so every net from west of SRAM A to east of SRAM B
crosses that band on M2 and M4. The router counted 284 such nets against 235
tracks at its 20% reserve (264 at 10%, and 18 edges still over with no
reserve at all):

.. code-block:: text

   [WARNING GRT-1285] 284 nets must cross the edge of the area from (0.0, 0.0)
   to (100.3, 50.8) um, but at these settings the router counts 235 tracks
   across it, so the route can't finish.

Most of them are needed by the function: the broadcast operands and the
coefficient write data reach both chains, and each RX chain enters on the
west edge and leaves on the east. The band was 7.6 um high. The floorplan now
sizes the core height for a band of 12 um over the SRAMs, which gives an
outline of 155.844 x 55.080 um at the same core area. Global routing of that
outline ends without overflow (one gcell edge over the reserve by one track,
with free tracks left), at 24% of the tracks.

Clock tree and the shared buffer position
-----------------------------------------

With an RVT tree (run 24) the insertion delay was 395 to 409 ps, and after
repair on the global routes 447 endpoints still missed setup, by up to
56.9 ps. An LVT tree (run 25) brought the insertion delay to 303 to 315 ps and
the miss to 45.2 ps. Restricting the clock to M4 and M5, a skew bound of
60 ps in place of 25, or letting the tree builder spend up to 60 ps of useful
skew did not help (-75.2, -58.7 and -45.2 ps): the builder saw no failing
path, because placement estimates do not show the detour round the SRAMs.

407 of the 408 failing endpoints start at one register, the prefetch buffer's
``g_buffered.position``, which selects the coefficient slot of both chains'
buffers in the cycle of the first multiplier stage. It sits by one SRAM and
drives the other chain's multiplexers round the SRAMs:

.. code-block:: text

   g_buffered.position[2]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)   402.91
   rebuffer4717/Y (BUFx2_ASAP7_75t_L)                           454.61
   rebuffer2502/Y (BUFx6f_ASAP7_75t_L)                          506.57
   ...
   g_lane[2].u_lane_b.partial_qi_high[16]$_DFF_P_/D            1190.18
   slack (VIOLATED)                                              -45.22

The global route stage now clocks such launching registers early where
their own inputs have the slack (run 26): after a first repair it takes the
registers that start failing paths, and for each leaf group puts a buffer on
a tree net that arrives early enough. Seven position registers moved, by
21 to 65 ps, and the slack at global route rose to +2.8 ps with hold met by
10.4 ps. A copy of the position register for each chain's buffer in the RTL
would remove the crossing from the path; it is asked of the RTL.

Routed result
-------------

=============================== ============= ============= =============
figure                          global route  routed        extracted
=============================== ============= ============= =============
setup WNS, ps (SS)              +2.8                        +21.3
hold WNS, ps (SS and FF)        +10.4                       +9.4
overflow, tracks                0
router violations                             0
=============================== ============= ============= =============

The ECO stage found nothing to repair on the extracted routes (setup 21.3 ps,
hold 9.4 ps, against its 5 ps hold margin) and passed the routed design on
unchanged. The finished slice has 22,105 cells without fill and taps, 9.7%
of them SLVT, and 55% utilization. The figures are the flow's own, with one
extraction for both corners; the sign-off run gives the sign-off figures.
