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
found nothing to repair. Release 1.2 is release 1.1's routed database with a
metal fix at the camera inputs, so that a rise on the first edge after a cam
reset is no longer lost.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of release 1.2 (`make doc-picture`, run
r17): the BG and bank rows with channel 1 in the north, DISP, PHASE and the
FFT delays below them, and the FFT and output logic in channel 2 in the
south, with the camera pins on the west edge and the bin pins on the east
edge. The metal fix changed eight nets and is not visible at this size.

## Status

Release 1.2 is **signed off at both grades**. The whole sign-off of the fixed
database ended SIGNOFF PASS at 8.333 ns (`signoff/ascan_eco1.toml`) and at
8.0 ns after the 125 MHz round (`signoff/ascan125_eco1.toml`), with 30 checks
each over both modes and the slow, typical and fast corners (run r17), and
the project's own checks passed. The block is one flat level, so its timing
is its flat timing. `make signoff` from a clean clone of the release
commit repeated both verdicts with every recorded figure equal (run r18, see
[Release 1.2](#release-12)).

Release 1.1's own configurations are unchanged. Its base stays signed off,
and its 125 MHz grade stays SIGNOFF OPEN on the `frozen` tool row in
`signoff/pending`: the check refuses a final layout equal to its start, and
release 1.1's round made no edit. Release 1.2's 125 MHz grade starts from
release 1.1's base and ends on the fixed layout, so its `frozen` check
compares the two and passes.

The RTL was frozen at commit a5d28f1, changed at 8c21446 for review findings
R12 to R15 (run r04), and changed again at 8790e95, the RTL freeze of
release 1.1, in which the FFT's flop delays of 64 to 4 words became gated
rings (power from 100.2 to 81.7 mW, runs r11 to r14). Release 1.2 keeps that
RTL as it is and carries its change as a patch in `eco/` (finding R24 in
`doc/design_review.rst`). The pins keep the positions that release 1.0
handed off. The outline was fixed at the first freeze (`frozen_core_um` in
`flow/settings.tcl`), and the specification's locked limits hold it as a
goal of at most 3,654,100 um2 of die area, which every configuration meets
(3,654,020 um2).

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

Every figure of the table comes from run r17 on commit b63030b, whose two
sign-off runs recorded them in `runs/signoff.csv` (`final.def` sha256
a318d8d7, the same for both grades), and the own checks that followed it.
The placed utilization is release 1.1's (r14), since the fix moved no cell.

## Release 1.2

Release 1.2 fixes finding R24: a rise of `cam_line_valid` or
`cam_frame_valid` first sampled on the edge after the cam logic leaves reset
was lost, so a packet sent there was neither applied nor reported as
dropped, and a frame rising there lost every line. Releases 1.0 and 1.1
have the fault, and `doc/integration.rst` gives their erratum. The fix is an
ECO on release 1.1's routed database, which make still rebuilds from the
frozen RTL and scripts. The RTL change and the bench's new cases are
patches in `eco/`, applied to a copy, and the new directed test is
`tests/units/reset/release_edge_tb.sv`. Both fail on release 1.1's RTL and
pass on the patched RTL (run r16), and sign-off runs both on the fixed
netlists.

Release 1.2 is commit afe2685 (tag `release-1.2`). From a clean clone of
it, `make signoff` exited 0 after 48 min (run r18). It rebuilt release 1.1's
base and the fixed layout of r17 byte for byte (`final.def` a318d8d7, GDS
aca7681e for both grades), found all 18 recorded figures of each grade
equal, and wrote both grades' hand-off views, whose files have r17's sums
but for the SPEF files' `*DATE` line.

| grade | configuration | sign-off (r17, r18) | `--release` (r18) |
|---|---|---|---|
| 120 MHz | `signoff/ascan_eco1.toml` | SIGNOFF PASS | SIGNOFF PASS |
| 125 MHz | `signoff/ascan125_eco1.toml` | SIGNOFF PASS | SIGNOFF PASS |

`flow/eco1.tcl` moved the `RESET_B` pins of the two input registers to a
tie-high net and each data inverter from the flop's D pin to its output, in
metal and vias alone (see `doc/specification.rst` for why the inverters
moved). Sign-off's `frozen` check against release 1.1's routed base found 0
cells added, removed, resized or moved, and 8 nets rerouted, with the base
layers, clock tree, pins and outline kept. The rerouted nets touch Metal1 to
Metal5 and Via1 to Via4 (`eco1_changes.rpt`), and add 389 um of wire. The
LEF abstract, the scan chain description and the SDC files are release
1.1's byte for byte, and the Liberty views have the same pins, so a chip
placed with release 1.1's abstract takes release 1.2's views as they are.

| figure | release 1.1 (r14) | release 1.2 (r17) |
|---|---|---|
| setup at 8.333 ns and 8.0 ns | +0.594, +0.261 ns | +0.594, +0.261 ns |
| hold, both grades | +0.080 ns | +0.064 ns |
| power at 120 and 125 MHz | 81.7, 85.1 mW | 81.7, 85.1 mW |
| wire length | 2,609,542 um | 2,609,931 um |
| routed cells, cell area | 53,595, 974,021 um2 | 53,595, 974,021 um2 |
| DRC, LVS | 0, matched | 0, matched |
| 125 MHz verdict | SIGNOFF OPEN (tool row) | SIGNOFF PASS |

The hold slack fell by 16 ps on the path from `cam_frame_valid` to its
register, which lost the inverter before D. The targets table above is the
one of run r17, and run r18 gave every figure again.

`make signoff` builds release 1.1's base, applies the fix, runs the 125 MHz
round, signs off both fixed grades side by side and writes their views. It
does not sign off the unfixed base again: `make signoff-1.1` runs release
1.1's sequence from this commit, and releases 1.0 and 1.1 stay buildable
from their own commits.

Open in release 1.2:

* Release 1.1's 125 MHz configuration keeps its `frozen` tool row, tried
  again in r16 with the same refusal. Release 1.2's grades don't need it.
* In both release 1.2 configurations, `frozen` compares the logic of the
  128 registers of `cam_ingest` that read the two valids only through
  `equiv` and `rtl`. They are listed under `except`, because against the
  start, which held the valids inverted, every one of them reads as
  changed.
* The new directed test has one check that no input was seen to break:
  `bin_valid` low in the first cycle after a core reset. The port's valid
  is a register that the reset clears, so it can only be low there, and a
  copy of the RTL that raised it one cycle later was caught by the test's
  other checks instead. The test also takes a packet on R + 1 to find a
  free half, which the interface does not state.
* Sign-off's DRC notes that density rules were not run. The GDS has no
  metal fill, which is left to the chip (see `doc/integration.rst`).
* Sign-off's `rtl` check rests 320 of 28,459 compare points (the dispersion
  products) on random cycles rather than a proof. The placed netlist is
  proved equal to the RTL by the equivalence target, and the fixed netlist
  to the patched RTL by `make equivalence-eco1` (run r16).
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
  (14 ps of hold in release 1.2, 10 ps in release 1.1), from one
  conditional arc that the two timers give differently (r14). The views
  are the pessimistic side. Which arc each timer took was not traced.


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
runs the four-state and scan shift simulations. For release 1.2 it then
applies the patches in `eco/` to a copy, runs the directed release-edge test
and every top-level run on the patched RTL (`make test-eco1`), runs the
release-edge tests on release 1.1's RTL, where each must fail (`make
test-eco1-rtl11`), and runs `signoff run signoff/ascan_eco1.toml --only
lock,design,bench,coverage,mutants`. It took 7 min 39 s on a fresh clone of
commit afe2685, beside the release run.

`make signoff` rebuilds release 1.1's routed base from a clean checkout,
runs the project's own checks on it (floorplan, clock insertion and skew
over every sink, scan shift, four-state), applies the metal fix (`make
eco1`) and runs the own checks on the fixed layout. It takes sign-off's
extraction of the fixed layout, runs the 125 MHz round on it (`make
eco1-125`) with its own checks, and then the sign-off command whole on both
grades side by side, the clock check again on each grade's extracted
parasitics, the hand-off views of both grades, the power by part, and a
shift of every chain of each grade's hand-off netlist against its
description. The two sign-off runs took 40 minutes side by side in r17,
most of it in DRC, and the whole target took 48 min in r18. `make
signoff-1.1` runs release 1.1's sequence instead.

The hand-off views (`make handoff-eco1`, and `make handoff-eco1-125` for the
125 MHz grade) go to `build/ascan_eco1/handoff/` and
`build/ascan125_eco1/handoff/`: GDS, a LEF abstract, Liberty and SPEF at the
slow, typical and fast corners, the netlist, the SDC of both modes, the scan
chains in shift order, a report of their read-back, the fix's own figures
(`eco1_changes.rpt`), the 125 MHz round's figures in its folder, and
`SHA256SUMS` (see [doc/integration.rst](doc/integration.rst)). The views
read the parasitics of a sign-off run, so that run must come first.

Single steps: `make synth`, `make place`, `make cts`, `make route`, `make
gds`, `make eco`, `make eco1-sources`, `make eco1-synth`, `make eco1`, `make
eco1-125`, `make picture`, `make check-floorplan`, `make clock-check`, `make
scan-shift`, `make four-state`, `make equivalence`, `make equivalence-eco1`,
`make early`, `make test-units`, `make test-bench`, `make test-eco1`, `make
test-model`. `THREADS` (8) sets the thread count of synthesis and layout;
runs repeat exactly at a fixed count, and a layout stage runs again when
the count changes. Outputs go to `build/`.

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
| `eco/` | release 1.2's RTL and bench changes, as patches |
| `model/` | bit-exact reference model, its tests and error study |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `tests/` | unit testbenches, the case generator, generated cases |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages and their settings |
| `scripts/` | the project's own checks, the power split and the ring trial |
| `signoff/` | sign-off configurations of both releases and the locked limits |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, versions |
