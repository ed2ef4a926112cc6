Partition sign-off runs
=======================

Whole sign-off runs of the routed partitions, with the layouts of the
current flow: the slice's chain regions, a buffer on every port, SRAM clock
buffers and the early launch at global route (runs 42 to 44).

================================== ============ ============ ============
figure (sign-off's own)            slice base   slice final  reference
                                                             base
================================== ============ ============ ============
checks passed                      26           27           24
setup slack, ps (SS)               +34.6        +18.9        +39.3
hold slack, ps (FF)                +9.1         +8.8         +10.2
clock skew, ps                     14.4         17.5         17.4
port register skew, ps             7.9          9.5          11.9
clock pin slew, ps (TT)            21.0         23.5         24.9
power, mW                          19.0         20.4         27.6
static drop                        0.11%        0.11%        0.11%
utilization                        54.8%        55.9%        52.5%
router and DRC violations          0            0            0
================================== ============ ============ ============

The slices failed only ``gatesim``, and the reference unit ``gatesim``,
``structure`` and ``lvs``.

Gate-level simulation fails on the synthesized netlist as well as on the
final one, from random start states, in the first three cycles:

.. code-block:: text

   fail synth/test=workload: fails from seed1, seed2, seed3: BENCH FAIL (1 errors),
   after: ERROR cycle 3: rx_out_data changed without rx_out_strobe

The bench holds ``rx_out_data`` still without a strobe inside a reset too,
while the RX path's registers start from a random state until the reset
pipeline reaches them. This lies between the bench and the RTL, not in the
layout.

``structure`` lists four unread inputs of the reference unit,
``reg_wdata[15:12]``, which its register slave does not use; the RTL or the
configuration's ``[[allow]]`` list has to settle them.

``lvs`` found 54 n-wells without a tap in the reference unit, all in the
channel between its SRAM pairs:

.. code-block:: text

   fail wells: 54 n-wells reach no tap (fill every row): 61.533,31.05 um, ...

The rows there are 24 um long with taps only at their ends, and fill had
left out the half-density bands in front of the SRAM pins, which cut each
row's n-well in three. The route stage now lifts those bands before fill.
A sign-off run of the rebuilt final reference unit limited to LVS,
placement, routing, electrical and slack then passed all of them.

Rebuilt with that fill (runs 47 and 48), the base slice passed the same 26
checks with the same figures and failed ``gatesim`` alone, on the bench's
first cycles as above. The base reference unit passed every check:

.. code-block:: text

   SIGNOFF PASS reference_unit-base: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

By then the bench's run and the register slave had changed in the working
tree (``structure`` and ``gatesim`` passed); the figures of that run are
those of run 44.

The final slice, the final reference unit and the base slice were then
signed off on the same layouts (runs 49 to 51), after the bench had changed
again in the working tree, and all four partitions passed every check:

=========================== ====================================================================
run                         verdict
=========================== ====================================================================
49 slice final              ``SIGNOFF PASS canceller_slice-final: 28 passed``
50 reference unit final     ``SIGNOFF PASS reference_unit-final: 28 passed``
51 slice base               ``SIGNOFF PASS canceller_slice-base: 27 passed``
48 reference unit base      ``SIGNOFF PASS reference_unit-base: 27 passed``
=========================== ====================================================================

The final revisions also pass ``frozen``: outline, pins and pin order equal
the base's. The final reference unit's figures are setup +32.9 ps, hold
+10.9 ps, clock skew 20.0 ps, port register skew 5.6 ps, clock pin slew
25.3 ps, 28.1 mW and 0.12% of static drop, with 12,699 cells at 55.2%
utilization; the others are as in the table above. The figures of these runs
stand in ``runs/signoff.csv``.
