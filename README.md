# Fragaria-SIC

Fragaria-SIC is the cross-antenna self-interference canceller for one 8T8R
subarray of a full-duplex massive-MIMO small cell. For each of the eight
receive chains it evaluates a memory polynomial of the eight delayed transmit
references (three taps on the linear and three on the cubic basis, and two on
a fifth-order basis in the final revision) and subtracts the sum from the
received sample. It is built in ASAP7 at 1,105.92 MHz as a top level
(`fragaria_sic`) with one reference unit and four canceller slices as hardened
partitions, with 12 `fakeram_256x64` SRAMs, and is delivered in two
revisions, `base` and `final`, with the same outline, pins, macro locations
and power grid.

![Routed top level of release 1.2, final revision, run 111](runs/fragaria_sic.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review of the plan is [doc/design_review.rst](doc/design_review.rst), and
chip integration is described in [doc/integration.rst](doc/integration.rst).
Runs and their records are in [runs/](runs/runs.rst).

## Status

Release 1.3 is in progress: a full-layer revision of both revisions, made
to meet every power goal at full-scale traffic. Its function is release
1.2's, which the RTL, the model and the benches now carry in place of the
patches of release 1.2, and every level is laid out again from the RTL with
release 1.2's outline, pins, macros and power grid. Until its release run,
the figures below are release 1.2's.

Release 1.2 of both revisions is commit ab430c5, recorded in
[runs/release_1.2.rst](runs/release_1.2.rst), and is signed off: one `make
signoff` from a clean checkout with the release bars gave `SIGNOFF PASS` at
all three levels in both revisions and passed all 51 of its items (runs 106
to 111), in 1 hour and 11 minutes. It changes release 1.1 in metal alone: RX
out saturates symmetrically to -2047..2047, and `STATUS` reads a field
`METAL_REVISION` of 1 in bits 15:12. Every cell, the clock tree and the scan
chains are release 1.1's, which sign-off's frozen check confirmed with no
cell added, removed, moved or resized; spare gates take the new logic, and
the touched nets are drawn again on M1 to M4 (M1 to M5 in the final slice).
The change and what it costs are in the specification's section Release 1.2
and in [runs/metal_change.rst](runs/metal_change.rst).

Release 1.1 of both revisions is commit 0c0250a
([runs/release_1.1.rst](runs/release_1.1.rst)), signed off by runs 96 to
101, and release 1.0 is commit 2d3e8f3
([runs/release_1.0.rst](runs/release_1.0.rst)).

The figures below are sign-off's own from runs 106 to 111 unless the row says
otherwise. Slack is the worst over both modes, setup at the slow corner (SS,
0.63 V, 100 C) and hold at the fast one, with 5% OCV, 27 ps and 8 ps of
uncertainty, and 20 ps more between the two clock ports. Power is at the
typical corner on the bench's workload
([runs/power_breakdown.rst](runs/power_breakdown.rst)); the integration
notes add an estimate with full-scale coefficients.

| target | requirement | measured | run, commit | state |
|---|---|---|---|---|
| power (slice, reference unit, block) | at most 19.5, 19.0 and 100.0 mW | base 16.35, 15.76, 83.89 mW; final 19.07, 15.97, 95.64 mW (release 1.1: base 16.34, 15.76, 83.85; final 19.05, 15.97, 95.57 mW) | 106 to 111 at ab430c5 | met |
| core clock, setup (slice, reference unit, top) | 904.2 ps, 27 ps uncertainty | base +39.1, +32.5, +91.2 ps; final +35.7, +39.6, +62.5 ps (release 1.1: final top +93.7 ps) | 106 to 111 at ab430c5 | met |
| hold at the fast corner, 8 ps uncertainty | no negative slack | base +12.1, +11.6, +6.3 ps; final +6.5, +10.5, +7.6 ps | 106 to 111 at ab430c5 | met |
| flat timing across the hierarchy | no negative slack | base: setup +27.3 ps, hold +4.1 ps; final: setup +35.6 ps, hold +1.3 ps (shift mode, FF), as in release 1.1; core clock skew 37.0 and 41.1 ps at SS; the margin that the top's ECO takes on `s_axi_*` and `coef_*` (15 ps) against a need of 9.9 to 10.6 ps | 106 to 111 at ab430c5 (`make flat-timing`) | met |
| AXI4-Lite clock, scan shift clock | 1,808.4 ps; 10 ns | within the top's slack above; `scan_en` timed in shift mode | 106 to 111 at ab430c5 | met |
| port budgets | 410, 450, 990 ps | sign-off's port checks pass at every level | 106 to 111 at ab430c5 | met |
| RX in to RX out | at most 8 core cycles | 4 cycles (bench) | 106 to 111 at ab430c5 | met |
| sample rate on all eight chains | 36 cycles a sample | 36 cycles (bench) | 106 to 111 at ab430c5 | met |
| change in metal alone | no cell added, removed, moved or resized | none in the changed slice and top of both revisions (frozen check); 103 nets drawn again in each slice, 6 in each top; V4 and above as released except in the final slice | 106 to 111 at ab430c5 | met |
| RX out range and `METAL_REVISION` | -2047..2047; field reads 1 | bench run `metal` and every `STATUS` read, on RTL and the changed netlists, both revisions; planted faults fail it | 106 to 111 at ab430c5 | met |
| utilization at placement, final revision | slice 50%, reference unit 52%, within 1 point | 49.2% and 52.6% (base 48.8% and 50.0%), as in release 1.1 | 106 to 111 at ab430c5 (floorplan check) | met |
| outline | 1.76 to 1.84 tall to wide, at most 61,500 um2 | 182.088 x 327.510 um, 1.799, 59,636 um2 | 106 to 111 at ab430c5 (floorplan check, sign-off goals) | met |
| partition outlines | slice 8,870 to 9,250 um2, reference unit 8,880 to 9,250 um2 | 174.042 x 52.380 um (9,116 um2), 124.200 x 73.440 um (9,121 um2) | 106 to 111 at ab430c5 (sign-off goals) | met |
| channels between partitions | at most 12 um | 8.08 to 8.10 um | 106 to 111 at ab430c5 (floorplan check) | met |
| SLVT share | at most 28% of cells | 3.3% of 115,245 cells (final, routed) | 106 to 111 at ab430c5 (SLVT check) | met |
| static IR drop | 2% per rail (0.8% partition, 1.2% top) | 0.09% slice, 0.10% reference unit, 0.16% top (base); 0.10%, 0.11% and 0.15% (final) | 106 to 111 at ab430c5 | met |
| placed cells | about 116,000 | 115,245 (final, routed, spare cells included), as in release 1.1 | 106 to 111 at ab430c5 | met |
| identical outlines, pins, macros and grid in both revisions | identical | identical at every level on the changed layouts | 106 to 111 at ab430c5 (revision comparison) | met |
| mutants | 85% of 30, 70% of 20 in control | top 28/30 and 18/20 (base), 29/30 and 19/20 (final); final slice 29/30 and 20/20; every other level 30/30 and 20/20 | 106 to 111 at ab430c5 | met |
| scan | 24 chains, under about 1,500 flops each | 24 chains, every chain shifted in simulation on the changed netlists, spare flops left out | 106 to 111 at ab430c5 (scan shift) | met |
| four-state run after reset | no unknown control output | none in 444 cycles, both revisions, patched RTL | 106 to 111 at ab430c5 (four-state run) | met |

The picture is the final revision's routed top of run 111.
[runs/canceller_slice-metal.png](runs/canceller_slice-metal.png) shows the
base slice of run 106 with the nets of the change highlighted.

## Open items

- With full-scale coefficients and every chain busy the final revision's
  slice is estimated at 21.43 mW and the block at 105.51 mW, over the goals
  of 19.5 and 100 mW that it meets on the bench's workload (doc/integration.rst,
  estimate on release 1.1's layouts). The final slice meets its goal on that
  workload by 0.43 mW.
- The router draws every net that a metal change touches anew. In the final
  slice the nets that the detectors must read or rewire run on M5, so its
  change reaches M5; a router that kept the old wire and drew only the new
  branch would leave M5 as released.
- The final top's setup slack fell from +93.7 to +62.5 ps: the read
  decode of `STATUS` carries the new branch of about 70 um to the nearest
  spare cluster.
- Flat timing's shift-mode hold at FF is 1.3 ps in the final revision, and
  the final slice's hold 6.5 ps, so a change to the slice's flow can move
  either across its limit. The slice's final-revision utilization at
  placement is 49.2%, 0.2 points inside its band.
- Survivors of the mutant check with their reasons are in
  [runs/verification_closure.rst](runs/verification_closure.rst).
- The coefficient reset bench (`make check-coefficient-reset`) leaves one
  case open: a word whose set is the set in use, or a requested set, with
  its turn in the reset's first two cycles.
- The kit's flow has no metal fill for ASAP7, and `fakeram_256x64` has no
  layout, so its cells are empty in every GDS.
- The locked `cells` figures (44,000, 36,000 and 20,000) are twice the
  requirements' estimates; they bound synthesis from above only.

Closed in release 1.2: the 15 ps by which the top's shift-mode hold repair
takes the AXI and coefficient inputs early is derived beside the constraint
and measured by flat timing in every run (9.9 to 10.6 ps needed in runs 106
to 111); chip integration has an estimate of every level's power with
full-scale coefficients and every chain busy (`make power-estimate`).

## Building

The project needs the machine's EDA tools and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts.
The four tools of the flow (synthesis, place and route, simulation and
equivalence), their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). Build results go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: the slice's flow through detailed placement in both revisions with the floorplan, utilization, scan and revision checks, equivalence of the placed netlist with the RTL, the early sign-off of every level, the SLVT, scan-shift and four-state checks with their bad inputs, the unit and coefficient reset benches, the planted faults of the symmetric saturation and of `METAL_REVISION`, and sign-off's lock, design, bench, mutant and coverage checks |
| `make place-canceller_slice` | one level through placement (also `reference_unit` and `fragaria_sic`) |
| `make signoff` | both revisions side by side: every level from the RTL to GDS with its views, its whole sign-off run, flat timing, scan shift through every chain, the four-state, coefficient reset and unit benches, the floorplan and SLVT checks, the planted bench faults, then the revision comparison; one summary line an item in `build/signoff-summary/summary.txt`. `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff` | from what `make signoff` built, without rerunning a layout stage, after its own checks' planted faults (`make handoff-bad-inputs`): the hand-off views of every level in both revisions, in `build/handoff/base` and `build/handoff/final` (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF by corner, SDC by mode) |
| `make power-breakdown` | power of every level by kind and by unit from the sign-off runs, for [runs/power_breakdown.rst](runs/power_breakdown.rst) |
| `make check-coefficient-reset`, `make check-units` | the coefficient reset bench and the unit benches, both revisions |
| `make compare-liberty` | a level's hand-off Liberty model against its routed layout (`COMPARE_LEVEL`) |
| `make integration-notes` | the generated tables of [doc/integration.rst](doc/integration.rst) from the build |

`REVISION=final` builds the final revision and `THREADS` sets the thread
count (4 by default).

Release 1.2 is rebuilt from its own commit: `git checkout ab430c5`, then
`make signoff THREADS=4` with `build/` empty, and `make handoff`. Release
1.1 is rebuilt the same way from 0c0250a. The locked bench and model have
since moved to release 1.2's function, which the RTL now carries, so an
earlier release rebuilt from its commit fails sign-off's lock item (its
bench and model differ from the locked ones) and matches its record in
everything else. Release 1.2's change in metal is `eco/*.patch` and each
changed level's `metal_change.tcl` at that commit; `flow/metal/` keeps the
scripts for a next change in metal on this release's routed databases.

Release 1.0 is rebuilt from its own commit: `git checkout 2d3e8f3`, then
`make signoff THREADS=4` with `build/` empty, and `make handoff`. Its limits
are those of that commit, without the power goals, and its list of open
items is `signoff/pending`.
