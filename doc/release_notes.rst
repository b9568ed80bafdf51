Release notes
=============

Every release of ``ascan`` is one commit that ``make signoff`` rebuilds
from a clean clone. The newest release comes first. Each figure names the
run it comes from, and the run records are in ``runs/``.

Release 1.3.1
-------------

Release 1.3.1 corrects what the interface states about packets at resets,
and closes test items that had stood open since earlier releases. Its
hardware, layout and hand-off views are those of release 1.3.

The statements
~~~~~~~~~~~~~~

Release 1.3.1 answers findings R29 to R31 (see ``doc/design_review.rst``),
which are faults of release 1.3's interface, not of the block. A packet
sent while the core is held in reset waits for the core's release, so a
cam reset before the release loses it (R29). The loss window at a cam
reset holds only when it is counted in ``cam_clk`` edges, and in test mode
it has a band of one edge where either outcome occurs (R30). A core reset
that reaches the reader less than one ``cam_clk`` cycle after a take can
leave the packet offered, so it is taken again and applied (R31). The
interface states each outcome with the sender's rules, and the integration
notes say what this means for releases 1.0 to 1.3. The extended directed
test fails when it judges by release 1.3's statements, with 11 and 10
errors (functional and test mode, 8.333 ns), and passes by the corrected
ones on the RTL and on both grades' routed netlists (run r22).

The tests
~~~~~~~~~

============================================  ================================================
item                                          release 1.3.1 (run r22)
============================================  ================================================
faults planted in the reader's new logic      kept in ``tests/faults/faults.py``; 16 of them
                                              and the bin port's reset fault are
                                              ``[[fault]]`` entries of both grades (at 125
                                              MHz with ``--release`` only), 17 of 17 caught
the fault neither caught nor proved           ``reader_take_twice``: caught by the reader's
                                              new unit test, ``tests/units/reader/reader_tb.sv``
faults that change no output                  five, proved equal by ``make proofs``
two mutants that survive every bench          proved equal by ``make proofs``
the release-edge test's ``bin_valid`` check   seen to fail on a copy without the valid's reset
============================================  ================================================

Verdicts
~~~~~~~~

Release 1.3.1 is commit 1004df3 (tag ``release-1.3.1``). Its layout is
release 1.3's (``final.def`` cb33f01b, GDS b72bdb9d for both grades), and
no layout stage ran for it.

=======  ==============================  ==================  ==================
grade    configuration                   sign-off (r23)      ``--release`` (r23)
=======  ==============================  ==================  ==================
120 MHz  ``signoff/ascan_eco2.toml``     SIGNOFF PASS        SIGNOFF PASS
125 MHz  ``signoff/ascan125_eco2.toml``  SIGNOFF PASS        SIGNOFF PASS
=======  ==============================  ==================  ==================

Each run passed 32 checks, ``faults`` among them, and the 18 recorded
figures of each grade equal r20's, so the targets table of release 1.3
stands. From a clean clone of 1004df3, ``make signoff`` exited 0 after 50
min (run r24) with both verdicts, every recorded figure and r20's layout
byte for byte. At 125 MHz it plants the faults only with ``--release``,
since both grades' fault copies at once filled the disk in a first try. ``make signoff`` and CI now also run the packet-reset test judged by
release 1.3's statements (must fail), the reader's unit test and the proofs.

Open items
~~~~~~~~~~

* The directed test places the core's release and the core reset at one
  phase of the clock each. The reader's unit test and the proofs' writer
  model are simpler than the writer's RTL, and several of the unit test's
  messages were never seen to fail (run r22).
* The proof that ``u_cam_ingest.out_tag`` without reset changes no port is
  made in two halves, and the step from the halves to the block's ports is
  argued. Sign-off's mutant check still lists both proved mutants as
  survivors, since its own proof gives up after about a minute.
* The items of release 1.3 below stand, except the cut window at one phase,
  the planted faults outside the project and the release-edge test's
  unfailable check, which this release closes.

