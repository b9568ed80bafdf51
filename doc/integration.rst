A-scan block integration
========================

``ascan`` is delivered as one hard block with its own power grid, ten SRAMs
and ten scan chains. Both speed grades are the same routed layout. The
125 MHz grade differs only in its constraints and in the timing views
written from them, because its timing ECO round found nothing to repair
(run r05). The figures below come from runs r04 and r05.

Views
-----

``make handoff`` writes the base grade's views to ``build/ascan/handoff/``,
and ``make handoff-eco`` those of the 125 MHz grade to
``build/ascan125/handoff/``. ``SHA256SUMS`` in each folder lists them.

=======================  ===============================================================
file                     contents
=======================  ===============================================================
``ascan.gds``            layout with the cells' and SRAMs' own layouts merged in
``ascan.lef``            abstract: outline, pins, supply stripes, obstructions
``ascan_slow.lib``       timing at slow_1p08V_125C
``ascan_typ.lib``        timing at typ_1p20V_25C
``ascan_fast.lib``       timing at fast_1p32V_m40C
``ascan_CORNER.spef``    parasitics of the routed wires at each corner (slow, typ, fast)
``ascan.v``              routed netlist, with scan
``ascan_func.sdc``       functional mode, as the block was signed off
``ascan_shift.sdc``      scan shift mode
=======================  ===============================================================

Each Liberty view was written in a session with only its own corner loaded,
on the parasitics that sign-off extracted for that corner, which are the
SPEFs handed off (1.12 and 0.88 times the nominal capacitance at the slow and
fast corners). The views leave out the block's internal path exceptions that
use ``-through`` or ``-to``, so they can be slightly pessimistic. No
chip-level run has read these views yet.

Outline and pins
----------------

The die is 2,301.6 x 1,587.6 um. Pins sit on the die edge, in Metal3 on the
west and east edges and in Metal2 on the south edge.

=======  =====================================================  =====================
edge     pins                                                   position
=======  =====================================================  =====================
west     ``cam_clk``, ``cam_pixel``, ``cam_line_valid``,        y 1,228 to 1,286 um
         ``cam_frame_valid``, ``cam_rst_n``
east     ``bin_value``, ``bin_index``, ``bin_tag``,              y 631 to 856 um
         ``bin_valid``, ``bin_ready``
south    ``core_clk``                                           x 1,151 um
south    ``core_rst_n``, ``test_mode``                          x 391 to 402 um
south    ``scan_en``, ``scan_in``, ``scan_out``                 x 16 to 1,561 um
=======  =====================================================  =====================

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the chip
may route over the block on TopMetal2 only.

Power
-----

``VDD`` and ``VSS`` are the block's vertical TopMetal1 stripes, 2.2 um wide
at a 75.6 um pitch (39 pin shapes of ``VDD``, 30 of ``VSS``). Strap every
stripe to the chip's grid. There are no other supply pins, and the SRAM
array supply is tied to ``VDD`` inside the block.

The static drop inside the block, from ideal supplies at the stripes, is
0.085% (1.02 mV) at 100.2 mW. The 3% per rail of the specification is
shared with the chip's grid, because the drops add, so the chip may drop up
to 2.9% down to the stripes.

========================  ===========  ===========
power on the workload     120 MHz      125 MHz
========================  ===========  ===========
total, typical corner     100.2 mW     104.4 mW
SRAMs                     36.9 mW      38.5 mW
clock tree                12.8 mW      13.3 mW
========================  ===========  ===========

The workload is the testbench's sustained run, one line every 1,088 core
cycles. Glitch power is left out.

Clocks
------

Each clock has a tree of its own inside the block, from its pin. Insertion
delay over every sink, SRAM clock pins included, on sign-off's parasitics:

========  ======  ===============  ================
clock     corner  insertion (ns)   spread (ns)
========  ======  ===============  ================
core_clk  slow    1.30 to 1.51     0.21
core_clk  typ     0.82 to 0.97     0.15
core_clk  fast    0.55 to 0.66     0.12
cam_clk   slow    0.86 to 0.93     0.07
cam_clk   typ     0.57 to 0.60     0.04
cam_clk   fast    0.40 to 0.42     0.02
========  ======  ===============  ================

The specification caps the insertion at 3.0 ns a clock, so that your tree
can balance the block with its neighbours. The block was timed with each
clock pin driven by a ``sg13g2_buf_8``. ``cam_clk`` and ``core_clk`` are
asynchronous to each other, and every path between them inside the block is
bounded to 8.0 ns.

Port timing
-----------

The block was signed off with these budgets. Each counts from the mean
clock arrival at the block's own port registers, which is the pin's clock
plus the insertion above (``core_clk`` 1.42 ns and ``cam_clk`` 0.89 ns at
the slow corner).

==========================================  ====================  ==========================
ports                                       budget                clock
==========================================  ====================  ==========================
``cam_pixel``, ``cam_line_valid``,          input 6.7 ns          ``cam_clk``
``cam_frame_valid``
``bin_ready``                               input 50% of period   ``core_clk``
``bin_value``, ``bin_index``, ``bin_tag``,  output 45% of period  ``core_clk``, 20 fF load
``bin_valid``
``cam_rst_n``, ``core_rst_n``               at most 8.0 ns        to their first synchronizer
==========================================  ====================  ==========================

Inputs were timed as driven by ``sg13g2_buf_2``. Clock to ``bin_valid`` is
2.06 ns at the slow corner, 1.29 ns at the typical and 0.86 ns at the fast,
at the smallest load of the Liberty tables.

Resets
------

Both resets are active low and synchronized inside the block on assertion
and on release, so keep the clocks running through a reset and hold it for
at least four cycles of its clock. :doc:`interface` states what each reset
does.

Test
----

``test_mode`` bypasses the reset synchronizers and ``scan_en`` selects
shift. Both are static in functional mode (tie them low). In shift mode both
clocks run at 40 ns.

=====  ==========  =====
chain  clock       flops
=====  ==========  =====
0      cam_clk     574
1-8    core_clk    864
9      core_clk    856
=====  ==========  =====

Each ``scan_out`` is its chain's last flop ANDed with ``scan_en``, so the
outputs are low in functional mode. The chains are stitched by location, so
their order changes with each layout. Take it from ``ascan.v`` for the
patterns.

Fill and density
----------------

The GDS holds filler cells but no metal fill, and the kit's density rules
were not run on the block. Fill it together with the chip, with the kit's
filler, and run the density rules at the chip.

Status
------

The base grade is signed off (run r04). The 125 MHz grade's sign-off is
open on one check that its tool can't run on an unchanged layout (run r05);
every other check passed at 8.0 ns.
