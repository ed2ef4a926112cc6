# Fragaria-SIC

Fragaria-SIC is the cross-antenna self-interference canceller for one 8T8R
subarray of a full-duplex massive-MIMO small cell. For each of the eight
receive chains it evaluates a memory polynomial of the eight delayed transmit
references (three taps on the linear and three on the cubic basis, and two on
a fifth-order basis in the final revision) and subtracts the sum from the
received sample. It is built in ASAP7 at 1,105.92 MHz as a top level
(`fragaria_sic`) with one reference unit and four canceller slices as hardened
partitions, with 12 `fakeram_256x64` SRAMs, and is delivered in two
revisions, `base` and `final`.

![Routed top level, base revision](runs/fragaria_sic.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is [doc/design_review.rst](doc/design_review.rst). Runs and
their records are in [runs/](runs/runs.rst).

## Status

Both revisions are signed off: the slice, the reference unit and the top
each give `SIGNOFF PASS` in a whole run, in the base revision (runs 48, 51
and 56) and in the final one (runs 49, 50 and 55), and flat timing across
the hierarchy passes in both. The figures below are sign-off's own unless the run says
otherwise; slack is the worst over both modes at the slow (SS, 0.63 V,
100 C, 5% OCV) and fast corners.

| target | requirement | measured | run, commit | state |
|---|---|---|---|---|
| core clock, setup (slice, reference unit, top) | 904.2 ps, 27 ps uncertainty | +34.6, +39.3, +114.6 ps (base); +18.9, +32.9, +112.6 ps (final) | 48 to 51 at 8b2ce40, 55 at 692d6d0, 56 at 07048cf | met |
| hold at the fast corner, 8 ps uncertainty | no negative slack | +9.1, +10.2, +6.1 ps (base); +8.8, +10.9, +5.2 ps (final) | 48 to 51 at 8b2ce40, 55 at 692d6d0, 56 at 07048cf | met |
| flat timing across the hierarchy | no negative slack | base: setup +34.6 ps, hold +5.8 ps; final: setup +18.8 ps, hold +5.2 ps; shift mode met | `make flat-timing`: base at cde3bd1, final on runs 49, 50 and 55 at 692d6d0 | met |
| AXI4-Lite clock, scan shift clock | 1,808.4 ps; 10 ns | within the top's slack above | 55 at 692d6d0, 56 at 07048cf | met |
| port budgets | 410, 450, 990 ps | sign-off's sdc and slack checks pass | 55 at 692d6d0, 56 at 07048cf | met |
| RX in to RX out | at most 8 core cycles | 4 cycles (bench) | 55 at 692d6d0, 56 at 07048cf | met |
| sample rate on all eight chains | 36 cycles a sample | 36 cycles (bench) | 55 at 692d6d0, 56 at 07048cf | met |
| utilization, slice and reference unit | 50% and 52% | 50.5% and 50.4% at placement; 54.8% and 52.5% routed | CI check at global placement, 6a11ac6; routed in runs 48 and 51 at 8b2ce40 | met at placement |
| channels between partitions | at most 12 um | 8.08 um | top floorplan, 1104dcc | met |
| SLVT share | at most 28% of cells | 7.1% of 115,953 cells (final, routed) | 49, 50 at 8b2ce40, 55 at 692d6d0 | met |
| static IR drop | 2% per rail (0.8% partition, 1.2% top) | 0.11% to 0.12% in the partitions, 0.25% at the top | 48 to 51 at 8b2ce40, 55 at 692d6d0, 56 at 07048cf | met |
| placed cells | about 116,000 | 115,953 (final, routed) | 49, 50 at 8b2ce40, 55 at 692d6d0 | met |
| outline | about 1.8 times as tall as wide | 177.1 x 337.2 um, 1.90 | 55 at 692d6d0 | open (see below) |
| identical outlines, pins and macros in both revisions | identical | sign-off's frozen check passes in the final runs | 49, 50 at 8b2ce40, 55 at 692d6d0 | met |
| mutants | 85% of 30, 70% of 20 in control | 28/30 and 17/20 (base), 29/30 and 19/20 (final) | `runs/verification_closure.rst`, 70fc9c8 | met |
| coverage | 90% of lines and branches | 100% of lines, 98.8% of branches | 55 at 692d6d0 | met |
| scan | 24 chains, under about 1,500 flops each | 24 chains, longest 1,044 flops, shifted in simulation | `runs/verification_closure.rst`, cadabcc | met |
| four-state run after reset | no unknown control output | none in 444 cycles, both revisions | `make check-four-state`, 6df35ca | met |

The layout pictures of the routed partitions are
[runs/canceller_slice.png](runs/canceller_slice.png) and
[runs/reference_unit.png](runs/reference_unit.png).

## RTL freeze

The RTL is frozen at commit ff2795d, after the first full pass of every
level to GDS and sign-off. The outlines are sized for the final revision:
the slice is 155.844 x 55.080 um, the reference unit 123.066 x 72.900 um and
the top 177.066 x 337.230 um. Placed areas, macro areas and the outlines
that the target utilizations give are in
[runs/rtl_freeze.rst](runs/rtl_freeze.rst).

## Open items

- The slice's core is 5% smaller than its 50% target gives for the final
  revision at placement (52.8% without taps, 51.5% with them in the
  floorplan check, whose band is 3 points); the next floorplan revision
  widens it by about 8 um.
- The die is 1.90 times as tall as wide against about 1.8, because the band
  over the slice's SRAMs grew to 12 um for the nets that cross it.
- Three mutants of the base revision survive (the router's wait for a
  running sweep, which no input can show in the base schedule; an early set
  switch that the specification allows at the present port latency; the
  register bus's discard flag, which the bus latency hides), with the
  reasons in [runs/verification_closure.rst](runs/verification_closure.rst).
- One register of the slice's coefficient buffer drives both chains across
  the SRAMs and is clocked early from a nearer tree net; a copy for each
  chain in the RTL would remove that.
- `make signoff` as a whole, from a clean checkout, has not been run in one
  piece; its stages and sign-off runs were run one by one.

## Building

The project needs the machine's EDA tools and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts.
The four tools of the flow (synthesis, place and route, simulation and
equivalence), their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). Build results go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: the slice's flow through global placement with its checks, equivalence of that netlist with the RTL, the early sign-off of every level, the floorplan, scan, SLVT, scan-shift and four-state checks with their bad inputs, and sign-off's lock, design, bench, mutant and coverage checks |
| `make place-canceller_slice` | one level through placement (also `reference_unit` and `fragaria_sic`) |
| `make signoff` | every level from the RTL to GDS and hand-off views, every sign-off run, flat timing, the scan shift and the four-state run |
| `make handoff` | the hand-off views of every level in `build/handoff/` (GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode) |

`REVISION=final` builds the final revision and `THREADS` sets the thread
count (4 by default).