Release 1.3
-----------

Release 1.3 is release 1.2's routed database with a functional ECO in the
line reader, so that a cam reset no longer loses a core register or table
packet that was sent whole.

The faults
~~~~~~~~~~

Release 1.3 fixes findings R25 and R28 (see ``doc/design_review.rst``). In
releases 1.0 to 1.2 the reader took a packet's half only when it started
to read it, up to about 1,100 core cycles after the packet was offered. A
cam reset in that time lost the packet without a dropped-packet report, and
the next lines ran on the old register value or on a mixed DISP table. Once
a taken packet outlives a cam reset, the reader's order by the writer's
sequence numbers breaks, because the reset restarts them. The integration
notes give the erratum for releases 1.0 to 1.2. R26 (leaving test mode) is
answered in the interface, and R27 (a synthesis warning at the BG SRAM) was
shown not to arise in use (run r19).

The fix
~~~~~~~

The reader takes a packet half as soon as it is offered and reads it later
in order, and picks its candidates by arrival. The RTL change is
``eco/line_reader.patch``, applied after release 1.2's patches to a copy,
so that releases 1.1 and 1.2 still rebuild from their own sources. The new
directed test ``tests/units/reader/packet_reset_tb.sv`` fails on release
1.2's RTL with 37 errors in each mode and passes on the patched RTL (run
r19), and on both grades' routed netlists (``make test-eco2-netlist``, run
r21), where release 1.2's routed netlist fails it. The release-edge test needed ``eco/release_edge.patch`` to keep the
start rule across a cam reset, which the interface now states.

The cones that change were found by ``scripts/eco_cones.py`` and added by
``flow/eco2.tcl`` to release 1.2's routed database, as the specification
describes. Against release 1.2's database (``eco_changes.rpt``, r20):

==========================  =====================================================
figure                      release 1.3's ECO
==========================  =====================================================
registers with new logic    70 of the reader's, and 4 new scan flops
cells added                 266 (239 gates, 4 flops, 1 clone, 22 repair cells)
cells removed               261 gates of the old cones
cells resized or moved      0
area added                  62 um2 (``eco2_figures.rpt``)
nets rerouted               380 (``eco_changes.rpt``), 917 with release 1.2's
                            fix against release 1.1's base (sign-off's ``frozen``)
layers touched              Metal1 to Metal5, Via1 to Via4
scan chains                 the four new flops in chain 9, 871 to 875 flops
==========================  =====================================================

The LEF abstract is release 1.1's byte for byte, as are the SDC files of
each grade. Only chain 9 of the scan chain description changed.

Verdicts
~~~~~~~~

Release 1.3 is commit c6b8c8c (tag ``release-1.3``).

=======  ==============================  ==================  ==================
grade    configuration                   sign-off (r20,      ``--release``
                                         r21)                (r21)
=======  ==============================  ==================  ==================
120 MHz  ``signoff/ascan_eco2.toml``     SIGNOFF PASS        SIGNOFF PASS
125 MHz  ``signoff/ascan125_eco2.toml``  SIGNOFF PASS        SIGNOFF PASS
=======  ==============================  ==================  ==================

From a clean clone of c6b8c8c, ``make signoff`` exited 0 after 38 min (run
r21). It rebuilt releases 1.1 and 1.2 and r20's layout of release 1.3 byte
for byte (``final.def`` cb33f01b, GDS b72bdb9d for both grades), found all
18 recorded figures of each grade equal, and wrote both grades' hand-off
views with r20's sums but for the SPEF date lines. CI on a fresh clone
passed in 10 min 7 s.

Each run had 30 checks over both modes and three corners. Both
configurations' ``[frozen]`` tables start at release 1.1's routed base and
keep ports, logic, clock tree, pins, pin order and outline, with the
registers of both fixes and the four new flops listed. Placement and base
layers are left out, because the fix removes gates and uses the sites of
fill. Sign-off's ``equiv`` compares with release 1.2's synthesis carrying
the new cones, since it left 20 registers of an FFT multiplier undecided
against a fresh synthesis (run r20), and that reference is proved equal to
the patched RTL. Sign-off's ``rtl`` compares with the patched RTL itself.

