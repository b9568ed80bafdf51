# A-scan pipeline (`ascan`)

`ascan` is the spectral-domain OCT A-scan pipeline of the Arvika-ASP, hardened
as one flat block on IHP SG13G2. It takes two 12-bit pixels per `cam_clk`
cycle from a 1,024-pixel line camera, removes a per-pixel running-median
background, resamples each line to linear wavenumber with a windowed-sinc
interpolator, multiplies it by a dispersion phasor, transforms it with a
1,024-point streaming FFT and sends the 512 positive-depth bins as log2 of
the squared magnitude to the DMA engine on `core_clk`. It holds ten SRAMs
and about 53,600 standard cells. The base grade closes at 120 MHz, and the
125 MHz grade is the same routed database after a timing ECO round, which
found nothing to repair.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of release 1.2 (`make doc-picture`, run
r17): the BG and bank rows with channel 1 in the north, DISP, PHASE and the
FFT delays below them, and the FFT and output logic in channel 2 in the
south, with the camera pins on the west edge and the bin pins on the east
edge. The metal fix changed eight nets and is not visible at this size.

## Status

Release 1.2 is release 1.1's routed database with a metal fix at the camera
inputs, so that a rise on the first edge after a cam reset is no longer
lost. It is **signed off at both grades** (SIGNOFF PASS at 8.333 ns and at
8.0 ns, 30 checks each over both modes and three corners, run r17), and
`make signoff` from a clean clone of the release commit repeated both
verdicts (run r18). The block is one flat level, so its timing is its flat
timing.

| target | specification | measured | source |
|---|---|---|---|
| core clock, base grade | 8.333 ns (120 MHz) | setup +0.594 ns, hold +0.064 ns (worst over modes and corners) | sign-off r17 |
| core clock, speed grade | 8.0 ns (125 MHz) by ECO | setup +0.261 ns, hold +0.064 ns; ECO round made no edit | sign-off r17 |
| ECO round limits | 4% of instances, 2% of cell area, no flop, clock buffers resized only | 0 touched, 0 area, 0 flops | `eco_figures.rpt`, r17 |
| metal fix | no cell added, moved or resized; other wires kept | 0 cells changed, 8 nets rerouted, base layers kept | sign-off `frozen`, `eco1_changes.rpt`, r17 |
| camera clock | 16.666 ns, asynchronous | met; crossings bounded to 8.0 ns | sign-off r17 |
| line interval | at most 1,088 core cycles | 1,088 at 8.333 ns and at 8.0 ns | bench workload, sign-off r17 |
| latency, last pixel to last bin | at most 2,150 core cycles | 2,111 at 8.333 ns, 2,112 at 8.0 ns | bench workload, sign-off r17 |
| insertion delay | at most 3.0 ns per clock | 1.64 ns `core_clk`, 0.91 ns `cam_clk` (slow, extracted, every sink) | clock check on r17 |
| skew | at most 0.6 ns per clock | 0.24 ns `core_clk`, 0.03 ns `cam_clk` (slow) | clock check on r17 |
| static IR drop | 3% per rail | 0.074% (0.077% at 125 MHz) | sign-off r17 |
| scan | chains of at most 1,000 flops, one clock each | 574 on `cam_clk`, 8 x 877 and 1 x 871 on `core_clk`; all shift | scan shift on r17 |
| utilization | 54% at RTL freeze | 56.8% placed (own check, band 51% to 57%); 58.1% routed by sign-off's count | r14, r17 |
| outline | about 1.5:1; die area at most 3,654,100 um2 | 2,270.88 x 1,557.36 um core (1.46:1), 2,301.60 x 1,587.60 um die (3,654,020 um2) | goal in r17 |
| size | about 33,000 placed cells (plan) | 53,595 routed, 43,047 synthesized; planned size corrected to about 45,000 placed before the rings | runs r01, r17 |
| power | none | 81.7 mW at 120 MHz, 85.1 mW at 125 MHz (typical, workload) | sign-off r17 |
| coverage | 90% of lines and branches | 100% and 99.83% | sign-off r17 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30 and 19 of 20; 28 of 30 by the top-level bench alone, which a release counts | sign-off r17 |
| DRC, LVS | no violation | 0, LVS matched | sign-off r17 |

Every figure comes from run r17 on commit b63030b, from its two sign-off
runs (recorded in `runs/signoff.csv`) and the own checks that followed
them. The placed utilization is release 1.1's (r14), since the fix moved no
cell.

## Releases

