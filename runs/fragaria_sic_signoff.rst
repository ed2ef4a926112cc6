Top sign-off and flat timing
============================

The second whole sign-off run of the base top, on run 40, passed 25
groups, among them slack (74.4 ps of setup and 5.9 ps of hold at the
slow, typical and fast corners in both modes), electrical, clocks, routing,
DRC, power (107.3 mW on the workload) and static IR drop. Its figures stand
in runs/signoff.csv. It failed four::

   FAIL  gatesim      0 of 22 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3: ... ERROR cycle 1: rx_out_data changed without rx_out_strobe
   FAIL  structure    5 of 6 items passed
           fail unread_input: 21 unread inputs not listed under [[allow]] what = "unread_input": coef_data[59], ...
   FAIL  lvs          6 of 7 items passed
           fail wells: 53 n-wells reach no tap (fill every row): 65.533,160.926 um, ...
   FAIL  levels       0 of 2 items passed
           fail canceller_slice: build/signoff-runs/canceller_slice/report.json says FAIL

The bench's first check of the RX output fires in the first cycles from a
random start, on the synthesized netlist as on the final one and in the
slice's own run, so it does not come from the layout. The unread inputs
are the reserved bits of the coefficient word (63 to 59) and the upper half
of the AXI write data (31 to 16). The n-wells lay in the reference unit and
were mended in its route stage. The partitions' own whole runs failed their
gate-level simulation with the same message.

Flat timing then read the three levels' final netlists and parasitics that
their whole runs wrote, with the top's constraints, one mode and corner a
session. It passes, and fails as it should once the setup uncertainty is
raised by 60 ps::

   PASS flat func SS: setup wns 34.6 ps, hold wns 27.9 ps
   PASS flat func FF: setup wns 261.9 ps, hold wns 5.8 ps
   PASS flat shift SS: setup wns 5398.7 ps, hold wns 27.9 ps
   PASS flat shift FF: setup wns 5664.6 ps, hold wns 5.8 ps

   FAIL flat func SS: setup wns -25.4 ps, hold wns 27.9 ps     (FLAT_TIGHTEN=60)

The worst setup path lies inside the slices, from a partial product to
the product register of a lane. The slice's run that it read was made on a
newer slice layout than the views that run 40 was built on.

Both revisions were then built again on the partitions' latest views
(runs 45 and 46). The base top passes the slack, electrical, clocks,
routing, placement, grid, macros and LVS groups, with 114.6 ps of setup and
6.1 ps of hold at sign-off.

=============================== =========== ===========
figure                          run 45      run 46
=============================== =========== ===========
revision                        base        final
top cells                       11,214      14,454
hold buffers                    1,226       2,195
setup WNS, flow                 74.3 ps     76.2 ps
hold WNS, flow                  6.1 ps      5.6 ps
setup WNS, sign-off             114.6 ps
hold WNS, sign-off              6.1 ps
=============================== =========== ===========

The whole runs on runs 45 and 46 each passed 26 groups, DRC, LVS, mutants,
power and IR drop among them in the base revision, and the frozen outline,
pins and pin order in the final one:

======================== ======================= =======================
figure                   base, run 45            final, run 46
======================== ======================= =======================
setup WNS                114.6 ps                112.6 ps
hold WNS                 6.1 ps                  5.2 ps
wire length              124,203 um              145,401 um
groups failed            gatesim, structure,     structure, power, ir,
                         levels                  levels
======================== ======================= =======================

The base revision's gate-level runs still fail in their first cycles, on
the synthesized netlist too; the final revision's pass. The structure
group fails on the unread inputs above in both. The levels group found the
base reference unit's own run passing and the base slice's failing; the
final reference unit had no whole run yet, which also stopped the final
top's power and IR groups. Flat timing of the base revision on these runs
passes, with 34.6 ps of setup in the slices and 6.1 ps of hold at the fast
corner; that of the final revision waits for the final reference unit's
run.

Once both final partitions had passed their own whole runs and the unread
inputs were listed with their reason, the final top's second whole run on
run 46 passed 29 groups, levels, power (114.0 mW) and IR drop among them.
It failed only the mutant check, before any mutant was drawn, because the
bench's set test failed on the RTL as Yosys reads it::

   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=sets of fragaria_tb does not pass on the RTL as Yosys reads it: BENCH FAIL (12 errors)
   SIGNOFF FAIL fragaria_sic-final (not signed off): 29 passed; failed: mutants

Flat timing of the final revision on the three levels' whole runs passes
with 18.8 ps of setup inside the slices and 5.2 ps of hold, and fails at
-41.2 ps with the setup uncertainty raised by 60 ps.

With the bench's first reset judged from unknown registers and the base
top's power recorded with each partition's own run, the whole runs of both
revisions on runs 45 and 46, with all four partition runs passing, end in::

   SIGNOFF PASS fragaria_sic-base
   SIGNOFF PASS fragaria_sic-final

Flat timing on those runs passes in both revisions, as above.
