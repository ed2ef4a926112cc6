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

![Routed top level of release 1.3, final revision, run 123](runs/fragaria_sic.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review of the plan is [doc/design_review.rst](doc/design_review.rst), and
chip integration is described in [doc/integration.rst](doc/integration.rst).
Runs and their records are in [runs/](runs/runs.rst).

## Status

Release 1.3 of both revisions is commit c885484, recorded in
[runs/release_1.3.rst](runs/release_1.3.rst): one `make signoff` from a
clean checkout with the release bars, runs 118 to 123. It is a full-layer
revision made for power. Every level now meets its power goal on a
full-scale workload as well as on the bench's (full-scale coefficients in
every word swept, full-scale TX and RX on every chain, a coefficient word in
every spare cycle), where release 1.2's final slice drew 21.55 mW against
19.5 and its final block 106.12 mW against 100. Its function is release
1.2's, which the RTL now carries: RX out saturates symmetrically and
`STATUS` reads `METAL_REVISION` as 1. Inside the slice each multiplier
registers paired partial products, the coefficients are registered after
their selection, and the first 16 words of the set in use stay in the
coefficient buffer, so that each SRAM is read 16 times a frame in place of
32 (final) while the set is unchanged; the top sends the operands later to
match. Every level was laid out again from the RTL within release 1.2's
outline, pins, pin order, macros, grid, channels and spare cells, which the
footprint check holds against a committed record of release 1.2's layouts.
The chip sees new netlists, scan chain order, clock insertion delay and
timing views (doc/integration.rst). The power work and its trials are in
[runs/slice_power.rst](runs/slice_power.rst), the plan's review in
doc/design_review.rst (R23 to R34).

Release 1.2 is commit ab430c5 ([runs/release_1.2.rst](runs/release_1.2.rst)),
a change of release 1.1 in metal alone, signed off by runs 106 to 111;
release 1.1 is commit 0c0250a ([runs/release_1.1.rst](runs/release_1.1.rst)),
runs 96 to 101, and release 1.0 is commit 2d3e8f3
([runs/release_1.0.rst](runs/release_1.0.rst)).

The figures below are sign-off's own from runs 118 to 123 at c885484 unless
the row says otherwise. Slack is the worst over both modes, setup at the
slow corner (SS, 0.63 V, 100 C) and hold at the fast one, with 5% OCV,
27 ps and 8 ps of uncertainty, and 20 ps more between the two clock ports.
Power is at the typical corner ([runs/power_breakdown.rst](runs/power_breakdown.rst)).

