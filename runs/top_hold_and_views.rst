Top hold repair and partition views
===================================

These runs used release 1.0's layouts (commit 2d3e8f3 with only the changes
named here) and sign-off's timing check alone (``--only timing``).

Cause
-----

Before the ECO the RX out ports of the final top met hold at the fast corner
by 34.8 ps or more in the flow and by 57.9 ps or more in sign-off. The ECO's
hold repair found 112 ends under its 5 ps margin, but by default it also pads
ends that meet the margin narrowly, and it put 1,134 buffers into the design,
on 136 of the 193 RX out ports among others. The flow reads about 22 ps less
than sign-off at those ports because its timer takes an output's hold against
the late arrival of the reference register (217.6 ps less 4.3 ps of common
path), where sign-off takes the early one (190.5 ps)::

   flow, FF     u_window...value[13]/CLK  217.55  required 221.27  slack 69.00  (rx_out_data[100])
   sign-off, FF u_window...value[7]/CLK   190.53  required 198.53  slack 92.84

Loading both corners in one session did not cause it: no end moved by more
than 0.7 ps against a session with the fast corner alone, and ``axi_clk`` has
no divider inside the block.

Fix
---

The ECO's two hold repairs (functional and shift) now pad only the ends under
the margin, with the router's own option (tools/README.rst). At a 5 ps margin
sign-off's hold then came to 1.7 ps (final) and 1.5 ps (base) on the new
views, since the flow reads up to 4 ps more than sign-off on ``core_clk`` to
``axi_clk`` paths and at the ``coef_data`` inputs, so the margin is now 8 ps.

The partitions' timing views that the top reads are written from sign-off's
own parasitics: a parasitics-only sign-off run of each routed partition (93 to
117 s at four threads) writes the SPEF of each corner, and the views stage
reads it, one corner a session. The step reruns only when the partition's DEF
or sign-off configuration changes.

.. list-table::
   :header-rows: 1

   * - top, release 1.0 partitions
     - final before
     - final after
     - base before
     - base after
   * - ECO hold buffers (functional + shift)
     - 1,134 + 140
     - 340 + 20
     - 1,306 + 130
     - 272 + 0
   * - RX out ports with hold buffers
     - 136
     - 0
     - 115
     - 0
   * - hold, sign-off, worst over modes and corners
     - 4.9 ps
     - 5.6 ps
     - 8.0 ps
     - 6.4 ps
   * - setup, sign-off
     - 141.8 ps
     - 147.9 ps
     - 96.3 ps
     - 161.3 ps

The new views against the old, largest change of any arc (the new views give
less setup and clock-to-output and more hold):

.. list-table::
   :header-rows: 1

   * - partition
     - FF
     - SS
   * - ``canceller_slice``, final
     - 5.5 ps
     - 12.3 ps
   * - ``reference_unit``, final
     - 4.3 ps
     - 10.0 ps
   * - ``canceller_slice``, base
     - 6.8 ps
     - 12.3 ps
   * - ``reference_unit``, base
     - 6.9 ps
     - 15.2 ps

Not checked in these runs: routing, DRC, LVS, flat timing and the hand-off on
the new layouts. The whole-run figures of the current design are in
runs/power_breakdown.rst and the run table.
