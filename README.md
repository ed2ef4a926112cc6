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

![Routed top level, final revision, run 101](runs/fragaria_sic.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review of the plan is [doc/design_review.rst](doc/design_review.rst), and
chip integration is described in [doc/integration.rst](doc/integration.rst).
Runs and their records are in [runs/](runs/runs.rst).

## Status

Release 1.1 of both revisions is commit 0c0250a, recorded in
[runs/release_1.1.rst](runs/release_1.1.rst), and is signed off: one
`make signoff` from a clean checkout with the release bars gave
`SIGNOFF PASS` at all three levels in both revisions and passed all 44 of
its items (runs 96 to 101). It meets the power goals of every level, has
spare cells in every level, times `scan_en` in shift mode, and its hand-off
models carry one derate on every arc. Release 1.0 is commit 2d3e8f3
([runs/release_1.0.rst](runs/release_1.0.rst)).

The figures below are sign-off's own from runs 96 to 101 unless the row says
otherwise; they equal the recorded figures of runs 90 to 95 at 584c23f.
Slack is the worst over both modes, setup at the slow corner (SS, 0.63 V,
100 C) and hold at the fast one, with 5% OCV, 27 ps and 8 ps of uncertainty,
and 20 ps more between the two clock ports. Power is at the typical corner
on the bench's workload ([runs/power_breakdown.rst](runs/power_breakdown.rst)).

| target | requirement | measured | run, commit | state |
|---|---|---|---|---|
| power (slice, reference unit, block) | at most 19.5, 19.0 and 100.0 mW | base 16.34, 15.76, 83.85 mW; final 19.05, 15.97, 95.57 mW (before, release 1.0: base 18.9, 27.6, 106.8 mW; final 20.4, 27.9, 113.5 mW, runs 74 to 79 at 2d3e8f3) | 96 to 101 at 0c0250a | met |
| core clock, setup (slice, reference unit, top) | 904.2 ps, 27 ps uncertainty | base +39.2, +32.5, +90.2 ps; final +35.7, +39.6, +93.7 ps | 96 to 101 at 0c0250a | met |
| hold at the fast corner, 8 ps uncertainty | no negative slack | base +12.1, +11.6, +6.3 ps; final +7.0, +10.5, +7.6 ps | 96 to 101 at 0c0250a | met |
| flat timing across the hierarchy | no negative slack | base: setup +27.3 ps, hold +4.1 ps; final: setup +35.6 ps, hold +1.3 ps (shift mode, FF); core clock skew 37.2 and 41.1 ps at SS | 96 to 101 at 0c0250a (`make flat-timing`) | met |
| AXI4-Lite clock, scan shift clock | 1,808.4 ps; 10 ns | within the top's slack above; `scan_en` timed in shift mode | 96 to 101 at 0c0250a | met |
| port budgets | 410, 450, 990 ps | sign-off's port checks pass at every level | 96 to 101 at 0c0250a | met |
| RX in to RX out | at most 8 core cycles | 4 cycles (bench) | 96 to 101 at 0c0250a | met |
| sample rate on all eight chains | 36 cycles a sample | 36 cycles (bench) | 96 to 101 at 0c0250a | met |
| utilization at placement, final revision | slice 50%, reference unit 52%, within 1 point | 49.2% and 52.6% (base 48.8% and 50.0%) | 96 to 101 at 0c0250a (floorplan check) | met |
| outline | 1.76 to 1.84 tall to wide, at most 61,500 um2 | 182.088 x 327.510 um, 1.799, 59,636 um2 | 96 to 101 at 0c0250a (floorplan check, sign-off goals) | met |
| partition outlines | slice 8,870 to 9,250 um2, reference unit 8,880 to 9,250 um2 | 174.042 x 52.380 um (9,116 um2), 124.200 x 73.440 um (9,121 um2) | 96 to 101 at 0c0250a (sign-off goals) | met |
| channels between partitions | at most 12 um | 8.08 to 8.10 um | 96 to 101 at 0c0250a (floorplan check) | met |
| SLVT share | at most 28% of cells | 3.3% of 115,245 cells (final, routed) | 96 to 101 at 0c0250a (SLVT check) | met |
| static IR drop | 2% per rail (0.8% partition, 1.2% top) | 0.09% slice, 0.10% reference unit, 0.16% top (base); 0.10%, 0.11% and 0.15% (final) | 96 to 101 at 0c0250a | met |
| placed cells | about 116,000 | 115,245 (final, routed, 984 spare cells included) | 96 to 101 at 0c0250a | met |
| spare cells | about 1% of each level's cells | 192 in each slice, 108 in the reference unit, 108 at the top (final) | 96 to 101 at 0c0250a | met |
| identical outlines, pins, macros and grid in both revisions | identical | identical at every level; the final runs' frozen check passes | 96 to 101 at 0c0250a (revision comparison) | met |
| mutants | 85% of 30, 70% of 20 in control | 28/30 and 18/20 (base), 29/30 and 19/20 (final) | 96 to 101 at 0c0250a | met |
| coverage | 90% of lines and branches | 100% of lines, 98.8% of branches | 96 to 101 at 0c0250a | met |
| scan | 24 chains, under about 1,500 flops each | 24 chains, every chain shifted in simulation, spare flops left out | 96 to 101 at 0c0250a (scan shift) | met |
| four-state run after reset | no unknown control output | none in 444 cycles, both revisions | 96 to 101 at 0c0250a (four-state run) | met |

The picture is the final revision's routed top of run 101.

## Open items

- The final slice meets its power goal by 0.45 mW, and flat timing's
  shift-mode hold at FF by 1.3 ps (final revision), so a change to the
  slice's flow can move either figure across its limit.
- The slice's final-revision utilization at placement is 49.2%, 0.2 points
  inside its band.
- Survivors of the mutant check with their reasons are in
  [runs/verification_closure.rst](runs/verification_closure.rst): two
  rounding bits, the register bus's discard flag and, in the base revision,
  the router's wait for a running sweep.
- The coefficient reset bench (`make check-coefficient-reset`) leaves one
  case open: a word whose set is the set in use, or a requested set, with
  its turn in the reset's first two cycles. Its runs with 40-cycle resets
  and from random start states were added after the release run
  ([runs/verification_closure.rst](runs/verification_closure.rst)).
- The kit's flow has no metal fill for ASAP7, and `fakeram_256x64` has no
  layout, so its cells are empty in every GDS.
- The locked `cells` figures (44,000, 36,000 and 20,000) are twice the
  requirements' estimates; they bound synthesis from above only.

Closed in release 1.1: the top's placement, stream and power grid are
settings of the common scripts; the top's hold repair pads only the ends
that miss; the partitions' views for the top are written from sign-off's
parasitics; every arc of the hand-off Liberty carries sign-off's derate; the
hand-off checks' planted faults are kept as cases that `make handoff` runs;
`scan_en` is timed in shift mode; a bench of its own checks which
coefficient words a core reset loses; CI and `make signoff` run the unit
benches in `tb/unit`.

## Building

The project needs the machine's EDA tools and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts.
The four tools of the flow (synthesis, place and route, simulation and
equivalence), their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). Build results go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: the slice's flow through detailed placement in both revisions with the floorplan, utilization, scan and revision checks, equivalence of the placed netlist with the RTL, the early sign-off of every level, the SLVT, scan-shift and four-state checks with their bad inputs, and sign-off's lock, design, bench, mutant and coverage checks |
| `make place-canceller_slice` | one level through placement (also `reference_unit` and `fragaria_sic`) |
| `make signoff` | both revisions, base first: every level from the RTL to GDS and views, each level's whole sign-off run, flat timing, scan shift through every chain, the four-state run, the floorplan and SLVT checks, then the revision comparison; one summary line an item in `build/signoff-summary/summary.txt`. `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff` | from what `make signoff` built, without rerunning a layout stage, after its own checks' planted faults (`make handoff-bad-inputs`): the hand-off views of both revisions in `build/handoff/base` and `build/handoff/final` (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF by corner, SDC by mode) |
| `make power-breakdown` | power of every level by kind and by unit from the sign-off runs, for [runs/power_breakdown.rst](runs/power_breakdown.rst) |
| `make check-coefficient-reset`, `make check-units` | the coefficient reset bench and the unit benches, both revisions |
| `make compare-liberty` | a level's hand-off Liberty model against its routed layout (`COMPARE_LEVEL`) |
| `make integration-notes` | the generated tables of [doc/integration.rst](doc/integration.rst) from the build |

`REVISION=final` builds the final revision and `THREADS` sets the thread
count (4 by default).

Release 1.0 is rebuilt from its own commit: `git checkout 2d3e8f3`, then
`make signoff THREADS=4` with `build/` empty, and `make handoff`. Its limits
are those of that commit, without the power goals, and its list of open
items is `signoff/pending`.
