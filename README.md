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

![Routed top level of release 2.1, final revision, 30.72 MS/s, run 157](runs/fragaria_sic.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review of the plan is [doc/design_review.rst](doc/design_review.rst), and
chip integration is described in [doc/integration.rst](doc/integration.rst).
Runs and their records are in [runs/](runs/runs.rst).

## Status

Release 2.1 ([runs/release_2.1.rst](runs/release_2.1.rst)) mends three
faults of release 2.0 in both revisions of both variants: `ENABLE` 0 now
stops cancellation also while TX strobes are stopped, a `SET_SELECT` write
of the set that the pending request already names no longer postpones the
switch, and shift mode is timed with a scan clock at each clock port and
the ports' 20 ps of skew between them. Its design is 1714609. Two
`make signoff SIGNOFF_FLAGS=--record` of both variants there each gave
`make signoff: 128 passed, 0 failed` and SIGNOFF PASS in all twelve whole
runs: runs 152 to 163 in the development build, which began empty on this
machine, and runs 164 to 175 from a clean clone with an empty build
folder, with equal figures and byte-equal final DEFs. Their figures are
recorded in `runs/signoff.csv` (3eeb26a). With the release bars
(`--release`), which compare with that record, each level's sign-off run
alone on the clean clone's layouts gave SIGNOFF PASS at all twelve levels
at 480cce5 (runs 176 to 187); one `make signoff` with them from an empty
build has not been run. The partitions keep release 2.0's figures; the
tops are new. Release 2.0 (23090ec,
[runs/release_2.0.rst](runs/release_2.0.rst)) stays buildable from its
commit.

The figures below are sign-off's own from runs 152 to 163 at 1714609
(equal in runs 164 to 175), unless the row says otherwise, 30.72 MS/s first and 46.08 MS/s after the slash
where they differ. Slack is the worst over both modes, setup at the slow
corner (SS, 0.63 V, 100 C) and hold at the fast one, with 5% OCV, 27 ps and
8 ps of uncertainty, and 20 ps more between the two clock ports in both
modes. Power is at the typical corner, with each SRAM at its Liberty power
plus 3 mW.

| target | requirement | measured | run, commit | state |
|---|---|---|---|---|
| power on the bench's workload (slice, reference unit, block) | 30.72 MS/s: at most 19.5, 19.0 and 100.0 mW; 46.08 MS/s: at most 32.25, 22.5 and 156.0 mW | 30.72: base 12.75, 15.77, 69.80 mW; final 15.38, 15.97, 81.01 mW. 46.08: base 20.98, 16.76, 104.02 mW; final 24.51, 16.95, 118.99 mW | 152 to 163 at 1714609 | met |
| power on the full-scale workload (slice, reference unit, block) | as above | 30.72: base 14.25, 15.94, 76.37 mW; final 17.37, 16.21, 89.46 mW. 46.08: base 23.31, 17.08, 114.38 mW; final 27.96, 17.39, 134.05 mW | full-scale runs of the same `make signoff` at 1714609 | met |
| core clock, setup (slice, reference unit, top) | 904.2 ps, 27 ps uncertainty | base +41.9, +32.5, +74.1 / +33.6, +40.5, +78.0 ps; final +38.8, +39.6, +64.0 / +36.8, +37.2, +57.3 ps | 152 to 163 at 1714609 | met |
| hold at the fast corner, 8 ps uncertainty | no negative slack | base +9.3, +11.6, +7.1 / +7.2, +10.8, +7.5 ps; final +6.2, +10.5, +7.2 / +11.1, +10.9, +7.0 ps | 152 to 163 at 1714609 | met |
| flat timing across the hierarchy | no negative slack | setup +27.3 / +33.2 ps (base), +37.0 / +36.6 ps (final); hold +7.2 / +7.0 ps (base), +7.3 / +6.9 ps (final), both modes at FF; every input class within the margin that the top's ECO takes for it | same `make signoff` at 1714609 (`make flat-timing`) | met |
| AXI4-Lite clock, scan shift clock | 1,808.4 ps; 10 ns | within the top's slack above; `scan_en` timed in shift mode; in shift mode the AXI ports count from the scan clock at `axi_clk` (`s_axi_*` hold +8.4 to +8.8 ps in flat timing at FF) | 152 to 163 at 1714609 | met |
| port budgets | 410, 450, 990 ps | sign-off's port checks pass at every level | 152 to 163 at 1714609 | met |
| RX in to RX out | at most 8 core cycles | 4 cycles (bench), both variants | 152 to 163 at 1714609 | met |
| sample rate on all eight chains | 36 cycles a sample / 24 | 36 / 24 cycles (bench) | 152 to 163 at 1714609 | met |
| RX out range, `METAL_REVISION`, `SAMPLE_RATE` | -2047..2047; fields read 1, and 0 / 1 | bench run `metal` and every `STATUS` read, on RTL and netlists; planted faults fail it | 152 to 163 at 1714609 | met |
| `ENABLE` 0 with TX stopped, repeated `SET_SELECT` | RX unchanged within the stated bound; no switch postponed | unit bench tests of the top's units, both revisions of both variants; each fails on the RTL before the mend | same `make signoff` at 1714609 (unit benches) | met |
| utilization at placement | slice 50%, reference unit 52%, within 1 point (final) | 50.3% and 52.6% / 50.3% and 52.4% (base 48.7% and 50.0% / 50.3% and 50.0%) | same `make signoff` at 1714609 (floorplan check) | met |
| footprint of release 1.3 | outline, pins, pin order, macros, channels, grid and spare cells as released; the 46.08 MS/s slice's banks to a record of their own | identical at every level in both revisions of both variants | same `make signoff` at 1714609 (footprint check) | met |
| outline | 1.76 to 1.84 tall to wide, at most 61,500 um2 | 182.088 x 327.510 um, 1.799, 59,636 um2, both variants | 152 to 163 at 1714609 (floorplan check, sign-off goals) | met |
| partition outlines | slice 8,870 to 9,250 um2, reference unit 8,880 to 9,250 um2 | 174.042 x 52.380 um (9,116 um2), 124.200 x 73.440 um (9,121 um2) | 152 to 163 at 1714609 (sign-off goals) | met |
| channels between partitions | at most 12 um | 8.08 to 8.10 um | same `make signoff` at 1714609 (floorplan check) | met |
| SLVT share | at most 28% of cells | 1.5% of 107,438 cells / 1.6% of 106,773 (final block), at most 2.3% at any level | same `make signoff` at 1714609 (SLVT check) | met |
| static IR drop | 2% per rail (0.8% partition, 1.2% top) | base 0.09%, 0.10%, 0.25% / 0.12%, 0.09%, 0.21%; final 0.10%, 0.11%, 0.13% / 0.14%, 0.09%, 0.19% | 152 to 163 at 1714609 | met |
| placed cells | about 116,000 | 107,438 / 106,773 (final, routed, spare cells included) | 152 to 163 at 1714609 | under the estimate |
| identical outlines, pins, macros and grid in both revisions | identical | identical at every level of both variants | same `make signoff` at 1714609 (revision comparison) | met |
| mutants | 85% of 30, 70% of 20 in control | slice 90.0/75.0% and 93.3/75.0% / 86.7/85.0% and 90.0/85.0% (base, final); reference unit 100/100%; top 93.3/90.0% and 96.7/95.0% / 93.3/95.0% and 96.7/95.0% | 152 to 163 at 1714609 | met |
| scan | 24 chains, under about 1,500 flops each | 24 chains, every chain shifted in simulation on the routed netlists, both variants | same `make signoff` at 1714609 (scan shift) | met |
| four-state run after reset | no unknown control output | none in 444 cycles, both revisions of both variants | same `make signoff` at 1714609 (four-state run) | met |

The picture is the final revision's routed top of release 2.1 at
30.72 MS/s (run 157). The 46.08 MS/s variant's final top of run 163 is
[runs/fragaria_sic_46-final.png](runs/fragaria_sic_46-final.png), and its
final slice, with its four banks stacked in the corners (run 135, the same
layout as runs 147 and 159), is
[runs/canceller_slice_46-final.png](runs/canceller_slice_46-final.png).
CI, with the 46.08 MS/s variant's part running beside the rest, passed in
22 minutes from a clean clone of 1714609 with an empty home folder, beside
the sign-off run; the commits after it change the sign-off record, the
integration tables' generator and documents.

## Open items

- The locked testbench and model are still release 1.2's; the
  46.08 MS/s variant's bench is a patch on them (`tb/variant_46`) that make
  applies to a copy. Folding the patch into the bench waits for the lock to
  move to the patched bench.
- The power figures hold while the set in use stays the same from frame to
  frame. With a set switch in every frame the final slice misses its goal,
  by 1.05 mW at 30.72 MS/s and 0.82 mW at 46.08 MS/s; a switch every second
  frame meets every goal ([runs/set_switch_power.rst](runs/set_switch_power.rst)).
- Hold margins stay thin: the tops +7.0 to +7.5 ps, flat timing +6.9 ps in
  the final 46.08 MS/s variant at FF. The AXI inputs, which the top's ECO
  no longer pads for a shift-mode reference on the core tree, hold with
  +8.4 to +8.8 ps in flat timing at FF in both modes.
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

Closed in this work: `ENABLE` 0 with TX strobes stopped, which left the
last frame's estimate subtracted, and a repeated `SET_SELECT` write of the
pending set, which could postpone the switch forever, both mended in the
top's RTL with a unit-bench test each that fails before the mend; shift
mode timed with `scan_clk` at `core_clk` and `scan_axi_clk` at `axi_clk`,
20 ps apart at most, with the AXI side's ports on `scan_axi_clk`; the
interface description's relations at the ports that were missing or
misstated (reset answers, coefficient source, `TX_OVERRUN`, response
latencies, which frame cancels an RX sample); the whole sign-off of both
variants at 1714609 (runs 152 to 163) with `make handoff`, the tops'
`make compare-liberty` (within 1.1 ps at SS and 0.6 ps at FF) and the
integration tables of both variants, whose port margins now separate setup
from hold paths.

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

Release 2.1 is rebuilt from 3eeb26a, which is 1714609 with the figures
that runs 152 to 163 recorded: `git checkout 3eeb26a`, then
`make signoff THREADS=4 SIGNOFF_FLAGS=--release` with `build/` empty, and
`make handoff` and `make handoff VARIANT=46`. At 1714609 itself a run with
`--release` compares with release 2.0's record and fails on the tops'
moved figures.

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