========================  ==================  ==================
figure                    release 1.2 (r17)   release 1.3 (r20)
========================  ==================  ==================
setup, 8.333 ns           +0.594 ns           +0.588 ns
setup, 8.0 ns             +0.261 ns           +0.255 ns
hold                      +0.064 ns           +0.064 ns
cells                     53,595              53,600
cell area                 974,021 um2         974,082 um2
power, 120 / 125 MHz      81.7 / 85.1 mW      81.8 / 85.2 mW
``core_clk`` insertion    1.64 ns, 0.24 skew  1.65 ns, 0.26 skew
========================  ==================  ==================

Open items
~~~~~~~~~~

* Sign-off's mutant draw put no mutant into the reader's new logic. Of 21
  faults planted there by hand, 15 were caught and 6 showed no change at
  the ports, five of them proved equal (run r20).
* The cut window was swept at one phase between the two clocks, and the
  directed test can't see from the ports that a packet was still waiting
  at a reset.
* Sign-off's ``equiv`` does not compare with a fresh synthesis of the
  patched RTL (see above).
* The hand-off views read back 35 ps of setup and 12 ps of hold below
  sign-off.
* The items of release 1.2 below stand.

Release 1.2
-----------

Release 1.2 is commit afe2685 (tag ``release-1.2``). It is release 1.1's
routed database with a metal fix at the camera inputs, so that a rise on
the first edge after a cam reset is no longer lost.

The fault
~~~~~~~~~

Release 1.2 fixes finding R24 (see ``doc/design_review.rst``). A rise of
``cam_line_valid`` or ``cam_frame_valid`` first sampled on the edge after
the cam logic leaves reset was lost. A packet sent there was neither
applied nor reported as dropped, and a frame rising there lost every line.
Releases 1.0 and 1.1 have the fault, and ``doc/integration.rst`` gives
their erratum.

The fix
~~~~~~~

The fix is an ECO on release 1.1's routed database, which make still
rebuilds from the frozen RTL and scripts. Release 1.2 keeps release 1.1's
RTL as it is. The RTL change and the bench's new cases are patches in
``eco/``, applied to a copy, and the new directed test is
``tests/units/reset/release_edge_tb.sv``. Both fail on release 1.1's RTL
and pass on the patched RTL (run r16). Sign-off runs the patched bench on
the fixed netlists, and the directed test on the RTL only.

``flow/eco1.tcl`` moves the ``RESET_B`` pins of the two input registers to
a tie-high net and each data inverter from the flop's D pin to its output,
in metal and vias alone. The reason the inverters moved is given in
``doc/specification.rst``. Sign-off's ``frozen`` check against release
1.1's routed base found 0 cells added, removed, resized or moved, and 8
nets rerouted, with the base layers, clock tree, pins and outline kept. The
rerouted nets touch Metal1 to Metal5 and Via1 to Via4
(``eco1_changes.rpt``), and add 389 um of wire.

The LEF abstract, the scan chain description and the SDC files are release
1.1's byte for byte, and the Liberty views have the same pins. A chip
placed with release 1.1's abstract therefore takes release 1.2's views as
they are. The pins keep the positions that release 1.0 handed off.

Verdicts
~~~~~~~~

The whole sign-off of the fixed database ended SIGNOFF PASS at 8.333 ns
(``signoff/ascan_eco1.toml``) and at 8.0 ns after the 125 MHz round
(``signoff/ascan125_eco1.toml``). Each run had 30 checks over both modes
and the slow, typical and fast corners (run r17), and the project's own
checks passed. The two sign-off runs took 40 minutes side by side in r17,
most of it in DRC.

