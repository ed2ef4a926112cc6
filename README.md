# Fragaria-SIC

Fragaria-SIC is the cross-antenna self-interference canceller for one 8T8R
subarray of a full-duplex massive-MIMO small cell. For each of the eight
receive chains it evaluates a memory polynomial of the eight delayed transmit
references (three taps on the linear and three on the cubic basis, and two on
a fifth-order basis in the final revision) and subtracts the sum from the
received sample. It is built in ASAP7 at 1,105.92 MHz as a top level
(`fragaria_sic`) with one reference unit and four canceller slices as hardened
partitions, and is delivered in two revisions, `base` and `final`, with the
same outline, pins, macro locations and power grid.

Each revision comes in two variants, chosen when the RTL is built
(`make VARIANT=30` or `VARIANT=46`). The 30.72 MS/s variant has 36 core
cycles a frame and 12 `fakeram_256x64` SRAMs. The 46.08 MS/s variant has 24
cycles a frame; its slices read each chain's coefficients as word pairs from
two banks of `fakeram7_128x64`, so it holds 20 SRAMs, within the same
outline, pins and power grid, and software tells the variants apart by
`STATUS.SAMPLE_RATE`.

![Routed top level of release 2.0, final revision, 30.72 MS/s, run 145](runs/fragaria_sic.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review of the plan is [doc/design_review.rst](doc/design_review.rst), and
chip integration is described in [doc/integration.rst](doc/integration.rst).
Runs and their records are in [runs/](runs/runs.rst).

## Status

Release 2.0 (commit 23090ec, [runs/release_2.0.rst](runs/release_2.0.rst))
is the last release that a `make signoff` with the release bars signed off:
both revisions of both variants, runs 140 to 151, from a clean clone with
an empty build folder, `make signoff: 128 passed, 0 failed`. Every level
meets its power goal on the bench's and on the full-scale workload in both
variants. The 30.72 MS/s variant's RTL elaborates to release 1.3's logic
and its partitions came out with release 1.3's figures; its tops are new,
because the top's hold repair takes a margin for each class of inputs
([runs/input_hold_margin.rst](runs/input_hold_margin.rst)). Release 1.3
(c885484, [runs/release_1.3.rst](runs/release_1.3.rst)) stays buildable
from its commit.

The figures below are sign-off's own from runs 140 to 151, the release run
at 23090ec, unless the row says otherwise, 30.72 MS/s first and 46.08 MS/s after the slash
where they differ. Slack is the worst over both modes, setup at the slow
corner (SS, 0.63 V, 100 C) and hold at the fast one, with 5% OCV, 27 ps and
8 ps of uncertainty, and 20 ps more between the two clock ports. Power is
at the typical corner, with each SRAM at its Liberty power plus 3 mW.

| target | requirement | measured | run, commit | state |
|---|---|---|---|---|
| power on the bench's workload (slice, reference unit, block) | 30.72 MS/s: at most 19.5, 19.0 and 100.0 mW; 46.08 MS/s: at most 32.25, 22.5 and 156.0 mW | 30.72: base 12.75, 15.77, 69.79 mW; final 15.38, 15.97, 81.06 mW. 46.08: base 20.98, 16.76, 103.89 mW; final 24.51, 16.95, 118.82 mW | 140 to 151 at 23090ec | met |
| power on the full-scale workload (slice, reference unit, block) | as above | 30.72: base 14.25, 15.94, 76.38 mW; final 17.37, 16.21, 89.52 mW. 46.08: base 23.31, 17.08, 114.24 mW; final 27.96, 17.39, 133.88 mW | full-scale runs of the release run at 23090ec | met |
| core clock, setup (slice, reference unit, top) | 904.2 ps, 27 ps uncertainty | base +41.9, +32.5, +88.5 / +33.6, +40.5, +49.5 ps; final +38.8, +39.6, +57.0 / +36.8, +37.2, +59.8 ps | 140 to 151 at 23090ec | met |
| hold at the fast corner, 8 ps uncertainty | no negative slack | base +9.3, +11.6, +6.2 / +7.2, +10.8, +7.2 ps; final +6.2, +10.5, +6.1 / +11.1, +10.9, +7.0 ps | 140 to 151 at 23090ec | met |
| flat timing across the hierarchy | no negative slack | setup +27.3 / +33.2 ps (base), +37.0 / +36.6 ps (final); hold +6.3 / +7.2 ps (base), +5.8 / +7.0 ps (final), both modes at FF; every input class within the margin that the top's ECO takes for it | release run at 23090ec (`make flat-timing`) | met |
| AXI4-Lite clock, scan shift clock | 1,808.4 ps; 10 ns | within the top's slack above; `scan_en` timed in shift mode | 140 to 151 at 23090ec | met |
| port budgets | 410, 450, 990 ps | sign-off's port checks pass at every level | 140 to 151 at 23090ec | met |
| RX in to RX out | at most 8 core cycles | 4 cycles (bench), both variants | 140 to 151 at 23090ec | met |
| sample rate on all eight chains | 36 cycles a sample / 24 | 36 / 24 cycles (bench) | 140 to 151 at 23090ec | met |
| RX out range, `METAL_REVISION`, `SAMPLE_RATE` | -2047..2047; fields read 1, and 0 / 1 | bench run `metal` and every `STATUS` read, on RTL and netlists; planted faults fail it | 140 to 151 at 23090ec | met |
| utilization at placement | slice 50%, reference unit 52%, within 1 point (final) | 50.3% and 52.6% / 50.3% and 52.4% (base 48.7% and 50.0% / 50.3% and 50.0%) | release run at 23090ec (floorplan check) | met |
| footprint of release 1.3 | outline, pins, pin order, macros, channels, grid and spare cells as released; the 46.08 MS/s slice's banks to a record of their own | identical at every level in both revisions of both variants | release run at 23090ec (footprint check) | met |
| outline | 1.76 to 1.84 tall to wide, at most 61,500 um2 | 182.088 x 327.510 um, 1.799, 59,636 um2, both variants | 140 to 151 at 23090ec (floorplan check, sign-off goals) | met |
| partition outlines | slice 8,870 to 9,250 um2, reference unit 8,880 to 9,250 um2 | 174.042 x 52.380 um (9,116 um2), 124.200 x 73.440 um (9,121 um2) | 140 to 151 at 23090ec (sign-off goals) | met |
| channels between partitions | at most 12 um | 8.08 to 8.10 um | release run at 23090ec (floorplan check) | met |
| SLVT share | at most 28% of cells | 1.5% of 107,595 cells / 1.6% of 106,593 (final block), at most 2.3% at any level | release run at 23090ec (SLVT check) | met |
| static IR drop | 2% per rail (0.8% partition, 1.2% top) | base 0.09%, 0.10%, 0.14% / 0.12%, 0.09%, 0.16%; final 0.10%, 0.11%, 0.23% / 0.14%, 0.09%, 0.19% | 140 to 151 at 23090ec | met |
| placed cells | about 116,000 | 107,595 / 106,593 (final, routed, spare cells included) | 140 to 151 at 23090ec | under the estimate |
| identical outlines, pins, macros and grid in both revisions | identical | identical at every level of both variants | release run at 23090ec (revision comparison) | met |
| mutants | 85% of 30, 70% of 20 in control | slice 90.0/75.0% and 93.3/75.0% / 86.7/85.0% and 90.0/85.0% (base, final); reference unit 100/100%; top 93.3/90.0% and 96.7/95.0% / 93.3/95.0% and 96.7/95.0% | 140 to 151 at 23090ec | met |
| scan | 24 chains, under about 1,500 flops each | 24 chains, every chain shifted in simulation on the routed netlists, both variants | release run at 23090ec (scan shift) | met |
| four-state run after reset | no unknown control output | none in 444 cycles, both revisions of both variants | release run at 23090ec (four-state run) | met |

The picture is the final revision's routed top of release 2.0 at
30.72 MS/s (run 145). The 46.08 MS/s variant's final top of run 151 is
[runs/fragaria_sic_46-final.png](runs/fragaria_sic_46-final.png), and its
final slice, with its four banks stacked in the corners (run 135, the same
layout as run 147), is
[runs/canceller_slice_46-final.png](runs/canceller_slice_46-final.png).
CI, with the 46.08 MS/s variant's part running beside the rest, passed in
14.7 minutes from a clean clone of df76653 with an empty home folder, and
in 16.4 minutes at 1453aea; the commits after it change the set-switch
runs' rule and documents, which CI does not run.

## Open items

- The locked testbench and model are still release 1.2's; the
  46.08 MS/s variant's bench is a patch on them (`tb/variant_46`) that make
  applies to a copy. Folding the patch into the bench waits for the lock to
  move to the patched bench.
- The power figures hold while the set in use stays the same from frame to
  frame. With a set switch in every frame the final slice misses its goal,
  by 1.05 mW at 30.72 MS/s and 0.82 mW at 46.08 MS/s; a switch every second
  frame meets every goal ([runs/set_switch_power.rst](runs/set_switch_power.rst)).
- Hold margins stay thin: the tops +6.1 to +7.2 ps, flat timing +5.8 ps in
  the final 30.72 MS/s variant's shift mode at FF.
- Flat timing picks its reference register before it reads the parasitics,
  sign-off after; the input margins follow flat timing's choice, which costs
  the final top about 25 ps of setup ([runs/input_hold_margin.rst](runs/input_hold_margin.rst)).
- In the 46.08 MS/s variant bank 1 of each chain stands two M4 pitches above
  bank 0, not flush, because the banks' wide M4 obstructions need the space.
- Survivors of the mutant check with their reasons are in
  [runs/verification_closure.rst](runs/verification_closure.rst); the
  kept-word logic is redundant at block level, so its faults are caught by
  the slice unit bench and the planted faults of both variants
  (`make check-kept-words-bad`), not by the block bench.
- The kit's flow has no metal fill for ASAP7, and the SRAMs have no layout,
  so their cells are empty in every GDS; their timing views are typical
  only, so every SRAM figure is an estimate.
- The locked `cells` figures (44,000, 36,000 and 20,000) are twice the
  requirements' estimates; they bound synthesis from above only.

Closed in this work: the release run of release 2.0 from a clean clone
with the release bars (`make signoff: 128 passed, 0 failed`, runs 140 to
151), `make handoff` and `make compare-liberty` of both variants (every
model within 1.3 ps of its routed level at SS and 0.8 ps at FF), the
integration tables of both variants (`make integration-notes` with and
without `VARIANT=46`), the release record with the worst path of every
run and the 30.72 MS/s variant beside release 1.3, and the 46.08 MS/s
variant's power breakdown by kind and unit on both workloads
([runs/power_breakdown.rst](runs/power_breakdown.rst)). A new checkout of an
existing build no longer redoes the full-scale and set-switch power runs,
whose partition configurations now count by their content.

## Building

The project needs the machine's EDA tools and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts.
The four tools of the flow (synthesis, place and route, simulation and
equivalence), their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). Build results go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: the slice's flow through detailed placement in both revisions with the floorplan, utilization, scan and revision checks, equivalence of the placed netlist with the RTL, the early sign-off of every level, the SLVT, scan-shift and four-state checks with their bad inputs, the unit and coefficient reset benches, the planted faults of the benches and of the kept coefficient words, the full-scale design descriptions' drift check, and sign-off's lock, design, bench, mutant and coverage checks; beside it the 46.08 MS/s variant's sign-off lock, design, bench, mutant and coverage checks, the early sign-off of every level from synthesis, and its unit, coefficient reset, four-state and patched-testbench runs |
| `make place-canceller_slice` | one level through placement (also `reference_unit` and `fragaria_sic`) |
| `make signoff` | both variants in both revisions (runs 30-base to 46-final, the revisions of a variant side by side): every level from the RTL to GDS with its views, its whole sign-off run, its power on the full-scale workload (sign-off's power and goals checks), flat timing, scan shift through every chain, the four-state, coefficient reset and unit benches, the floorplan, footprint and SLVT checks, the change scripts in metal on the routed slice and top, the patched testbench in both variants, the planted faults of the benches, then the revision comparison and the full-scale tables; one summary line an item in `build/signoff-summary/summary.txt`. `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff` | from what `make signoff` built, without rerunning a layout stage, after its own checks' planted faults (`make handoff-bad-inputs`): the hand-off views of every level in both revisions, in `build/handoff/base` and `build/handoff/final` (`build/handoff_46/...` with `VARIANT=46`): GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF by corner, SDC by mode |
| `make power-breakdown` | power of every level by kind and by unit from the sign-off runs (`POWER_RUNS_SUFFIX=-full-scale` for the full-scale runs, `POWER_BUFFERS=yes` for what each hold and repair buffer serves), for [runs/power_breakdown.rst](runs/power_breakdown.rst) |
| `make full-scale-LEVEL` | one level's power on the full-scale workload in `REVISION`, judged against its goal |
| `make check-coefficient-reset`, `make check-units` | the coefficient reset bench and the unit benches, both revisions of `VARIANT` |
| `make check-bench-variant` | the testbench patched for the 46.08 MS/s variant, every run in both revisions of both variants |
| `make set-switch-LEVEL` | one level's power with a set switch every 1, 2, 4 and 8 frames (`SET_SWITCH_RATES`) |
| `make compare-liberty` | a level's hand-off Liberty model against its routed layout (`COMPARE_LEVEL`) |
| `make integration-notes` | the generated tables of [doc/integration.rst](doc/integration.rst) from the build (`VARIANT=46`: the variant's tables) |

`REVISION=final` builds the final revision, `VARIANT=46` the 46.08 MS/s
variant (folders `build/LEVEL_46[-final]`, configurations
`signoff/LEVEL_46.toml`), and `THREADS` sets the thread count (4 by default).

Release 2.0 is rebuilt from its own commit: `git checkout 23090ec`, then
`make signoff THREADS=4 SIGNOFF_FLAGS=--release` with `build/` empty, and
`make handoff` and `make handoff VARIANT=46`. Release 1.3 is rebuilt the
same way from c885484 (`make handoff` alone); it was built so in its own
release run and not again since.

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
