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

The picture is the routed layout of release 1.3 (`make doc-picture`, run
r20): the BG and bank rows with channel 1 in the north, DISP, PHASE and the
FFT delays below them, and the FFT and output logic in channel 2 in the
south, with the camera pins on the west edge and the bin pins on the east
edge.

## Status

Release 1.3.1 is release 1.3's routed database and hand-off views, with the
interface's reset rules for packets corrected (R29 to R31) and the planted
faults, proofs and tests of release 1.3 kept in the project. Release 1.3 is
release 1.2's routed database with a functional ECO in the line reader, so
that a cam reset no longer loses a configuration packet that was sent
whole. It is **signed off at both grades**: SIGNOFF PASS at 8.333 ns and at
8.0 ns, 32 checks each over both modes and three corners, with the layout
of run r20 and release 1.3.1's benches and planted faults, and PASS with
`--release` at both grades (run r23). `make signoff` from a clean clone of
the release commit repeated both verdicts and every recorded figure (run
r24). The block is one flat level, so its timing is its flat timing.

| target | specification | measured | source |
|---|---|---|---|
| core clock, base grade | 8.333 ns (120 MHz) | setup +0.588 ns, hold +0.064 ns (worst over modes and corners) | sign-off r23 |
| core clock, speed grade | 8.0 ns (125 MHz) by ECO | setup +0.255 ns, hold +0.064 ns; ECO round made no edit | sign-off r23 |
| ECO round limits | 4% of instances, 2% of cell area, no flop, clock buffers resized only | 0 touched, 0 area, 0 flops | `eco_figures.rpt`, r20 |
| camera clock | 16.666 ns, asynchronous | met; crossings bounded to 8.0 ns | sign-off r23 |
| line interval | at most 1,088 core cycles | 1,088 at 8.333 ns and at 8.0 ns | bench workload, sign-off r23 |
| latency, last pixel to last bin | at most 2,150 core cycles | 2,111 at 8.333 ns, 2,112 at 8.0 ns | bench workload, sign-off r23 |
| insertion delay | at most 3.0 ns per clock | 1.65 ns `core_clk`, 0.92 ns `cam_clk` (slow, extracted, every sink) | clock check on r20 |
| skew | at most 0.6 ns per clock | 0.26 ns `core_clk`, 0.03 ns `cam_clk` (slow) | clock check on r20 |
| static IR drop | 3% per rail | 0.076% (0.079% at 125 MHz) | sign-off r23 |
| scan | chains of at most 1,000 flops, one clock each | 574 on `cam_clk`, 8 x 877 and 1 x 875 on `core_clk`; all shift | scan shift on r20 |
| utilization | 54% at RTL freeze | 56.8% placed (own check, band 51% to 57%); 58.1% routed by sign-off's count | r14, r20 |
| outline | about 1.5:1; die area at most 3,654,100 um2 | 2,270.88 x 1,557.36 um core (1.46:1), 2,301.60 x 1,587.60 um die (3,654,020 um2) | goal in r20 |
| size | about 33,000 placed cells (plan) | 53,600 routed, 43,071 synthesized; planned size corrected to about 45,000 placed before the rings | runs r01, r20 |
| power | none | 81.8 mW at 120 MHz, 85.2 mW at 125 MHz (typical, workload) | sign-off r23 |
| coverage | 90% of lines and branches | 100% and 99.83% | sign-off r23 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30 and 19 of 20; 28 of 30 by the top-level bench alone, which a release counts; the two survivors proved equal at their units (`make proofs`) | sign-off r23, r22 |
| DRC, LVS | no violation | 0, LVS matched | sign-off r23 |

The sign-off figures come from run r23, the two sign-off runs of release
1.3.1 (configurations of commit c17dbbb and tests of commit cc925a5) on
r20's layout of release 1.3 (commit 102b9a2), whose figures they equal
(recorded in `runs/signoff.csv` by r20). The clock, scan and ECO figures
come from the own checks of r20. The placed utilization is that of release
1.1's placement (r14); the fixes moved no placed cell and add 62 um2 of
cells after routing.

## Releases

| release | commit | tag | 120 MHz | 125 MHz | runs |
|---|---|---|---|---|---|
| 1.3.1 | 1004df3 | `release-1.3.1` | SIGNOFF PASS, PASS with `--release` | SIGNOFF PASS, PASS with `--release` | r22, r23, r24 |
| 1.3 | c6b8c8c | `release-1.3` | SIGNOFF PASS, PASS with `--release` | SIGNOFF PASS, PASS with `--release` | r20, r21 |
| 1.2 | afe2685 | `release-1.2` | SIGNOFF PASS, PASS with `--release` | SIGNOFF PASS, PASS with `--release` | r17, r18 |
| 1.1 | c71f949 | `release-1.1` | SIGNOFF PASS, PASS with `--release` | SIGNOFF OPEN (`frozen` tool row), FAIL with `--release` | r14, r15 |
| 1.0 | 09c8595 | `release-1.0` | SIGNOFF PASS, PASS with `--release` | SIGNOFF OPEN (`frozen` tool row), no release run | r10 |