=======  ==============================  ==================  ==================
grade    configuration                   sign-off (r17,      ``--release``
                                         r18)                (r18)
=======  ==============================  ==================  ==================
120 MHz  ``signoff/ascan_eco1.toml``     SIGNOFF PASS        SIGNOFF PASS
125 MHz  ``signoff/ascan125_eco1.toml``  SIGNOFF PASS        SIGNOFF PASS
=======  ==============================  ==================  ==================

Release 1.2's 125 MHz grade starts from release 1.1's base and ends on the
fixed layout, so its ``frozen`` check compares the two and passes. Release
1.1's own configurations are unchanged (see `Release 1.1`_).

From a clean clone of afe2685, ``make signoff`` exited 0 after 48 min (run
r18). It rebuilt release 1.1's base and the fixed layout of r17 byte for
byte (``final.def`` a318d8d7, GDS aca7681e for both grades), found all 18
recorded figures of each grade equal, and wrote both grades' hand-off
views. Their files have r17's sums but for the SPEF files' ``*DATE`` line.
CI took 7 min 39 s on a fresh clone of the same commit, beside the release
run.

Every figure of the README's targets table comes from run r17 on commit
b63030b. Its two sign-off runs recorded them in ``runs/signoff.csv``
(``final.def`` sha256 a318d8d7, the same for both grades), and the own
checks followed it. The placed utilization is release 1.1's (r14), since
the fix moved no cell. Run r18 gave every figure again.

Before and after
~~~~~~~~~~~~~~~~

=============================  ======================  ======================
figure                         release 1.1 (r14)       release 1.2 (r17)
=============================  ======================  ======================
setup at 8.333 ns and 8.0 ns   +0.594, +0.261 ns       +0.594, +0.261 ns
hold, both grades              +0.080 ns               +0.064 ns
power at 120 and 125 MHz       81.7, 85.1 mW           81.7, 85.1 mW
wire length                    2,609,542 um            2,609,931 um
routed cells, cell area        53,595, 974,021 um2     53,595, 974,021 um2
DRC, LVS                       0, matched              0, matched
125 MHz verdict                SIGNOFF OPEN (tool      SIGNOFF PASS
                               row)
=============================  ======================  ======================

The hold slack fell by 16 ps on the path from ``cam_frame_valid`` to its
register, which lost the inverter before D.

What ``make signoff`` covers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds release 1.1's base, applies the fix, runs the
125 MHz round, signs off both fixed grades side by side and writes their
views. It does not sign off the unfixed base again. ``make signoff-1.1``
runs release 1.1's sequence from this commit, and releases 1.0 and 1.1 stay
buildable from their own commits.

Open items
~~~~~~~~~~

* Release 1.1's 125 MHz configuration keeps its ``frozen`` tool row, tried
  again in r16 with the same refusal. Release 1.2's grades don't need it.
* In both release 1.2 configurations, ``frozen`` compares the logic of the
  128 registers of ``cam_ingest`` that read the two valids only through
  ``equiv`` and ``rtl``. They are listed under ``except``, because against
  the start, which held the valids inverted, every one of them reads as
  changed.
* The new directed test has one check that no input was seen to break:
  ``bin_valid`` low in the first cycle after a core reset. The port's valid
  is a register that the reset clears, so it can only be low there, and a
  copy of the RTL that raised it one cycle later was caught by the test's
  other checks instead. The test also takes a packet on R + 1 to find a
  free half, which the interface does not state.
* Sign-off's DRC notes that density rules were not run. The GDS has no
  metal fill, which is left to the chip (see ``doc/integration.rst``).
* Sign-off's ``rtl`` check rests 320 of 28,459 compare points (the
  dispersion products) on random cycles rather than a proof. The placed
  netlist is proved equal to the RTL by the equivalence target, and the
  fixed netlist to the patched RTL by ``make equivalence-eco1`` (run r16).
