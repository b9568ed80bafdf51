# A-scan pipeline (`ascan`)

`ascan` is the spectral-domain OCT A-scan pipeline of the Arvika-ASP, hardened
as one flat block on IHP SG13G2. It takes two 12-bit pixels per `cam_clk`
cycle from a 1,024-pixel line camera, removes a per-pixel running-median
background, resamples each line to linear wavenumber with a windowed-sinc
interpolator, multiplies it by a dispersion phasor, transforms it with a
1,024-point streaming FFT and sends the 512 positive-depth bins as log2 of
the squared magnitude to the DMA engine on `core_clk`. It holds ten SRAMs
and about 48,000 standard cells, and closes at 120 MHz, with a 125 MHz grade
to follow by timing ECO.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of run r03 (`make doc-picture`, commit
0889e6a): the BG and bank rows with channel 1 in the north, DISP, PHASE and
the FFT delays below them, and the FFT and output logic in channel 2 in the
south, with the camera pins on the west edge and the bin pins on the east
edge.

## Status

The 120 MHz base is **signed off**: the whole sign-off run r03 ended SIGNOFF
PASS (29 checks, both modes, slow, typical and fast corners), and the
project's own checks passed on the same layout. The block is one flat level,
so its timing is its flat timing. The 125 MHz grade by timing ECO is not
started. The RTL is frozen at commit a5d28f1 (`rtl/` is unchanged since); a
later RTL change needs a reason from a report, a review finding or a failing
test. The outline was fixed at the freeze (`frozen_core_um` in
`flow/settings.tcl`).

| target | specification | measured | source |
|---|---|---|---|
| core clock, base grade | 8.333 ns (120 MHz) | setup +0.782 ns, hold +0.042 ns (worst over modes and corners) | sign-off r03, commit 0889e6a |
| core clock, speed grade | 8.0 ns (125 MHz) by ECO | not started | |
| camera clock | 16.666 ns, asynchronous | met; crossings bounded to 8.0 ns | sign-off r03 |
| line interval | at most 1,088 core cycles | 1,088 (the camera's rate) | bench workload, sign-off r03 |
| latency, last pixel to last bin | at most 2,150 core cycles | 2,111 | bench workload, sign-off r03 |
| insertion delay | at most 3.0 ns per clock | 1.50 ns `core_clk`, 0.90 ns `cam_clk` (slow, extracted, every sink) | clock check on r03 |
| skew | at most 0.6 ns per clock | 0.19 ns `core_clk`, 0.10 ns `cam_clk` (slow) | clock check on r03 |
| static IR drop | 3% per rail | 0.091% | sign-off r03 |
| scan | chains of at most 1,000 flops, one clock each | 569 on `cam_clk`, 9 x 863 on `core_clk`; all shift | scan shift on r03 |
| utilization | 54% at RTL freeze | 55.3% placed, 56.2% routed | r03 |
| outline | about 1.5:1 | 2,270.88 x 1,557.36 um core (1.46:1), 2,301.60 x 1,587.60 um die | r03 |
| size | about 33,000 placed cells (plan) | 48,307 routed, 39,428 synthesized; planned size corrected to about 45,000 placed | runs r01, r03 |
| coverage | 90% of lines and branches | 100% and 99.82% | sign-off r03 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off r03 |
| DRC, LVS | no violation | 0, LVS matched | sign-off r03 |

Open:

* The 125 MHz speed grade and its ECO rounds.
* Sign-off's DRC notes that density rules were not run.
* Sign-off's `rtl` check rests 320 of 28,084 compare points (the dispersion
  products) on 20,000 random cycles rather than a proof. The placed netlist
  is proved equal to the RTL by the equivalence target.
* Two mutants survive (a register loaded before every use, and an address
  bit flipped and restored before the table write); neither can change an
  output. One branch (the -j rotation's clamp at -8192) is not reached by the
  bench.
* A stall sweep in the bench that catches one mutant depends on the
  pipeline's present latency (see `tb/README.rst`).

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, regenerates every test case and fails if one
differs from the tree, runs every unit testbench and the top-level testbench
in the simulator, runs `signoff run signoff/ascan.toml --only
lock,design,bench,coverage,mutants`, synthesizes and places the block, holds
the placed design to the floorplan and scan targets, proves the placed
netlist equal to the RTL, runs `signoff run --early` on the placed DEF, and
runs the four-state and scan shift simulations. It took 6 min 42 s on a
fresh clone.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
project's own checks (floorplan, clock insertion and skew over every sink,
scan shift, four-state), then the sign-off command whole, and the clock
check again on the extracted parasitics. It takes about 90 minutes, most of
it in DRC.

Single steps: `make synth`, `make place`, `make cts`, `make route`, `make
gds`, `make picture`, `make check-floorplan`, `make clock-check`, `make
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
| `doc/` | specification, interface, design review |
| `model/` | bit-exact reference model, its tests and error study |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `tests/` | unit testbenches, the case generator, generated cases |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, versions |