| release | commit | tag | 120 MHz | 125 MHz | runs |
|---|---|---|---|---|---|
| 1.2 | afe2685 | `release-1.2` | SIGNOFF PASS, PASS with `--release` | SIGNOFF PASS, PASS with `--release` | r17, r18 |
| 1.1 | c71f949 | `release-1.1` | SIGNOFF PASS, PASS with `--release` | SIGNOFF OPEN (`frozen` tool row), FAIL with `--release` | r14, r15 |
| 1.0 | 09c8595 | `release-1.0` | SIGNOFF PASS, PASS with `--release` | SIGNOFF OPEN (`frozen` tool row), no release run | r10 |

Each release builds from its own commit. The history of each release, its
before-and-after figures and its open items are in
[doc/release_notes.rst](doc/release_notes.rst).

## Open items

These stay open in release 1.2, and the release notes describe each one.

* Release 1.1's 125 MHz grade keeps its `frozen` tool row.
* `frozen` leaves 128 `cam_ingest` registers to `equiv` and `rtl`.
* One check of the directed release-edge test has never been seen to fail.
* Density rules were not run, and the GDS has no metal fill.
* The `rtl` check rests 320 of 28,459 compare points on random cycles.
* Two mutants survive every bench, and a third the top-level bench alone.
* One branch (the -j rotation's clamp at -8192) is not reached.
* A stall sweep in the bench depends on the pipeline's present latency.
* The reset unit test's pin-edge check fails in test mode.
* Sign-off's utilization (58.1%) is above the floorplan check's band.
* The ring power was measured at full rate, not under stalls.
* The hand-off views read back 35 ps of setup below sign-off's.

## Build and test

The test command, which CI runs through `.ci/run`, is `make ci`. It runs
the model's tests, regenerates every test case and fails if one differs
from the tree, runs every unit testbench and the top-level testbench in the
simulator, and runs `signoff run signoff/ascan.toml --only
lock,design,bench,coverage,mutants`. It synthesizes and places the block,
holds the placed design to the floorplan and scan targets, proves the
placed netlist equal to the RTL, runs `signoff run --early` on the placed
DEF, and runs the four-state and scan shift simulations. For release 1.2 it
applies the patches in `eco/` to a copy, runs the directed release-edge
test and every top-level run on the patched RTL (`make test-eco1`), runs
the release-edge tests on release 1.1's RTL, where each must fail (`make
test-eco1-rtl11`), and runs `signoff run signoff/ascan_eco1.toml --only
lock,design,bench,coverage,mutants`.

`make signoff` rebuilds release 1.1's routed base from a clean checkout and
runs the project's own checks on it (floorplan, clock insertion and skew
over every sink, scan shift, four-state). It applies the metal fix (`make
eco1`), checks the fixed layout, runs the 125 MHz round (`make eco1-125`) on
sign-off's extraction of it, and signs off both grades side by side. It
then repeats the clock check on each grade's extracted parasitics, writes
the power by part and the hand-off views of both grades to
`build/ascan_eco1/handoff/` and `build/ascan125_eco1/handoff/` (listed in
[doc/integration.rst](doc/integration.rst)), and shifts every chain of each
hand-off netlist against its description. It took 48 min in run r18. `make
signoff-1.1` runs release 1.1's sequence instead. The views can be written
again with `make handoff-eco1` and `make handoff-eco1-125`, but they read
the parasitics of a sign-off run, so that run must come first.

The single steps are the targets `synth`, `place`, `cts`, `route`, `gds`,
`eco`, `eco1-sources`, `eco1-synth`, `eco1`, `eco1-125`, `picture`,
`check-floorplan`, `clock-check`, `scan-shift`, `four-state`,
`equivalence`, `equivalence-eco1`, `early`, `test-units`, `test-bench`,
`test-eco1` and `test-model`. `THREADS` (8) sets the thread count of
synthesis and layout. Runs repeat exactly at a fixed count, and a layout
stage runs again when the count changes. Outputs go to `build/`.

You need the sign-off command `signoff`, which is the project's sign-off
(only SIGNOFF PASS is signed off), and the synthesis, layout, simulation
and equivalence tools, whose versions and steps are given in
[tools/README.rst](tools/README.rst). You also need OpenROAD (pictures),
Verilator (the sign-off command's simulations), Python 3.11 with pytest,
GNU make, the IHP SG13G2 PDK at `$PDK_ROOT` and OpenROAD-flow-scripts'
platform at `$FLOW_HOME`. Nothing of the PDK or the platform is copied into
the repository.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release notes |
| `eco/` | release 1.2's RTL and bench changes, as patches |
| `model/` | bit-exact reference model, its tests and error study |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, unit testbenches, case generator and generated cases |
| `constraints/`, `flow/` | SDC by mode (`func`, `shift`), layout stages and their settings |
| `scripts/` | the project's own checks, the power split and the ring trial |
| `signoff/` | sign-off configurations of both releases and the locked limits |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, versions |