* Two mutants survive every bench. ``u_cam_ingest.out_tag`` never reset and
  ``u_core_config.address[2]`` inverted (flipped and restored before the
  table write) can't change an output. A third, ``u_cam_reset.access_en``
  stuck at 1, is caught only by the reset unit test's order check, which
  sign-off runs as an extra bench. A release run counts the top-level
  bench alone, and there it survives, because the bench sees only the
  ports.
* One branch (the -j rotation's clamp at -8192) is not reached by the
  bench.
* A stall sweep in the bench that catches one mutant depends on the
  pipeline's present latency (see ``tb/README.rst``).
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

Release 1.1
-----------

Release 1.1 is commit c71f949 (tag ``release-1.1``). Its RTL freeze is
commit 8790e95, in which the delays of 64 to 4 words of FFT stages 4 to 10
became gated rings. A ring clocks one word per advance instead of the whole
delay (see ``doc/specification.rst``). This took the power from 100.2 to
81.7 mW (runs r11 to r14).

Verdicts
~~~~~~~~

From a clean clone of c71f949, ``make signoff`` took 1 h 6 min (run r15),
rebuilt r14's layout byte for byte (``final.def`` 719de69a, GDS 5293c732
for both grades) and wrote both grades' hand-off views.

=============  ======================================  =========================================
grade          verdict                                 stand-in
=============  ======================================  =========================================
120 MHz base   SIGNOFF PASS, and SIGNOFF PASS with
               ``--release``
125 MHz        SIGNOFF OPEN, on the ``frozen`` tool    the round's own count (0 cells touched)
               row alone, and SIGNOFF FAIL with        and the equal DEF sums, handed off with
               ``--release``, which takes no open row  the views
=============  ======================================  =========================================

The 125 MHz grade stays SIGNOFF OPEN on the ``frozen`` tool row in
``signoff/pending``. The check refuses a final layout equal to its start,
and release 1.1's round made no edit. Release 1.2 leaves release 1.1's
configurations unchanged, so the base stays signed off and the 125 MHz
grade stays open.

Power and size against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power is taken on the workload at the typical corner, by part, with each
part's share of the clock tree (``make power-split``).

===================================================  ======================  ======================
figure                                               release 1.0 (r10, r11)  release 1.1 (r14, r15)
===================================================  ======================  ======================
FFT flop delays, 64 to 1 words                       29.1 mW                 10.7 mW
FFT, other logic                                     18.0 mW                 17.7 mW
FFT SRAM delays                                      23.9 mW                 23.9 mW
interpolator, k-remap, dispersion, output, control   17.0 mW                 17.0 mW
cam side, banks and BG                               12.1 mW                 12.4 mW
total, 120 MHz                                       100.2 mW                81.7 mW
total, 125 MHz                                       104.4 mW                85.1 mW
routed cells                                         48,773                  53,595
cell area                                            911,500 um2             974,021 um2
utilization, placed and routed                       55.3%, 56.3%            56.8%, 58.1%
setup at 8.333 ns and 8.0 ns                         +0.529, +0.196 ns       +0.594, +0.261 ns
hold                                                 +0.080 ns               +0.080 ns
===================================================  ======================  ======================

Release 1.0
-----------

Release 1.0 is commit 09c8595 (tag ``release-1.0``), signed off at 120 MHz
in run r10 and still buildable from that commit. Its base also passed the
release run (``--release``). The 125 MHz grade stayed SIGNOFF OPEN on the
``frozen`` tool row, and no release run was made for it because the open
row would fail there. The figures are in ``runs/r10_release_1_0.rst``, and
the power and size are compared with release 1.1's above.

The RTL was first frozen at commit a5d28f1 and changed at 8c21446 for
review findings R12 to R15 (run r04). The outline was fixed at the first
freeze (``frozen_core_um`` in ``flow/settings.tcl``). The specification's
locked limits hold it as a goal of at most 3,654,100 um2 of die area, which
every configuration meets (3,654,020 um2). Later releases keep the pin
positions that release 1.0 handed off.
