Scan enable timed in shift mode
===============================

Until release 1.0 both modes held ``scan_en`` by case analysis, 0 in the
functional mode and 1 in shift, so its tree to every scan flop, clock gate
and SRAM chip enable was timed in neither. The shift constraints of every
level now time it against the scan clock with the mode's port budget
(4,000 ps at the top, 5,000 ps at the partitions, at least 0 ps).

First run
---------

Sign-off's timing on release 1.0's final layouts, with only the new
constraints, gave these ``scan_en`` slacks:

=================== ========== =========
level               setup, SS  hold, FF
=================== ========== =========
``canceller_slice`` 4,270 ps   -4.7 ps
``reference_unit``  4,162 ps   +42.0 ps
``fragaria_sic``    4,838 ps   +99.9 ps
=================== ========== =========

The slice missed at scan flops behind a clock gate and at an SRAM chip
enable, because the partitions' hold repair had only read the functional
constraints, under which ``scan_en`` is a constant.

Repair in shift mode
--------------------

The partitions' clock tree, global route and routed ECO stages now also
repair hold under the shift constraints. The first build with this (final
slice, sign-off's ``timing`` check) failed worse::

   fail hold/shift/FF: -0.032581 ns (at least 0), scan_en to op_data_q[5]$_DFF_P_/SE
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Two causes showed in the path. The tree that the slew repair built for
``scan_en`` had left one flop on the port itself, since the port buffering
skips an input under case analysis. And the shift passes had repaired
nothing: reading the shift constraints adds to the functional ones, so the
case analysis on ``scan_en`` stayed in force and the repair reported no hold
violations. Each partition's ``scan_en`` now gets a buffer of its own at the
port before its tree is built, and the shift passes lift the case analysis
first. The final slice then came to +35.7 ps of setup and +7.0 ps of hold
over both modes, and the reference unit to +39.6 and +10.5 ps.

Flat timing
-----------

The first whole ``make signoff`` with these changes (commit f8230a1) failed
flat timing of the base revision on two counts::

   FAIL clocks shift FF: 150 of 16776 registers reached by no rising clock edge
   FAIL flat shift FF: setup wns 4905.8 ps, hold wns -2.8 ps

The 150 registers are the spare flops, whose clock pin is tied low; the flat
timing script now counts them apart, as the scan checks do, and still fails
a register without a clock that is not a spare. The hold miss was at the AXI
slave's request registers from ``s_axi_awaddr`` and ``s_axi_wdata`` in shift
mode. Flat timing counts the port budgets from the mean arrival over every
register of the block, the partitions' included, which at the fast corner
lies about 40 ps ahead of the AXI slave's registers, while the top's own
flow counts from its own registers. The top's shift-mode hold repair now
takes the AXI and coefficient inputs 15 ps earlier than the constraints
give. On that run's base layouts flat timing then passed in both modes at
both corners, with 4.1 ps of hold in shift mode at FF (``coef_data`` into
the coefficient port's word register) and 6.3 ps in the functional mode.
