Power with full-scale coefficients
==================================

Sign-off measures power on the bench's workload, whose coefficient parts stay
below 2^6 (set 1) and 2^7 (set 2) in magnitude against 2^11 at full scale. On
it the final revision's slice meets its 19.5 mW goal by 0.45 mW. Chip
integration also needs the power of a channel that takes large coefficients,
so each level was measured again, in both revisions, on a testbench of full
scale. The goals stay on the workload, and these figures are estimates.

Testbench
---------

``tb/power_estimate_tb.sv`` drives the top through the ports that the other
benches share (``tb/fragaria_dut.svh``). After both resets it sets random
delays of 0 to 40 and the workload's fractional-delay taps, loads set 1 with
random coefficients over the whole 12-bit range of I and Q in every word of
every chain, and starts frames: a TX strobe every 36 cycles with full-scale
random samples on all eight streams, and an RX strobe 17 cycles later with
full-scale random samples on all eight chains. It then switches to set 1 and
enables cancellation. After 200 frames set 2 is loaded the same way in the
spare cycles and switched to, as in the workload, and the run ends after 400
frames. Between strobes the data buses carry random values, as in the
workload.

The testbench checks only what keeps the workload honest. Every RX sample in
must come out within two frames, so the run fails as soon as RX out strobes
stop, and at least 90% of the cancelled samples must differ from their input.
It prints the span from frame 48, when every stream's delayed history is
valid, to the end of frame 400 (``busy_from_ns``, ``busy_to_ns``), and fails
without one.

Method
------

The figures are sign-off's own power check (``signoff run --only power``), so
the netlist, parasitics, corner, SRAM allowance and activity counting are
those of the sign-off runs. Sign-off takes its workload only from the bench
that the design description names (``power.workload`` picks one of that
bench's runs or adds plusargs to it, and ``[[extra_bench]]`` counts only for
coverage and mutants), and a configuration cannot set ``design`` a second
time over an included one. ``make power-estimate`` (checks/power_estimate.mk)
therefore writes, for each level and revision, a scratch design description
that is the level's own with the estimate testbench in place of the sign-off
bench, and a scratch configuration that is the level's own configuration with
that description, ``power.from_ns`` and ``power.to_ns`` at the busy span, and,
for the top, each partition at its estimate (``power.macro_mw``). The routed
databases, views and sign-off runs are read from ``POWER_ESTIMATE_BUILD``.

What ran
--------

::

   make power-estimate POWER_ESTIMATE_BUILD=BUILD

ran, with BUILD the build folder of release 1.1's release run, with the
testbench and target of commit 72d87af on release 1.1's databases and
sign-off runs (commit 0c0250a, runs 96 to 101). The table names
1f54523, the commit when it was written, at which neither had changed. Each
run held the machine's sign-off lock, with four threads and its own folder
under ``build/power-estimate/``. Every run
gave ``SIGNOFF PARTIAL`` with its power check passed, 100% of pins annotated
from the simulation and the clocks at the signed-off periods. The estimate
testbench passed on each level's final netlist inside those runs, and on the
RTL of both revisions. Sign-off timed each power check, with its extraction and
the netlist's simulation, at 82 to 207 seconds; most of the target's time was
spent waiting for the lock.

.. include:: power_estimate_table.rst

The rise is in the slices, and most of it in their combinational logic,
the multipliers and accumulators that large coefficients keep switching
(sign-off's groups, mW, bench's workload against the estimate):

=================== ======== ============= ============ ============ =============
slice               revision combinational registers    clock tree   SRAMs
=================== ======== ============= ============ ============ =============
``canceller_slice`` base     3.07 / 4.03   2.15 / 2.42  1.03 / 1.07  10.09 / 10.33
``canceller_slice`` final    3.60 / 5.19   2.75 / 3.19  1.31 / 1.36  11.40 / 11.70
=================== ======== ============= ============ ============ =============

The final revision's slice is 1.93 mW over its 19.5 mW goal and its block
5.51 mW over 100 mW with full-scale coefficients. The base revision stays
within every goal. The reference unit and the top's own logic move by less
than 0.25 mW, since their work does not depend on the coefficients.

Before the busy span was used, a first pass averaged the whole run of the
estimate testbench, as the workload's figures do, over the same databases.
Its set-up and the first 47 frames, before every stream's history is valid,
hold 17% of the run, and they lowered every figure.

========================= =========== =========== ============ ============
level                     base, whole base, busy  final, whole final, busy
========================= =========== =========== ============ ============
``canceller_slice``       17.10       17.84        20.41        21.43
``reference_unit``        15.81       15.94        16.05        16.22
top's own logic           2.64        2.69        3.46         3.56
``fragaria_sic`` (block)  86.85       90.00        101.16       105.51
========================= =========== =========== ============ ============

The first pass ran the top against the top's configuration before it named
the partitions' sign-off runs by variable, and its top runs failed with
``macro.report: there is no file build/signoff-runs/canceller_slice/report.json``.
The target now sets those variables, and the whole pass was run again.

Checks seen to fail
-------------------

* The testbench on an RTL copy whose RX out strobe stops after 100 samples:
  ``RX out strobes stopped: sample in at cycle 4424 has not come out``,
  ``BENCH FAIL``.
* The testbench with ``+frames=40``, which has no busy span: ``no frame with
  every chain busy``, ``BENCH FAIL``.
* ``make power-estimate POWER_ESTIMATE_BUILD=/tmp/nonexistent``: the first
  run ends in ``SIGNOFF FAIL`` (``files.def: there is no file``) and make
  stops.
* A report without ``power_mw``: the figure reader exits with an error, which
  stops the target.

Not covered
-----------

Static IR drop was not measured at the estimated power, and neither the slow
nor the fast corner was. Glitch power is not counted, as in sign-off. The
SRAMs are counted at their Liberty power plus 3 mW, a typical-only model, so
every figure here is an estimate twice over. Release 1.2's changed slice and
top were not measured.

Release 1.3 retired this estimate: every level is now judged on a full-scale
workload of the project's own by sign-off's power and goals checks in
``make signoff`` (integration notes, Power at full-scale traffic).