Each release builds from its own commit. Release 1.3.1 hands off release
1.3's layout and views and corrects the interface's reset rules for
packets. The commits after 1004df3 add the record of its clean-clone
rebuild (run r24) and change documents only. The history of each
release, its before-and-after figures and its open items are in [doc/release_notes.rst](doc/release_notes.rst).

## Open items

These stay open in release 1.3.1, and the release notes describe each one.

* Release 1.1's 125 MHz grade keeps its `frozen` tool row (tried again in r22).
* `frozen` leaves the registers of both fixes to `equiv` and `rtl`, and sign-off's `equiv` compares with release 1.2's synthesis carrying the new cones, not with a fresh synthesis.
* Sign-off's mutant draw did not reach the reader's new logic. The planted faults stand in, now kept as sign-off's `[[fault]]` entries and proofs.
* Sign-off's mutant check still lists `u_cam_ingest.out_tag` and `u_core_config.address[2]` as survivors. `make proofs` proves each equal at its unit, and for `out_tag` the step from the two halves of its proof to the block's ports is argued, not proved. A third mutant survives the top-level bench alone, and one branch (the -j clamp) is not reached.
* The directed test places the core's release and the core reset at one phase of the clock each, and the reader's unit test and the proofs' writer model are simpler than the writer's RTL.
* The 125 MHz configuration plants the faults only with `--release`, because both grades' fault copies at once filled the disk in `make signoff` (r24).
* Density rules were not run, and the GDS has no metal fill.
* The hand-off views read back 35 ps of setup and 12 ps of hold below sign-off's.
* Earlier items: `rtl`'s 320 random compare points, the stall sweep, the reset test's pin-edge check, sign-off's utilization above the band, and ring power at full rate only.

## Build and test

The test command, which CI runs through `.ci/run`, is `make ci`. It runs the
model's tests, regenerates the test cases, runs every unit and top-level
testbench, synthesizes and places the block with its floorplan, equivalence
and early sign-off checks, and runs the function checks of sign-off
(`--only lock,design,bench,coverage,mutants`) for the base and each fix.
For releases 1.2 and 1.3 it applies the patches in `eco/` to copies, runs
the directed tests on the patched RTL, and runs them on the previous
release's RTL, where each must fail (`make test-eco1-rtl11`, `make
test-eco2-rtl12`). It also runs the packet-reset test judged by release
1.3's reset statements, which must fail (`make test-eco2-rules13`), the
reader's unit test (`make test-reader`) and the kept proofs (`make
proofs`).

`make signoff` rebuilds release 1.1's routed base from a clean checkout,
applies the metal fix of release 1.2 and the functional ECO of release 1.3
(`make eco2`), runs the 125 MHz round on sign-off's extraction of the
result, and signs off both grades side by side while it proves the
equivalence reference equal to the patched RTL. It runs the project's own
checks (floorplan, clock insertion and skew over every sink, scan shift,
four-state) on each layout, and writes the power by part and the hand-off
views to `build/ascan_eco2/handoff/` and `build/ascan125_eco2/handoff/`
(listed in [doc/integration.rst](doc/integration.rst)). It took 38 min in
run r21 and 50 min in r24 at 8 threads. The time depends on the machine and its load, and
most of it is the DRC with the kit's extra rules, which took 33 minutes in
each run of r21 and 45 in r23 with CI running beside it. `make signoff-1.2`
and `make signoff-1.1` run the earlier releases' sequences. The single
steps are listed in [flow/README.rst](flow/README.rst). `THREADS` (8) sets
the thread count; runs repeat exactly at a fixed count, and a layout stage
runs again when the count changes.

You need the sign-off command `signoff`, which is the project's sign-off
(only SIGNOFF PASS is signed off), and the synthesis, layout, simulation
and equivalence tools, whose versions and steps are given in
[tools/README.rst](tools/README.rst). You also need OpenROAD (pictures),
Verilator (the sign-off command's simulations), Yosys with SymbiYosys
(`sby`) and ABC (the proofs), Python 3.11 with pytest,
GNU make, patch, the IHP SG13G2 PDK at `$PDK_ROOT` and OpenROAD-flow-scripts'
platform at `$FLOW_HOME`. Nothing of the PDK or the platform is copied into
the repository.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release notes |
| `eco/` | the RTL and test changes of releases 1.2 and 1.3, as patches |
| `model/` | bit-exact reference model, its tests and error study |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, unit testbenches, planted faults, proofs, case generator and generated cases |
| `constraints/`, `flow/` | SDC by mode (`func`, `shift`), layout stages and their settings |
| `scripts/` | the project's own checks, the power split and the ring trial |
| `signoff/` | sign-off configurations of every release and the locked limits |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, versions |