| target | requirement | measured | run, commit | state |
|---|---|---|---|---|
| power on the bench's workload (slice, reference unit, block) | at most 19.5, 19.0 and 100.0 mW | base 12.75, 15.77, 69.92 mW; final 15.38, 15.97, 81.12 mW (release 1.2: base 16.35, 15.76, 83.89; final 19.07, 15.97, 95.64 mW) | 118 to 123 at c885484 | met |
| power on the full-scale workload (slice, reference unit, block) | at most 19.5, 19.0 and 100.0 mW | base 14.25, 15.94, 76.50 mW; final 17.37, 16.21, 89.58 mW (release 1.2's layouts: base 18.24, 15.94, 92.04; final 21.55, 16.21, 106.12 mW) | full-scale runs of the release run at c885484 (`runs/full_scale_table.rst`) | met |
| core clock, setup (slice, reference unit, top) | 904.2 ps, 27 ps uncertainty | base +41.9, +32.5, +69.7 ps; final +38.8, +39.6, +52.7 ps | 118 to 123 at c885484 | met |
| hold at the fast corner, 8 ps uncertainty | no negative slack | base +9.3, +11.6, +6.2 ps; final +6.2, +10.5, +6.1 ps | 118 to 123 at c885484 | met |
| flat timing across the hierarchy | no negative slack | base: setup +27.3 ps, hold +6.2 ps; final: setup +37.0 ps, hold +6.2 ps (both modes, FF); core clock skew 49.5 and 63.0 ps at SS; the hold margin that the top's ECO takes on its inputs (35 ps) against a need of 10.8 ps (base) and 29.0 ps (final) at FF in shift mode | release run at c885484 (`make flat-timing`) | met |
| AXI4-Lite clock, scan shift clock | 1,808.4 ps; 10 ns | within the top's slack above; `scan_en` timed in shift mode | 118 to 123 at c885484 | met |
| port budgets | 410, 450, 990 ps | sign-off's port checks pass at every level | 118 to 123 at c885484 | met |
| RX in to RX out | at most 8 core cycles | 4 cycles (bench) | 118 to 123 at c885484 | met |
| sample rate on all eight chains | 36 cycles a sample | 36 cycles (bench) | 118 to 123 at c885484 | met |
| RX out range and `METAL_REVISION` | -2047..2047; field reads 1 | bench run `metal` and every `STATUS` read, on RTL and netlists, both revisions; planted faults fail it | 118 to 123 at c885484 | met |
| utilization at placement | slice 50%, reference unit 52%, within 1 point (final) | 50.3% and 52.6% (base 48.7% and 50.0%) | release run at c885484 (floorplan check) | met |
| footprint of release 1.2 | outline, pins, pin order, macros, channels, grid and spare cells as released | identical at every level in both revisions | release run at c885484 (footprint check) | met |
| outline | 1.76 to 1.84 tall to wide, at most 61,500 um2 | 182.088 x 327.510 um, 1.799, 59,636 um2 | 118 to 123 at c885484 (floorplan check, sign-off goals) | met |
| partition outlines | slice 8,870 to 9,250 um2, reference unit 8,880 to 9,250 um2 | 174.042 x 52.380 um (9,116 um2), 124.200 x 73.440 um (9,121 um2) | 118 to 123 at c885484 (sign-off goals) | met |
| channels between partitions | at most 12 um | 8.08 to 8.10 um | release run at c885484 (floorplan check) | met |
| SLVT share | at most 28% of cells | 1.5% of 107,778 cells (final, routed), 2.0% of 98,510 (base) | release run at c885484 (SLVT check) | met |
| static IR drop | 2% per rail (0.8% partition, 1.2% top) | 0.09% slice, 0.10% reference unit, 0.14% top (base); 0.10%, 0.11% and 0.23% (final) | 118 to 123 at c885484 | met |
| placed cells | about 116,000 | 107,778 (final, routed, spare cells included), against 115,245 in release 1.2: the slice's power changes took about 2,100 cells out of each final slice, so the block is 7% under the estimate | release run at c885484 | under the estimate |
| identical outlines, pins, macros and grid in both revisions | identical | identical at every level | release run at c885484 (revision comparison) | met |
| mutants | 85% of 30, 70% of 20 in control | slice 27/30 and 16/20 (base), 28/30 and 16/20 (final), every survivor in the kept-word logic ([runs/verification_closure.rst](runs/verification_closure.rst)); top 28/30 and 18/20 (base), 29/30 and 19/20 (final); reference unit 30/30 and 20/20 | 118 to 123 at c885484 | met |
| scan | 24 chains, under about 1,500 flops each | 24 chains, every chain shifted in simulation on the routed netlists, spare flops left out | release run at c885484 (scan shift) | met |
| four-state run after reset | no unknown control output | none in 444 cycles, both revisions | release run at c885484 (four-state run) | met |

The picture is the final revision's routed top of run 123.

## Open items

- The power figures at full scale hold while the set in use stays the same
  from frame to frame. A switch in every frame reads every coefficient word
  again, which is estimated to take the final slice to about 20.0 mW,
  0.5 mW over its goal (doc/integration.rst); the locked workload and the
  full-scale workload never switch so often.
- Hold margins stay thin: the final slice +6.2 ps, the tops +6.1 and +6.2 ps,
  flat timing +6.2 ps at FF.
- The top's ECO now repairs every data input's hold against a reference
  35 ps early, because the slices' gated coefficient slots moved the
  hierarchy's mean clock arrival; that cost the final top about 27 ps of
  setup slack (flow figures, +79.5 to +52.7 ps) and some 1,200 hold buffers.
- `make check-metal-ready` runs the change scripts in metal on the routed
  slice only; the top's change scripts need a changed slice's views, which a
  next change in metal brings, and were not run on release 1.3's top.
- Survivors of the mutant check with their reasons are in
  [runs/verification_closure.rst](runs/verification_closure.rst); the
  kept-word logic is redundant at block level with the router and the
  refill, so its faults are caught by the slice unit bench and its planted
  faults (`make check-kept-words-bad`), not by the block bench.
- The coefficient reset bench (`make check-coefficient-reset`) leaves one
  case open: a word whose set is the set in use, or a requested set, with
  its turn in the reset's first two cycles.
- The kit's flow has no metal fill for ASAP7, and `fakeram_256x64` has no
  layout, so its cells are empty in every GDS.
- The locked `cells` figures (44,000, 36,000 and 20,000) are twice the
  requirements' estimates; they bound synthesis from above only.

Closed in release 1.3: the final slice and block meet their power goals with
full-scale coefficients and every chain busy; the final slice's metal change
that reached M5 and the final top's setup loss of release 1.2 are gone with
the full-layer revision; CI takes 12.0 minutes alone from a clean clone
(17.6 beside a whole `make signoff`), under the 20 aimed at.

## Building

The project needs the machine's EDA tools and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts.
The four tools of the flow (synthesis, place and route, simulation and
equivalence), their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). Build results go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: the slice's flow through detailed placement in both revisions with the floorplan, utilization, scan and revision checks, equivalence of the placed netlist with the RTL, the early sign-off of every level, the SLVT, scan-shift and four-state checks with their bad inputs, the unit and coefficient reset benches, the planted faults of the symmetric saturation, of `METAL_REVISION`, of the kept coefficient words and of the full-scale bench, the full-scale design descriptions' drift check, and sign-off's lock, design, bench, mutant and coverage checks |
| `make place-canceller_slice` | one level through placement (also `reference_unit` and `fragaria_sic`) |
| `make signoff` | both revisions side by side: every level from the RTL to GDS with its views, its whole sign-off run, its power on the full-scale workload (sign-off's power and goals checks), flat timing, scan shift through every chain, the four-state, coefficient reset and unit benches, the floorplan, footprint and SLVT checks, the change scripts in metal on the routed slice, the planted faults of the benches, then the revision comparison and `runs/full_scale_table.rst`; one summary line an item in `build/signoff-summary/summary.txt`. `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff` | from what `make signoff` built, without rerunning a layout stage, after its own checks' planted faults (`make handoff-bad-inputs`): the hand-off views of every level in both revisions, in `build/handoff/base` and `build/handoff/final` (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF by corner, SDC by mode) |
| `make power-breakdown` | power of every level by kind and by unit from the sign-off runs (`POWER_RUNS_SUFFIX=-full-scale` for the full-scale runs, `POWER_BUFFERS=yes` for what each hold and repair buffer serves), for [runs/power_breakdown.rst](runs/power_breakdown.rst) |
| `make full-scale-LEVEL` | one level's power on the full-scale workload in `REVISION`, judged against its goal |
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
