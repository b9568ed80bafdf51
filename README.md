# A-scan pipeline (`ascan`)

`ascan` is the spectral-domain OCT A-scan pipeline of the Arvika-ASP, hardened
as one flat block on IHP SG13G2. It takes two 12-bit pixels per `cam_clk`
cycle from a 1,024-pixel line camera, removes a per-pixel running-median
background, resamples each line to linear wavenumber with a windowed-sinc
interpolator, multiplies it by a dispersion phasor, transforms it with a
1,024-point streaming FFT and sends the 512 positive-depth bins as log2 of
the squared magnitude to the DMA engine on `core_clk`. It holds ten SRAMs
and about 45,000 standard cells, and closes at 120 MHz, with a 125 MHz grade
to follow by timing ECO.

![Placed layout](doc/images/placed.png)

The picture is the placed design of run r01 (commit ae5eacb): the bank rows
and channel 1 in the north, the FFT and output logic in channel 2 in the
south, camera pins on the west edge and bin pins on the east edge.

## Status

The block is **not signed off**. The RTL, its testbench and the flow through
detailed placement are in place; clock trees, routing, GDS and the full
sign-off run are not done yet.

| target | specification | measured | source |
|---|---|---|---|
| core clock, base grade | 8.333 ns (120 MHz) | WNS +0.164 ns, TNS 0 at placement, ideal clocks | run r01, commit ae5eacb |
| core clock, speed grade | 8.0 ns (125 MHz) by ECO | not started | |
| camera clock | 16.666 ns, asynchronous | met at placement | run r01 |
| line interval | at most 1,088 core cycles | 1,088 (the camera's rate) | bench workload, commit a58bb81 |
| latency, last pixel to last bin | at most 2,150 core cycles | 2,111 | bench workload, commit a58bb81 |
| insertion delay, skew | 3.0 ns, 0.6 ns per clock | not measured (no tree yet) | |
| static IR drop | 3% per rail | not measured | |
| scan | chains of at most 1,000 flops, one clock each | 569 on `cam_clk`, 9 x 863 on `core_clk` | run r01 |
| utilization | 54% | 55.0% | run r01 |
| outline | about 1.5:1 | 2,270.88 x 1,557.36 um core (1.46:1) | run r01 |
| size | about 33,000 placed cells (plan) | 44,837 placed, 39,438 synthesized; planned size corrected to about 45,000 | run r01 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off command, commit a58bb81 |

Closed: the bit-exact reference model; all RTL units with unit testbenches;
the top-level testbench (twelve runs, passing in both simulators and under
the sign-off command); mutants; equivalence of the placed scan netlist with
the RTL; the early sign-off checks of the constraints (`sdc`, `constrained`,
`exceptions`).

Open: clock trees and the project's insertion and skew script, hold repair
(hold is -0.65 ns at the SRAM pins before any tree), routing, GDS, the full
sign-off run in both modes, coverage, gate-level and scan shift simulation,
the four-state simulation, horizontal Metal5 stripes in the core grid (the
grid builder stopped with PDN-0179, so only the SRAMs have Metal5 straps), a
zero capacitance limit on the SRAM outputs in their Liberty, and the 125 MHz
ECO.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, regenerates every test case and fails if one
differs from the tree, runs every unit testbench and the top-level testbench
in the simulator, runs `signoff run signoff/ascan.toml --only
lock,design,bench,mutants`, synthesizes and places the block, holds the
placed design to the floorplan and scan targets, proves the placed netlist
equal to the RTL, and runs `signoff run --early` on the placed DEF. It takes
about six minutes on 8 threads.

Single steps: `make synth`, `make place`, `make picture`, `make
check-floorplan`, `make equivalence`, `make early`, `make test-units`, `make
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
