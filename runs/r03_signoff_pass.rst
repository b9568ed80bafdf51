r03: whole sign-off run with gated scan outputs
===============================================

Two changes followed r02. The four-state simulation of the placed netlist
read nine of the ten ``scan_out`` bits as unknown in functional mode, because
the chains end on flops without reset (``u_line_writer.desc_tag[0]`` among
them); each scan output is now the chain's last flop ANDed with ``scan_en``.
The crossing entry ``g_bank*u_macro`` was removed: the bank words cross
inside the SRAMs, where the crossing check traces nothing, so the entry
could never match. The layout was rebuilt with ``make gds THREADS=8`` on the
files of commit 0889e6a, and a rebuild in a second checkout gave the same
``final.def`` and ``final.v`` bit for bit. Then ``signoff run
signoff/ascan.toml -j 4 --record`` ran whole, in 83 minutes (beside another
whole run), most of it in the kit's extra DRC rules.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 180 s
   PASS  slack        42 of 42 items passed, 386 s
   PASS  coverage     4 of 4 items passed, 561 s
   PASS  lvs          13 of 13 items passed, 1537 s
   PASS  gatesim      24 of 24 items passed, 4331 s
   PASS  mutants      2 of 2 items passed, 4766 s
   PASS  drc          3 of 3 items passed, 4926 s
   SIGNOFF PASS ascan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``record`` check had nothing to compare, because ``runs/signoff.csv`` was
written by this run.

Timing
------

=====  ===============  ==========  =========
mode   corner           setup (ns)  hold (ns)
=====  ===============  ==========  =========
func   slow_1p08V_125C  +0.782      +0.197
func   typ_1p20V_25C    +2.360      +0.123
func   fast_1p32V_m40C  +2.915      +0.042
shift  slow_1p08V_125C  +23.680     +0.197
shift  typ_1p20V_25C    +25.704     +0.123
shift  fast_1p32V_m40C  +26.855     +0.042
=====  ===============  ==========  =========

The block is one flat level, so this is its flat timing. Sign-off's clock
figures count registers only: latency 1.430 ns (``core_clk``, slow), skew
0.159 ns, port skew 0.085 ns, clock-pin slew 103 ps at the typical corner.

The project's clock check, over every sink with the SRAM clock pins, on the
parasitics that sign-off extracted (``make clock-check`` with
``CHECK_SPEF``):

========  ======  =========  ===============  =========
clock     corner  sinks      insertion (ns)   skew (ns)
========  ======  =========  ===============  =========
core_clk  slow    7,779      1.504            0.187
core_clk  typ     7,779      0.960            0.120
core_clk  fast    7,779      0.662            0.108
cam_clk   slow    575        0.901            0.100
cam_clk   typ     575        0.591            0.082
cam_clk   fast    575        0.418            0.072
========  ======  =========  ===============  =========

On placement estimates the same check read 2.104 ns and 0.335 ns for
``core_clk`` at the slow corner. Both are inside 3.0 ns and 0.6 ns.

Other figures
-------------

==============================  ======================================
figure                          value
==============================  ======================================
cells (placed, routed)          48,307, of which 39,428 from synthesis
utilization                     56.2%
core, die                       2,270.88 x 1,557.36 um, 2,301.60 x 1,587.60 um
power, workload                 100.6 mW (clock tree 13.1 mW, SRAMs 36.9 mW)
static drop                     0.091% (1.09 mV), limit 3%
router and DRC markers          0, 0
coverage                        100% of lines, 99.82% of branches
mutants                         29 of 30, 19 of 20 in control logic
==============================  ======================================

The project's own checks on the routed layout passed: floorplan targets,
scan shift through all ten chains (569 flops on ``cam_clk``, 9 x 863 on
``core_clk``), and the four-state runs of the RTL, the synthesized and the
routed netlists, with ``bin_valid`` and ``scan_out`` known from reset on.

Not checked
-----------

* The 125 MHz grade was not timed.
* Sign-off's DRC notes that density rules were not run.
* The ``rtl`` check rests 320 of 28,084 compare points (the dispersion
  products) on 20,000 random cycles rather than a proof.
