r02: clock trees, routing, GDS and the first whole sign-off run
===============================================================

The block was taken from synthesis through the new stages (``make cts route
final gds``, 8 threads, on commit 9c106f7 with the flow changes below) and
the whole sign-off command was run twice on the result. The figures are those
of the last layout unless a paragraph names an earlier try.

Changes to the placement stages
-------------------------------

The platform's Liberty of PHASE and DISP gives ``A_DOUT`` a
``max_capacitance`` of 6.4e-14 in a library whose unit is 1 pF, where the
PDK's copy has 0.064 pF, and sign-off reads a copy with 0.064 pF. The flow
now reads the PDK's Liberty for every SRAM at all three corners. Placement
then met the limit at every DOUT pin, so no ``[[timing.macro_pin]]`` entry is
needed, and sign-off's electrical check passed.

``repair_design -case_ports`` had left all 8,410 SCE pins on the
``scan_en`` port, because the net under case analysis has no slew or load
to repair. The placement stage now lifts the case analysis for its repair,
which builds a tree of about 1,440 buffers of fanout 8 at most.

The well fault below moved DISP down by one row. With the new placement the
worst placed path (ideal clocks) went from +0.164 ns to -0.416 ns, in FFT
stage 4, and the clock tree stage repaired it.

Clock trees
-----------

The first tree, built with the data paths in view and a skew bound of
0.3 ns, clocked the SRAMs 0.35 to 0.45 ns ahead of the registers:

.. code-block:: text

   slow core_clk: 1.144 ns  u_fft.u_d512.u_macro/B_CLK
                  1.750 ns  u_fft.u_ring256.captured_data[11]$_DFF_P_/CLK
                  0.606 ns  skew, derates included

With the SRAM clock pins taken off the nets, the same builder reached
118 ps, so the SRAMs alone made the skew. A try that hung the SRAM pins on
spare leaves afterwards was dropped: the cam tree had no spare leaf within
900 um of BANK1 and BANK3, and setup repair then moved the BANK2 clock pin
up the tree, to 1.56 ns of skew. Built for balance alone, with the SRAMs as
plain sinks, the trees came to 157 ps (``core_clk``, over its aim of 150 ps)
and 44 ps (``cam_clk``) before routing.

The early taps on FFT_D512, the banks and PHASE were not built, because no
path needs them. On extracted wires at the slow corner the SRAM read paths
keep 0.773 ns (FFT_D512), 1.27 to 1.46 ns (banks), 1.89 ns (PHASE) and 1.89
to 2.01 ns (FFT_D128, FFT_D256).

Insertion delay and skew by the flow's timer after routing, over every sink,
SRAM clock pins included, with derates (``final_figures.rpt``):

==========  ======  ====================  ==========
clock       corner  insertion (ns)        skew (ns)
==========  ======  ====================  ==========
core_clk    slow    1.167 to 1.585        0.418
core_clk    typ     0.763 to 1.016        0.253
core_clk    fast    0.524 to 0.684        0.160
cam_clk     slow    0.696 to 0.860        0.164
cam_clk     typ     0.465 to 0.564        0.099
cam_clk     fast    0.332 to 0.394        0.062
==========  ======  ====================  ==========

Hold in scan shift
------------------

The first check of slack and electrical limits on a routed layout
(``make signoff-quick``) failed one item:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.025591 ns (at least 0),
     u_line_writer.full[0]$_DFFE_PP0P_/Q to u_line_reader.g_full_sync[0].u_sync.stage1$_DFF_PP0_/D

The flow had timed the functional mode only, where this crossing has no hold
check. Every stage from the clock tree on now times both modes at all three
corners. Hold is repaired to 0.05 ns at every endpoint, because the flow
read this path at -0.001 ns where sign-off read -0.026 ns, and the SRAM
inputs get 0.05 ns more. The next check passed both items.

Global routing
--------------

The first layer cuts (Metal2 65%, Metal3 50%, 15% above) left 5 to 20
overflowing edges, all vertical, in the 40 um gap between DISP and FFT_D512
that takes the interpolator's output south. Metal2 at 60% routed clean once,
but the hold repair in both modes then added buffers on the table bus from
channel 2 to PHASE, whose wires go up the 15 um strip at the die's west
edge, and 37 edges overflowed there:

.. code-block:: text

   Total          2417772        299526           12.39%             0 /  2 / 37
   bbox = (0.0000, 921.6000) - (7.2000, 928.8000) on Layer -

The SRAMs block every layer below Metal5, so every vertical wire between the
channels must pass the two column gaps or the edge strips. Cuts of 40% on
Metal2 and Metal3 and 10% on Metal4 and Metal5 routed with no overflow, and
detailed routing then took 16 to 21 s with no violation. The route stage now
stops on any overflow, which it did on the 37 edges above.

