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

The picture is the routed layout of run r14 (`make doc-picture`, commit
243d1b6, the same `final.def` as the 125 MHz round): the BG and bank
rows with channel 1 in the north, DISP, PHASE and the FFT delays below them,
and the FFT and output logic in channel 2 in the south, with the camera pins
on the west edge and the bin pins on the east edge.

## Status

The 120 MHz base is **signed off**: its whole sign-off run on the revised
RTL with the pins frozen (run r14) ended SIGNOFF PASS (29 checks, both
modes, slow, typical and fast corners), `make signoff` from a clean clone of
release 1.1 repeated it with every recorded figure equal, `signoff run
--release` on it passed (run r15), and the project's own checks passed. The block is one flat
level, so its timing is its flat timing.

The 125 MHz grade is **not signed off**. Its sign-off (r05, r07 to r10, r13
and r14) ended SIGNOFF OPEN: every check passed but `frozen`, which stops with
"frozen.start is the final layout itself" because the round made no edit.
That is a fault of the command and stands in `signoff/pending` as a tool
row. The round's own count of touched cells (0) and the equal SHA-256 sums
of the two DEFs stand in for it, and both are handed off with the grade's
views.

The RTL was frozen at commit a5d28f1, changed at 8c21446 for review findings
R12 to R15 (run r04), and changed again at 8790e95, which is the new RTL
freeze: the FFT's flop delays of 64 to 4 words became gated rings. The
reason is the power report of release 1.0 (run r11), in which those delays
drew 29% of the block's 100.2 mW. The rings took the block to 81.7 mW (runs
r13 and r14, findings R20 to R23 in `doc/design_review.rst`). The pins keep
the positions that release 1.0 handed off (run r14). The outline was fixed
at the first freeze (`frozen_core_um` in `flow/settings.tcl`) and the
specification's locked limits hold it as a goal of at most 3,654,100 um2 of
die area, which both configurations meet (3,654,020 um2).

| target | specification | measured | source |
|---|---|---|---|
| core clock, base grade | 8.333 ns (120 MHz) | setup +0.594 ns, hold +0.080 ns (worst over modes and corners) | sign-off r14 |
| core clock, speed grade | 8.0 ns (125 MHz) by ECO | setup +0.261 ns, hold +0.080 ns; ECO round made no edit | sign-off r14 |
| ECO round limits | 4% of instances, 2% of cell area, no flop, clock buffers resized only | 0 touched, 0 area, 0 flops | `eco_figures.rpt`, r14 |
| camera clock | 16.666 ns, asynchronous | met; crossings bounded to 8.0 ns | sign-off r14 |
| line interval | at most 1,088 core cycles | 1,088 at 8.333 ns and at 8.0 ns | bench workload, sign-off r14 |
| latency, last pixel to last bin | at most 2,150 core cycles | 2,111 at 8.333 ns, 2,112 at 8.0 ns | bench workload, sign-off r14 |
| insertion delay | at most 3.0 ns per clock | 1.64 ns `core_clk`, 0.91 ns `cam_clk` (slow, extracted, every sink) | clock check on r14 |
| skew | at most 0.6 ns per clock | 0.24 ns `core_clk`, 0.03 ns `cam_clk` (slow) | clock check on r14 |
| static IR drop | 3% per rail | 0.074% | sign-off r14 |
| scan | chains of at most 1,000 flops, one clock each | 574 on `cam_clk`, 8 x 877 and 1 x 871 on `core_clk`; all shift | scan shift on r14 |
| utilization | 54% at RTL freeze | 56.8% placed (own check, band 51% to 57%); 58.1% routed by sign-off's count | r14 |
| outline | about 1.5:1; die area at most 3,654,100 um2 | 2,270.88 x 1,557.36 um core (1.46:1), 2,301.60 x 1,587.60 um die (3,654,020 um2) | goal in r14 |
| size | about 33,000 placed cells (plan) | 53,595 routed, 43,135 synthesized; planned size corrected to about 45,000 placed before the rings | runs r01, r14 |
| power | none | 81.7 mW at 120 MHz, 85.1 mW at 125 MHz (typical, workload) | sign-off r14 |
| coverage | 90% of lines and branches | 100% and 99.83% | sign-off r14 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30 and 19 of 20; 28 of 30 by the top-level bench alone, which a release counts | sign-off r14 |
| DRC, LVS | no violation | 0, LVS matched | sign-off r14 |

Every figure of the table comes from run r14 on commit 243d1b6, whose two
sign-off runs recorded them in `runs/signoff.csv` (`final.def` sha256
719de69a, the same for both grades). Run r15, the release, gave them again
from a clean clone of commit c71f949, with every recorded figure equal.

## Release 1.1

Release 1.1 is commit c71f949 (tag `release-1.1`). From a clean clone of it,
`make signoff` took 1 h 6 min (run r15), rebuilt r14's layout byte for byte
(`final.def` 719de69a, GDS 5293c732 for both grades) and wrote both grades'
hand-off views:

| grade | verdict | stand-in |
|---|---|---|
| 120 MHz base | SIGNOFF PASS, and SIGNOFF PASS with `--release` | |
| 125 MHz | SIGNOFF OPEN, on the `frozen` tool row alone; SIGNOFF FAIL with `--release`, which takes no open row | the round's own count (0 cells touched) and the equal DEF sums, handed off with the views |

The delays of 64 to 4 words of FFT stages 4 to 10 are gated rings: one word
is clocked per advance instead of the whole delay (see
`doc/specification.rst`). Power on the workload at the typical corner, by
part with each part's share of the clock tree (`make power-split`), against
release 1.0:

| part | release 1.0 (r10, r11) | release 1.1 (r14, r15) |
|---|---|---|
| FFT flop delays, 64 to 1 words | 29.1 mW | 10.7 mW |
| FFT, other logic | 18.0 mW | 17.7 mW |
| FFT SRAM delays | 23.9 mW | 23.9 mW |
| interpolator, k-remap, dispersion, output, control | 17.0 mW | 17.0 mW |
| cam side, banks and BG | 12.1 mW | 12.4 mW |
| total, 120 MHz | 100.2 mW | 81.7 mW |
| total, 125 MHz | 104.4 mW | 85.1 mW |
| routed cells | 48,773 | 53,595 |
| cell area | 911,500 um2 | 974,021 um2 |
| utilization, placed and routed | 55.3%, 56.3% | 56.8%, 58.1% |
| setup at 8.333 ns and 8.0 ns | +0.529, +0.196 ns | +0.594, +0.261 ns |
| hold | +0.080 ns | +0.080 ns |

Open:

* The 125 MHz grade's `frozen` check (tool row, above).
* Sign-off's DRC notes that density rules were not run. The GDS has no
  metal fill, which is left to the chip (see `doc/integration.rst`).
* Sign-off's `rtl` check rests 320 of 28,459 compare points (the dispersion
  products) on random cycles rather than a proof. The placed netlist is
  proved equal to the RTL by the equivalence target.
* Two mutants survive every bench. `u_cam_ingest.out_tag` never reset and
  `u_core_config.address[2]` inverted (flipped and restored before the
  table write) can't change an output. A third, `u_cam_reset.access_en`
  stuck at 1, is caught only by the reset unit test's order check, which
  sign-off runs as an extra bench. A release run counts the top-level
  bench alone, and there it survives, because the bench sees only the
  ports.
* One branch (the -j rotation's clamp at -8192) is not reached by the bench.
* A stall sweep in the bench that catches one mutant depends on the
  pipeline's present latency (see `tb/README.rst`).
* In test mode the reset reaches the logic at the tester's edge, so the
  reset unit test's pin-edge check fails when run in that mode (254 pin
  changes off an edge). No configured run uses it.
* Sign-off's utilization, which counts the trees and repair buffers, is
  58.1%, above the floorplan check's band. The check holds the placed
  design (56.8%) and the band stays as it is.
* The ring power was measured at full rate. Stalls were not measured.
* The hand-off views read back 35 ps of setup slack below sign-off's
  (10 ps of hold), from one conditional arc that the two timers give
  differently (r14). The views are the pessimistic side. Which arc each
  timer took was not traced.

Release 1.0 is commit 09c8595 (tag `release-1.0`), signed off at 120 MHz
in run r10 and still buildable from that commit. Its figures are in
`runs/r10_release_1_0.rst`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, regenerates every test case and fails if one
differs from the tree, runs every unit testbench and the top-level testbench
in the simulator, runs `signoff run signoff/ascan.toml --only
lock,design,bench,coverage,mutants`, synthesizes and places the block, holds
the placed design to the floorplan and scan targets, proves the placed
netlist equal to the RTL, runs `signoff run --early` on the placed DEF, and
runs the four-state and scan shift simulations. It took 3 min 8 s on a
fresh clone of commit 2355baf.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
project's own checks (floorplan, clock insertion and skew over every sink,
scan shift, four-state), then the sign-off command whole on the base, and the
clock check again on the extracted parasitics. It then runs the 125 MHz ECO
round (`make eco`), the own checks and the sign-off command on its layout,
writes the hand-off views of both grades and sums the power of each by part
(`make power-split`). Each sign-off run takes about 35 minutes here, most
of it in DRC, and the whole target took 1 h 6 min in r15.

The hand-off views (`make handoff`, and `make handoff-eco` for the 125 MHz
grade) go to `build/ascan/handoff/` and `build/ascan125/handoff/`: GDS, a LEF
abstract, Liberty and SPEF at the slow, typical and fast corners, the
netlist, the SDC of both modes, the scan chains in shift order, a report of
their read-back and `SHA256SUMS`, with the ECO round's figures in the
125 MHz folder (see [doc/integration.rst](doc/integration.rst)). The views
and `make eco` read the parasitics of a sign-off run, so that run must come
first. `make signoff` ends by shifting every chain of each grade's hand-off
netlist against its description.

Single steps: `make synth`, `make place`, `make cts`, `make route`, `make
gds`, `make eco`, `make picture`, `make check-floorplan`, `make clock-check`, `make
scan-shift`, `make four-state`, `make equivalence`, `make early`, `make test-units`, `make
test-bench`, `make test-model`. `THREADS` (8) sets the thread count of
synthesis and layout; runs repeat exactly at a fixed count. Outputs go to
`build/`.

## Requirements

* The sign-off command `signoff`, which is the project's sign-off: only
  SIGNOFF PASS is signed off.
* The synthesis, layout, simulation and equivalence tools, their versions
  and the step each runs: see [tools/README.rst](tools/README.rst).
* OpenROAD (pictures), Verilator (the sign-off command's simulations),
  Python 3.11 with pytest, GNU make.
* The IHP SG13G2 PDK at `$PDK_ROOT` and OpenROAD-flow-scripts' platform at
  `$FLOW_HOME`; nothing of either is copied into the repository.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `model/` | bit-exact reference model, its tests and error study |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `tests/` | unit testbenches, the case generator, generated cases |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages and their settings |
| `scripts/` | the project's own checks, the power split and the ring trial |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, versions |
