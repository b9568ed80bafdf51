r01: trial synthesis and placement
==================================

The whole block was synthesized at the slow corner and placed on the planned
floorplan at 8.333 ns with ``make place`` (three threads a run, ``TAPS`` 4 to
7 side by side, each in its own build folder). Clocks are ideal, so hold
figures are before any tree or repair.

Unit area before the run
------------------------

The first synthesis of each unit alone came out far above the plan's unit
estimates. The cell reports showed enable multiplexers on every pipeline
register that holds on ``advance`` (3,624 ``a22oi`` cells in the FFT alone),
general multipliers for the constant W16 rotations, and a 1,024-entry
rotation table. The pipeline registers were moved behind per-stage clock
gates, the W16 rotations became constant multiplications, stages 4 and 8 use
three multipliers, and the table became an eighth-wave of 129 entries. Every
unit test stayed bit-exact, and the latencies did not change.

===============================  ==============  ==============  ===========
unit (alone, slow corner)        cells before    cells after     plan
===============================  ==============  ==============  ===========
fft                              32,001          22,908          13,000
interpolator (TAPS 6)            8,088           5,990           4,500
dispersion                       3,058           2,511           1,500
kremap                           1,849           1,298           1,000
===============================  ==============  ==============  ===========

The plan's estimates assumed cheaper arithmetic than the formulas allow. A
registered 16 x 16 signed multiplier alone takes 974 cells at 8.0 ns, and
the FFT keeps 3,810 flops in its short delays and about 450 cells in each of
its ten butterflies.

Size and tap count
------------------

======  ================  ================  ===========
TAPS    synthesis cells   placed cells      WNS (ns)
======  ================  ================  ===========
4       39,538            45,089            -0.288
5       39,389            44,656            -0.140
6       39,438            44,837            +0.164
7       40,195            45,760            -0.369
======  ================  ================  ===========

The tap count barely moves the size here, because the weight width is
``floor(64/TAPS)`` bits and the total multiplier width stays about the same
(the plan assumed about 500 cells a tap). Every setting places near 45,000
cells, 36% over the planned 33,000, and the spread between settings (1,100
cells) is smaller than the miss. No setting is near the plan, so ``TAPS``
stays at the planned 6, which is also the only setting that met timing at
placement, and the planned size is corrected in the specification to about
45,000 placed cells. The locked ceiling of 66,000 cells holds.

Placement at TAPS 6
-------------------

========================  ===========================================
figure                    value
========================  ===========================================
cells after synthesis     39,438 (8,336 flops, 74 clock gates)
cells after placement     44,837 (about 2,450 tie cells for flops without reset)
utilization               0.550
core, die                 2,270.88 x 1,557.36 um, 2,301.60 x 1,587.60 um
scan chains               569 flops on cam_clk, 9 x 863 on core_clk
========================  ===========================================

Worst setup path of each class (``layout/reports/classes.rpt``):

.. code-block:: text

   sram_reads       0.823 ns  u_fft.u_d512.u_macro/B_DOUT[0] -> u_fft.u_ring512.captured_data[0]
   fft              0.186 ns  u_fft.g_stage[8]...u_rotate.operand_cosine[2] -> ...common_product[28]
   interpolator     0.164 ns  u_interpolator.d_weights[3] -> u_interpolator.e_total[27]
   kremap           0.454 ns  u_line_reader.out_first -> u_kremap.diff2[47]
   advance          2.868 ns  u_bin_output.advance[0] -> u_line_reader.stream_info[16]

WNS is +0.164 ns, well inside the 5% (0.42 ns) aim for this stage, so no RTL
path was changed after the run. An earlier run, on the RTL before the
interpolator's sum was moved into one stage, gave -0.161 ns.

Checks on the placed design: the floorplan check passed (it was seen to fail
on a DEF with FFT_D128 turned to R0 and a broken scan link), the placed scan
netlist was proved equal to the RTL with ``scan_en`` and ``test_mode`` held
at 0, and ``signoff run --early`` passed ``sdc``, ``constrained`` and
``exceptions``.

Open after this run
-------------------

* Hold is -0.65 ns before any tree, at the SRAM address and data pins
  (hold times of 0.79 to 0.98 ns in their Liberty). Hold repair comes with the
  clock trees.
* The SRAM Liberty gives their output pins a zero capacitance limit, which
  every load breaks (``electrical.rpt``); sign-off's electrical check will
  need a ``[[timing.macro_pin]]`` entry with its reason.
* The core grid has no horizontal Metal5 stripes: with them the grid builder
  stopped with PDN-0179. Metal5 straps stand over every SRAM.
* No clock tree, routing, GDS or full sign-off run yet.