==============================  ===================  ===================
global route, same placement    Metal2 60%           Metal2 40%
==============================  ===================  ===================
overflowing edges               37                   0
tightest area                   94%                  93%
detailed route violations       not run              0
==============================  ===================  ===================

Power grid
----------

Horizontal Metal5 stripes are now in the core grid. A stripe placed on a
rail covers the rail's via stacks to TopMetal1: at an offset of five rows the
grid builder left 36 to 39 bands of rows unjoined (PDN-0178) and stopped
(PDN-0179). In the middle of a row (5.5 rows), 2.2 um wide and 37.8 um apart,
the stripes build clean, and sign-off's grid check passed both supplies.

Well spacing
------------

The first whole sign-off run failed DRC on 260 markers of one rule, all in
the 1.44 um between DISP and PHASE:

.. code-block:: text

   fail rule/NW.b1: 260 of '5.1.NW.b1 : Min. PWell width between NWell regions
     (different net) is 1.8 um' at (701.29, 1114.38) in ascan, ...

The SRAMs' n-wells reach their edges, and rows B and C stood back to back
with whatever gap the row grid left. The floorplan now keeps 1.8 um between
them, which moves DISP down one row (5.22 um from PHASE) and leaves the
other columns as they were (3.25 and 2.89 um).

Results
-------

=============================  ===============  ============  ============
figure                         placement        clock tree    routed
=============================  ===============  ============  ============
cells                          46,185           48,260        48,553
buffers and delay cells                         5,791         6,084
cell area (um2)                876,319          904,986       907,659
setup, func slow (ns)          -0.416 (ideal)   +0.589        +0.715
hold (ns)                      -0.65 (slow)     +0.050        +0.051
global route overflow                                         0
router violations                                             0
antenna violations                                            0
=============================  ===============  ============  ============

The routed column is timed on extracted wires. The trees took 1,432 clock
buffers, setup repair 1,204 buffers, and hold repair 667 at the tree and 293
on the global routes. Stage times on 8 threads: floorplan and placement
17 s, clock tree and repair 46 s, routing 34 s (detailed route 16 s), final
views 13 s, GDS 12 s, picture 9 s.

Sign-off
--------

The first whole run (``make signoff``, 74 minutes) failed three checks:
``crossings`` (below), ``drc`` (NW.b1, fixed above) and ``record`` (no row in
``runs/signoff.csv`` yet). The second run, on the layout with the well gap,
was ``signoff run signoff/ascan.toml --out build/ascan/signoff --record``
(81 minutes, most of it in the extra DRC rules). It ended SIGNOFF OPEN: 28
checks passed, and ``crossings`` is open on the one item that
``signoff/pending`` lists. It wrote ``runs/signoff.csv``.

=====  ===============  ==========  ==========
mode   corner           setup (ns)  hold (ns)
=====  ===============  ==========  ==========
func   slow_1p08V_125C  +0.594      +0.195
func   typ_1p20V_25C    +2.338      +0.104
func   fast_1p32V_m40C  +2.906      +0.046
shift  slow_1p08V_125C  +23.111     +0.195
shift  typ_1p20V_25C    +25.327     +0.104
shift  fast_1p32V_m40C  +26.599     +0.046
=====  ===============  ==========  ==========

No endpoint fails in either mode, so TNS is 0 everywhere. The worst setup
path is the interpolator's sum (``d_weights[42]`` to ``e_total[27]``), and
the worst hold path the camera input ``cam_pixel[10]`` at the fast corner.
Sign-off's other figures: clock latency 1.482 ns and skew 0.232 ns
(``core_clk``, slow), clock-pin slew 103 ps at the typical corner, port
skew 0.115 ns, static drop 0.094% (VDD) and 0.084% (VSS), 99.5 mW, router
and DRC markers 0, LVS and antenna checks passed, utilization 56.2%.

The open item:

.. code-block:: text

   fail qualified/g_bank*u_macro: g_bank*u_macro: matches no crossing that an
     earlier entry has not taken; see crossings/crossings.tsv
   note: crossings inside RM_IHPSG13_2P_256x32_c2_bm_bist, which takes
     unrelated clocks, are not seen

The bank words are written on ``cam_clk`` and read on ``core_clk`` inside
the SRAM, where sign-off traces no path, so this entry can't match anything
in any layout. The entry needs another form or removal.

Checks of the flow
------------------

The route stage's overflow check stopped the stage on the 37 edges above.
``flow/gds.py`` was run on views without the GDS of PHASE and failed with
``gds: no layout for ['RM_IHPSG13_1P_64x64_c2_bm_bist']``, and with a wrong
top cell name, on which it failed too. Its first form ended such runs with
exit 0, because KLayout takes a ``SystemExit`` with a message for success,
and it now raises an error.

Not checked
-----------

* The early taps were not tried, since no path needs them.
* The 125 MHz grade was not timed.
* Density rules were not run by sign-off ("density was not checked").
