Top sign-off after the bench and configuration fixes
====================================================

Runs 52 and 53 of the top failed on four causes outside the layout: the
bench judged the RX output and ``coef_ready`` in the first cycles of the
first reset, before the reset pipeline had cleared them; the top's
configuration did not list the reserved coefficient bits and the upper half
of the AXI write data as unread inputs; the partitions' own whole runs were
older than their layouts; and the final revision's mutant run met a bench
that was being edited in the working tree. The bench now judges the first
reset's entry two cycles later and RX data holding still only after it, the
unread inputs are listed with their reason, and the partitions passed whole
runs of their own (runs 48 to 51). The layouts of runs 45 and 46 were not
touched.

Run 55, the final revision, passed every check::

   PASS  levels       2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fragaria_sic-final: 31 passed; not applicable: antenna, rebuilt, faults

Run 54, the base revision, passed 29 checks and failed only ``record``,
because the recorded power (79.57 mW) predated the count of each partition's
own run. The power was recorded again from the same layout::

   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 107.21, recorded as 79.57 (within 1.59)

Flat timing of the final revision across the hierarchy, on the final
netlists and parasitics of runs 49, 50 and 55, then passed::

   PASS flat func SS: setup wns 18.8 ps, hold wns 25.8 ps
   PASS flat func FF: setup wns 266.7 ps, hold wns 5.2 ps
   PASS flat shift SS: setup wns 5434.9 ps, hold wns 25.8 ps
   PASS flat shift FF: setup wns 5691.6 ps, hold wns 5.2 ps

========================= ============ ============
figure                    base, run 54 final, run 55
========================= ============ ============
setup WNS                 114.6 ps     112.6 ps
hold WNS                  6.1 ps       5.2 ps
power on the workload     107.2 mW     114.0 mW
static drop               0.21%        0.25%
clock skew                28.4 ps      23.5 ps
port register skew        9.1 ps       11.6 ps
clock pin slew (TT)       33.8 ps      36.9 ps
========================= ============ ============

A second whole run of the base revision on the same layout, after the
record (run 56), passed every check::

   SIGNOFF PASS fragaria_sic-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
