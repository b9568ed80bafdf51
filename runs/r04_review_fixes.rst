r04: reset assertion, dropped packets and the spacing rule
==========================================================

A second reading of the plan against the requirements found four cases
(R12 to R15 in ``doc/design_review.rst``). Two of them changed the RTL, so
the block was synthesized, placed and routed again from commit 8c21446 and
signed off whole.

Changes
-------

* The start spacing of lines and packets is 1,088 core periods, rounded to
  the nearest cam cycle: 544 at 120 MHz and 522 at 125 MHz. The old rule of
  544 cam cycles at both grades forbade the 125 MHz grade's camera. The RTL
  did not change for it. Rounded up to 523, the sustained workload read
  1,090 core cycles a line at 8.0 ns, so the rule rounds to the nearest.
* A dropped packet of any kind now stops every line at the writer until a
  ``RESUME`` command, and ``bin_ready`` may be low for at most 64 core cycles
  in the 2,176 before a start. Before, a 300-cycle stall at the end of a
  frame dropped a DISP packet silently.
* Each reset is synchronized on assertion as well as release. The second
  stage of ``reset_sync`` disables the domain's SRAM ports, and the third
  clears the logic one cycle later. Before, the port's asynchronous reset
  cleared the flops behind the SRAM pins at once. The new reset unit test
  counted 222 SRAM pin changes off a clock edge on the old RTL and none on
  the new.
* R15 (a one-register packet changing the zeroed-bin count of the line
  before it) needed no change: the count travels with the line. The bench's
  ``registers`` run now sends such packets at the minimum spacing.

Synthesis grew from 39,428 to 39,529 cells. The reset ports now reach only
D pins, so ``func.sdc`` refers their max-delay bound to their own clocks.

Global route
------------

The first route of the new netlist stopped on the route stage's congestion
check: one gcell edge in channel 1, on the camera bus east of BANK0, was one
Metal3 track over. The access-enable nets run through the same strip. The
Metal3 capacity cut went from 0.40 to 0.35 (``layer_adjustments`` in
``flow/settings.tcl``), and global routing then ended with no overflow:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 6605 tracks on 6114 gcell edges, 5982 edges short of tracks.
   [INFO GRT-9038] Overflow: 63 tracks on 63 gcell edges, 4 edges short of tracks.
   Metal3          529078         91956           17.38%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (792.0, 921.6) (820.8, 950.4) um: 90% of what detailed routing can fill; 0.0% of the die is above 100%.

The route stage's timing on the global routes read setup +0.685 ns and hold
-0.049 ns, and its hold repair then closed hold.

Flow figures
------------

The layout was built with ``make`` at 8 threads on the files of commit
98623dc, in a clone of its own. Its ``final.def`` (sha256 bdf7e455) is the
same as that of 8c21446 and of the later commits up to this record's.

==========  ========  =======  =========  ======  ===========
stage       WNS (ns)  TNS      hold (ns)  cells   area (um2)
==========  ========  =======  =========  ======  ===========
placement   -0.092    -0.153   -0.65      46,373  877,486
clock tree  +0.321    0.000    +0.062     48,625  909,936
routed      +0.612    0.000    +0.078     48,771  911,462
==========  ========  =======  =========  ======  ===========

The placed worst path (ideal clocks, before the tree) runs from
``u_interpolator.d_weights[2]`` to ``u_interpolator.e_total[20]`` in the
interpolator's adder tree. The tree stage repaired it. Router DRC markers
and antenna violations: 0 and 0.

Sign-off
--------

``signoff run signoff/ascan.toml -j 6 --record`` ran whole on that build,
beside the 125 MHz run of r05:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 197 s
   PASS  slack        42 of 42 items passed, 360 s
   PASS  ir           2 of 2 items passed, 946 s
   PASS  lvs          13 of 13 items passed, 1443 s
   PASS  mutants      2 of 2 items passed, 1809 s
   PASS  drc          3 of 3 items passed, 5026 s
   SIGNOFF PASS ascan: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

It took 84 minutes. ``lock`` had nothing to compare in the clone, which holds
no copy of the locked limits; ``signoff lock`` in the working checkout gave
LOCK PASS. ``record`` wrote ``runs/signoff.csv`` and compared nothing.

=====  ===============  ==========  =========
mode   corner           setup (ns)  hold (ns)
=====  ===============  ==========  =========
func   slow_1p08V_125C  +0.546      +0.219
func   typ_1p20V_25C    +2.146      +0.135
func   fast_1p32V_m40C  +2.785      +0.065
shift  slow_1p08V_125C  +22.876     +0.219
shift  typ_1p20V_25C    +25.251     +0.135
shift  fast_1p32V_m40C  +26.616     +0.065
=====  ===============  ==========  =========

Against r03, setup fell from +0.782 ns to +0.546 ns and hold at the fast
corner rose from +0.042 ns to +0.065 ns. The worst setup path is the
general twiddle multiplier after FFT stage 4
(``u_fft.g_stage[4].g_rotate.u_rotate.operand_re[2]`` to ``re_product[29]``),
with the dispersion multiplier and stage 8's twiddle multiplier within
0.03 ns. The 8.0 ns grade of r05 keeps +0.213 ns.

Sign-off's clock figures count registers only: latency 1.421 ns
(``core_clk``, slow), port skew 0.123 ns, clock-pin slew 93 ps at the
typical corner. The project's clock check over every sink, SRAM clock pins
included, on the parasitics that sign-off extracted (``make clock-check``
with ``CHECK_SPEF``):

========  ======  =====  ===============  =========
clock     corner  sinks  insertion (ns)   skew (ns)
========  ======  =====  ===============  =========
core_clk  slow    7,780  1.511            0.214
core_clk  typ     7,780  0.970            0.152
core_clk  fast    7,780  0.660            0.115
cam_clk   slow    580    0.926            0.070
cam_clk   typ     580    0.603            0.038
cam_clk   fast    580    0.420            0.021
========  ======  =====  ===============  =========

On placement estimates the same check read 1.996 ns and 0.262 ns for
``core_clk`` at the slow corner. Both are inside 3.0 ns and 0.6 ns.

Other figures
-------------

==============================  ======================================
figure                          value
==============================  ======================================
cells (placed, routed)          48,771, of which 39,519 from synthesis
core, die                       2,270.88 x 1,557.36 um, 2,301.60 x 1,587.60 um
wire length                     2,219,730 um
power, workload                 100.2 mW (clock tree 12.8 mW)
static drop                     0.085% (1.02 mV on VSS), limit 3%
router and DRC markers          0, 0
coverage                        100% of lines, 99.82% of branches
mutants                         28 of 30, 19 of 20 in control logic
latency, line interval          2,111 and 1,088 core cycles
==============================  ======================================

The project's own checks passed on the routed layout: floorplan targets
(utilization 0.553, chains of 574 flops on ``cam_clk`` and 8 x 864 and
1 x 856 on ``core_clk``), scan shift through all ten chains, and the
four-state runs of the RTL, the synthesized and the routed netlists.

Not checked
-----------

* Sign-off's DRC notes that density rules were not run.
* The ``rtl`` check rests 324 of 28,102 compare points (the dispersion
  products) on 20,000 random cycles rather than a proof.
* Three mutants survive: ``u_cam_ingest.out_tag`` never reset,
  ``u_cam_reset.access_en`` stuck at 1 and ``u_core_config.address[2]``
  inverted. The access enable acts only in the cycle before a reset clears
  the logic, on a line or packet that the reset drops anyway, so no
  zero-delay simulation sees it. It is listed among the open items in
  ``doc/release_notes.rst``.
