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

![Routed top level, final revision](runs/fragaria_sic.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review of the plan is [doc/design_review.rst](doc/design_review.rst), and
chip integration is described in [doc/integration.rst](doc/integration.rst).
Runs and their records are in [runs/](runs/runs.rst).

## Status

Release 1.0 of both revisions is commit 2d3e8f3, recorded in
[runs/release_1.0.rst](runs/release_1.0.rst).
It is signed off: one `make signoff` from a clean checkout
of commit 2d3e8f3 with `build/` empty, at four threads and with the release
bars, gave `SIGNOFF PASS` at all three levels in both revisions (runs 74 to
79) and passed every check of the project's own (40 items, 0 failed). The figures below are
sign-off's own from that run unless the row says otherwise. Slack is the
worst over both modes, setup at the slow corner (SS, 0.63 V, 100 C) and hold
at the fast one, with 5% OCV, 27 ps and 8 ps of uncertainty, and 20 ps more
between the two clock ports. The outlines were redrawn in this release (the
slices now span the die with their SRAMs in the corners), so earlier runs'
figures no longer apply.

| target | requirement | measured | run, commit | state |
|---|---|---|---|---|
| core clock, setup (slice, reference unit, top) | 904.2 ps, 27 ps uncertainty | base +33.1, +28.6, +96.3 ps; final +42.5, +38.3, +141.8 ps | 74 to 79 at 2d3e8f3 | met |
| hold at the fast corner, 8 ps uncertainty | no negative slack | base +9.6, +10.8, +8.0 ps; final +11.5, +10.2, +4.9 ps | 74 to 79 at 2d3e8f3 | met |
| flat timing across the hierarchy | no negative slack | base: setup +28.6 ps, hold +8.0 ps; final: setup +37.7 ps, hold +4.9 ps; core clock skew 34.0 to 39.4 ps at SS | 74 to 79 at 2d3e8f3 (`make flat-timing`) | met |
| AXI4-Lite clock, scan shift clock | 1,808.4 ps; 10 ns | within the top's slack above | 74 to 79 at 2d3e8f3 | met |
| port budgets | 410, 450, 990 ps | sign-off's port checks pass at every level | 74 to 79 at 2d3e8f3 | met |
| RX in to RX out | at most 8 core cycles | 4 cycles (bench) | 74 to 79 at 2d3e8f3 | met |
| sample rate on all eight chains | 36 cycles a sample | 36 cycles (bench) | 74 to 79 at 2d3e8f3 | met |
| utilization at placement, final revision | slice 50%, reference unit 52%, within 1 point | 50.1% and 52.1% (base 49.1% and 49.9%); routed, from sign-off's cell area, 52.4% and 53.5% | 74 to 79 at 2d3e8f3 (floorplan check) | met |
| outline | 1.76 to 1.84 tall to wide, at most 61,500 um2 | 182.088 x 327.510 um, 1.799, 59,636 um2 | 74 to 79 at 2d3e8f3 (floorplan check, sign-off goals) | met |
| partition outlines | slice 8,870 to 9,250 um2, reference unit 8,880 to 9,250 um2 | 174.042 x 52.380 um (9,116 um2), 124.200 x 73.440 um (9,121 um2) | 74 to 79 at 2d3e8f3 (sign-off goals) | met |
| channels between partitions | at most 12 um | 8.08 to 8.10 um | 74 to 79 at 2d3e8f3 (floorplan check) | met |
| SLVT share | at most 28% of cells | 2.9% of 114,826 cells (final, routed) | 74 to 79 at 2d3e8f3 (SLVT check) | met |
| static IR drop | 2% per rail (0.8% partition, 1.2% top) | 0.11% slice, 0.13% reference unit, 0.21% top (base); 0.11%, 0.13% and 0.26% (final) | 74 to 79 at 2d3e8f3 | met |
| placed cells | about 116,000 | 114,826 (final, routed) | 74 to 79 at 2d3e8f3 | met |
| identical outlines, pins, macros and grid in both revisions | identical | identical at every level; the final runs' frozen check passes | 74 to 79 at 2d3e8f3 (revision comparison) | met |
| mutants | 85% of 30, 70% of 20 in control | 28/30 and 18/20 (base), 29/30 and 19/20 (final) | 74 to 79 at 2d3e8f3 | met |
| coverage | 90% of lines and branches | 100% of lines, 98.8% of branches | 74 to 79 at 2d3e8f3 | met |
| scan | 24 chains, under about 1,500 flops each | 24 chains, longest 1,044 flops, every chain shifted in simulation | 74 to 79 at 2d3e8f3 (scan shift) | met |
| four-state run after reset | no unknown control output | none in 444 cycles, both revisions | 74 to 79 at 2d3e8f3 (four-state run) | met |

## Open items

- Release 1.1 (power goals, spare cells, the items below marked closed) is
  not yet declared: its figures are recorded from one `make signoff` of the
  commit named in [runs/power_breakdown.rst](runs/power_breakdown.rst), and
  the release run from a clean checkout is still to be made. The table above
  is release 1.0's.
- Survivors of the mutant check with their reasons are in
  [runs/verification_closure.rst](runs/verification_closure.rst): two
  rounding bits, the register bus's discard flag and, in the base revision,
  the router's wait for a running sweep.
- The coefficient reset bench (`make check-coefficient-reset`) leaves two
  cases open: a word whose set is the set in use, or a requested set, with
  its turn in the reset's first two cycles, and resets longer than the
  minimum or from a random start state.
- The kit's flow has no metal fill for ASAP7, and `fakeram_256x64` has no
  layout, so its cells are empty in every GDS.
- The locked `cells` figures (44,000, 36,000 and 20,000) are twice the
  requirements' estimates; they bound synthesis from above only.

Closed since release 1.0: the top's placement, stream and power grid are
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
| `make handoff` | from what `make signoff` built, without rerunning a layout stage: the hand-off views of both revisions in `build/handoff/base` and `build/handoff/final` (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF by corner, SDC by mode) |
| `make compare-liberty` | a level's hand-off Liberty model against its routed layout (`COMPARE_LEVEL`) |
| `make integration-notes` | the generated tables of [doc/integration.rst](doc/integration.rst) from the build |

`REVISION=final` builds the final revision and `THREADS` sets the thread
count (4 by default).

Release 1.0 is rebuilt from its own commit: `git checkout 2d3e8f3`, then
`make signoff THREADS=4` with `build/` empty, and `make handoff`. Its limits
are those of that commit, without the power goals, and its list of open
items is `signoff/pending`.
