A-scan block integration
========================

``ascan`` is delivered as one hard block with its own power grid, ten SRAMs
and ten scan chains, in two speed grades. Both grades are the same routed
layout. The 125 MHz grade differs only in its constraints and in the timing
views written from them, because its timing ECO round found nothing to
repair. This guide gives what you must meet when you place the block in the
chip, and what you get from it. The views are those of release 1.3, which
is release 1.1's routed layout with the metal fix of release 1.2 at the
camera inputs and a functional ECO in the line reader (see the errata
below). Release 1.3.1 hands off the same views, with the interface's reset
rules for packets corrected (see the interface correction below). Its figures come from run r20 (``final.def`` SHA-256 ``cb33f01b``)
and equal those of release 1.1 (runs r14 and r15, ``final.def``
``719de69a``) except where a table says otherwise. Releases 1.0 (commit
09c8595), 1.1 (commit c71f949) and 1.2 (commit afe2685) have the same
outline, pin positions and ports, and release 1.1's LEF abstract is byte for
byte that of release 1.3, so any of these abstracts places the same.

Views
-----

``make signoff`` writes the base grade's views to
``build/ascan_eco2/handoff/`` and those of the 125 MHz grade to
``build/ascan125_eco2/handoff/``. You can rebuild either set alone with
``make handoff-eco2`` or ``make handoff-eco2-125`` once that grade's
sign-off run has left its parasitics. ``SHA256SUMS`` in each folder lists
every file. The GDS is written without time stamps, so a rebuild of the same
layout gives the same GDS sum. The SPEF files keep the extractor's
``*DATE`` line, so their sums differ from run to run even where the
parasitics are equal. What differs from release 1.2's views is in
``runs/r20_release_1_3_signoff.rst``. ``make signoff-1.2`` and ``make
signoff-1.1`` still write the earlier releases' views.

=========================  ===============================================================
file                       contents
=========================  ===============================================================
``ascan.gds``              layout with the cells' and SRAMs' own layouts merged in
``ascan.lef``              abstract: outline, pins, supply stripes, obstructions
``ascan_slow.lib``         timing at slow_1p08V_125C
``ascan_typ.lib``          timing at typ_1p20V_25C
``ascan_fast.lib``         timing at fast_1p32V_m40C
``ascan_CORNER.spef``      parasitics of the routed wires at each corner (slow, typ, fast)
``ascan.v``                routed netlist, with scan
``ascan_func.sdc``         functional mode, as the block was signed off
``ascan_shift.sdc``        scan shift mode
``ascan_scan.txt``         scan chains in shift order
``readback.rpt``           what was read back from these views, and the result
``eco_changes.rpt``        the fix against release 1.2's routed database: cells, fill, pins,
                           supply wiring, nets reconnected and rerouted, layers touched
``eco2_figures.rpt``       120 MHz only: the fix's own count of cells added and removed, area
                           added, the chains and clock leaves of the new flops, removed gates
``cones.rpt``              120 MHz only: the registers whose logic changed and the gates added
``eco_figures.rpt``        125 MHz only: the ECO round's count of edits and its slack
``def_sums.txt``           125 MHz only: SHA-256 of the fixed and the round's final DEF
=========================  ===============================================================

Each view rests on one stage or run of the same ``make signoff``:

==========================================  ===================================================
views                                       source
==========================================  ===================================================
GDS, LEF, netlist, SDC, scan chains         the routed database (``layout/final.odb``)
SPEF                                        the grade's own sign-off run (``signoff/parasitics``)
Liberty                                     the routed database timed on that SPEF, one corner
                                            a session
``eco_changes.rpt``, ``eco2_figures.rpt``,  the functional ECO (``make eco2``)
``cones.rpt``
``eco_figures.rpt``, ``def_sums.txt``       the 125 MHz ECO round (``make eco2-125``)
==========================================  ===================================================

The sign-off SPEFs carry 1.12 and 0.88 times the nominal capacitance at the
slow and fast corners. The Liberty views leave out the block's internal
path exceptions that use ``-through`` or ``-to``, so they can be slightly
pessimistic. They have no timing arcs on ``scan_out``, because the
functional mode holds ``scan_en`` low. Time the shift mode from the netlist,
``ascan_shift.sdc`` and the SPEF. No chip-level run has read these views yet.

What you must meet
------------------

=====================================  ==============================================================
item                                   requirement
=====================================  ==============================================================
routing over the block                 TopMetal2 only
supply                                 every TopMetal1 stripe strapped to the chip's grid
static drop, chip grid to the stripes  at most 2.9% of each rail
``core_clk``, ``cam_clk`` pins         driven no weaker than ``sg13g2_buf_8``
clock balancing                        your tree allows for the insertion delays below
port timing                            the budgets below, from the mean clock arrival at the block
``scan_en``, ``test_mode``             tied low in functional mode
resets                                 held at least four cycles of their clock, with the clock running
camera stream                          the sender's rules in ``doc/interface.rst``
fill and density                       done at the chip
=====================================  ==============================================================

Outline and pins
----------------

The die is 2,301.6 x 1,587.6 um. Every signal pin sits on the die edge.
Positions are the pin centres, from the lower left corner.

=======  =========  ==================================  ==========================
edge     layer      pins                                position (um)
=======  =========  ==================================  ==========================
west     Metal3     ``cam_rst_n``                       y 1,228.50
west     Metal3     ``cam_pixel[23:0]``                 y 1,237.74 to 1,285.62
west     Metal3     ``cam_line_valid``                  y 1,255.38
west     Metal3     ``cam_frame_valid``                 y 1,259.58
west     Metal3     ``cam_clk``                         y 1,283.10
east     Metal3     ``bin_value[15:0]``                 y 631.26 to 707.70
east     Metal3     ``bin_index[8:0]``                  y 716.94 to 775.74
east     Metal3     ``bin_tag[15:0]``                   y 734.58 to 855.54
east     Metal3     ``bin_ready``                       y 742.98
east     Metal3     ``bin_valid``                       y 743.82
south    Metal2     ``scan_in[9:0]``                    x 15.84 to 1,560.48
south    Metal2     ``test_mode``                       x 391.20
south    Metal2     ``core_rst_n``                      x 401.76
south    Metal2     ``scan_out[9:0]``                   x 1,129.44 to 1,144.80
south    Metal2     ``core_clk``                        x 1,151.04
south    Metal2     ``scan_en``                         x 1,352.16
=======  =========  ==================================  ==========================

The LEF obstructs the whole outline on these layers:

=====================  ===========
layer                  obstructed
=====================  ===========
Metal1 to Metal5       100%
TopMetal1              100%, the supply stripes being pins
TopMetal2              free
=====================  ===========

Power
-----

``VDD`` and ``VSS`` are the block's vertical TopMetal1 stripes, 2.2 um wide
at a 75.6 um pitch (39 pin shapes of ``VDD`` and 30 of ``VSS``, from x 33.16
to 2,265.56 um). There are no other supply pins, and the SRAM array supply
is tied to ``VDD`` inside the block.

The specification allows 3% of static drop per rail, and the drops of the
block and the chip add up, so the limit is shared out:

=======================================  ==================  ==================
share of the 3% per rail                 allowed             measured
=======================================  ==================  ==================
inside the block, from the stripes       0.1%                0.077% (0.93 mV) at 125 MHz
chip grid, down to the stripes           2.9%                yours
=======================================  ==================  ==================

The block's figure was measured at its workload power with ideal supplies
on the stripes.

========================  ===========  ===========
power on the workload     120 MHz      125 MHz
========================  ===========  ===========
total, typical corner     81.7 mW      85.1 mW
SRAMs                     36.9 mW      38.5 mW
clock tree                9.0 mW       9.3 mW
========================  ===========  ===========

The workload is the testbench's sustained run, one line every 1,088 core
cycles. Glitch power is left out.

Clocks
------

Each clock has a tree of its own inside the block, from its pin. Insertion
delay over every sink, SRAM clock pins included, on sign-off's parasitics
without derates, the same for both grades:

========  ======  ===============  ================
clock     corner  insertion (ns)   spread (ns)
========  ======  ===============  ================
core_clk  slow    1.40 to 1.64     0.24
core_clk  typ     0.88 to 1.04     0.16
core_clk  fast    0.59 to 0.70     0.11
cam_clk   slow    0.89 to 0.91     0.03
cam_clk   typ     0.57 to 0.59     0.03
cam_clk   fast    0.38 to 0.42     0.04
========  ======  ===============  ================

The specification caps the insertion at 3.0 ns a clock, so that your tree
can balance the block with its neighbours. The Liberty views give the
clock tree path as a function of the clock pin's transition, slightly below
these figures at the smallest transition and above them at the largest. ``cam_clk`` and ``core_clk`` are
asynchronous to each other, and every path between them inside the block
is bounded to 8.0 ns.

Port timing
-----------

The block was signed off with these budgets. Each counts from the mean
clock arrival at the block's own port registers, which is the pin's clock
plus the insertion above (``core_clk`` 1.56 ns and ``cam_clk`` 0.90 ns at
the slow corner). Inputs were timed as driven by ``sg13g2_buf_2``, outputs
with a 20 fF load.

=================================================  ======  ==========  ==========  =========
ports                                              mode    clock       120 MHz     125 MHz
=================================================  ======  ==========  ==========  =========
``cam_pixel``, ``cam_line_valid``,                 func    cam_clk     6.7 ns in   6.7 ns in
``cam_frame_valid``
``bin_ready``                                      func    core_clk    4.167 ns    4.000 ns
                                                                       in (50%)    in (50%)
``bin_value``, ``bin_index``, ``bin_tag``,         func    core_clk    3.750 ns    3.600 ns
``bin_valid``                                                          out (45%)   out (45%)
``scan_in[0]``, ``scan_out[0]``                    func    cam_clk     8.333 ns    8.333 ns
``scan_in[9:1]``, ``scan_out[9:1]``                func    core_clk    4.167 ns    4.000 ns
every data port, resets included                   shift   its clock   10 ns in    10 ns in
                                                                       and out     and out
``cam_rst_n``, ``core_rst_n``                      func    none        8.0 ns to   8.0 ns to
                                                                       first flop  first flop
=================================================  ======  ==========  ==========  =========

The hold budget of every port is 0 ns. The block's worst hold slack,
+0.064 ns at the fast corner, is on ``cam_frame_valid`` (``cam_line_valid``
+0.068 ns), which the metal fix of release 1.2 left with one input buffer
before its register. In shift mode both clocks run at
40 ns and every port is driven and strobed 25% of the period from its
clock. Clock to ``bin_valid`` is 2.04 ns at the slow corner, 1.27 ns at the
typical and 0.84 ns at the fast, from the Liberty views with no load.

Resets and test pins
--------------------

=================  ===========  =============  ===========================================================
pin                active       clock          use
=================  ===========  =============  ===========================================================
``cam_rst_n``      low          ``cam_clk``    camera-domain reset, synchronized inside on assertion and
                                               release
``core_rst_n``     low          ``core_clk``   core-domain reset, synchronized inside on assertion and
                                               release
``test_mode``      high         none           bypasses both reset synchronizers, so that the tester
                                               drives the resets; low in functional mode
``scan_en``        high         none           selects shift in every scan flop; low in functional mode
``scan_in[9:0]``   data         per chain      chain inputs
``scan_out[9:0]``  data         per chain      chain outputs, low while ``scan_en`` is low
=================  ===========  =============  ===========================================================

Keep the clocks running through a reset and hold it for at least four
cycles of its clock. The interface specification (``doc/interface.rst``)
states what each reset does.

Scan chains
-----------

==========  ==========  ==========================  ======
chain       clock       ports                       flops
==========  ==========  ==========================  ======
0           cam_clk     scan_in[0], scan_out[0]     574
1 to 8      core_clk    scan_in[N], scan_out[N]     877
9           core_clk    scan_in[9], scan_out[9]     875
==========  ==========  ==========================  ======

Shift with ``scan_en`` and ``test_mode`` high and both clocks at 40 ns.
Each ``scan_out`` is its chain's last flop ANDed with ``scan_en``, so you
observe a chain only while ``scan_en`` is high. The chains are stitched by
location, so their order changes with each layout. Take it from
``ascan_scan.txt``, which the flow traces from the routed database. The
file gives the shift values first, then for each chain a line

.. code-block:: text

   chain 0 clock cam_clk in scan_in[0] out scan_out[0] length 574

followed by one line for each flop, ``POSITION INSTANCE``, from the
``scan_in`` end, with the instance names of ``ascan.v``. Position 1 takes
the ``scan_in`` value at the first shift edge. After as many edges as the
chain is long, the first value is in the last flop and on ``scan_out``.

``make signoff`` checks the file against the hand-off netlist in
simulation. It first flushes every chain, and then, in ten more passes,
shifts in one bit of each flop's position number and reads each listed flop
by its instance name, so every flop must hold its own position. A
description with two flops swapped, or with one left out, failed this check.

Erratum: releases 1.0 and 1.1
-----------------------------

In releases 1.0 (commit 09c8595) and 1.1 (commit c71f949) a rise of
``cam_line_valid`` or ``cam_frame_valid`` first sampled on the edge after
the cam logic leaves reset is lost. The cam logic leaves reset on the third
``cam_clk`` edge that samples ``cam_rst_n`` high (R), and on the edge
after it (R + 1) the block compares the pins with the reset value rather
than with their level at the release. What is lost:

* a configuration packet whose header is sampled on R + 1, with both valids
  low through the reset: it is neither applied nor reported as dropped, and
  the following lines run on the previous registers and tables (after
  power-up, unknown tables);
* a frame whose ``cam_frame_valid`` rises on R + 1: every line of that
  frame, with its background update.

A sender avoids it with those releases by keeping both valids low on the
first four ``cam_clk`` edges after it releases ``cam_rst_n``, so that the
first high sample comes on the fifth edge or later (R + 2 is taken). In
test mode the reset acts at once, and only the first edge after the
release must sample the valids low. Release 1.2 takes the rise, as ``doc/interface.rst``
states. Its pins, LEF abstract and outline are those of release 1.1, so a
chip placed with release 1.1's abstract takes release 1.2's views as they
are.

Erratum: releases 1.0 to 1.2
----------------------------

In releases 1.0 (commit 09c8595), 1.1 (commit c71f949) and 1.2 (commit
afe2685) a cam reset can lose a core register or table packet (target 1, 2
or 3) that was written whole and offered to the core side but not yet read.
The core side takes such a packet only when it starts to read it, after the
line in front of it has left the dispersion stage, so a packet can wait up
to about 1,100 core cycles. A cam reset in that time loses it without a
dropped-packet report. The lines that follow then run on the previous
register value or, where the lost packet was one of the four DISP packets,
on a table that mixes old and new entries.

A sender avoids it with those releases by sending the whole core
configuration again after every cam reset, before the next frame. Release
1.3 takes the packet as soon as it is offered, so that a cam reset loses it
only within a few cycles of its last word, which ``doc/interface.rst``
states under Resets with the sender's rule. Release 1.3 adds two rules that
also hold for the earlier releases and cost them nothing: after a core
reset, send the whole core configuration again, starting at least 2,176
core cycles after the release, and keep the spacing of 544 (522) cam cycles
between starts across a cam reset.

Interface correction: releases 1.0 to 1.3
-----------------------------------------

Release 1.3.1 (hardware, layout and views of release 1.3) corrects what
``doc/interface.rst`` states about packets at resets. The block behaves as
before. What the earlier statements got wrong:

* A packet sent while the core is held in reset is not taken until the
  core's release, so a cam reset before the release loses it in every
  release. Send the core configuration starting at least 2,176 core cycles
  after ``core_rst_n`` is released, and resend it after any cam reset that
  came while the core was held.
* Release 1.3's loss window at a cam reset was given in whole cam cycles from
  the pins, which holds at one phase of the fall only. It is now counted in
  ``cam_clk`` edges, with a band of one edge in test mode where either
  outcome occurs. The 10-cycle resend rule is unchanged and covers it.
* A core reset that reaches the reader less than one ``cam_clk`` cycle after
  it takes a packet can leave the packet offered, so the packet is taken
  again after the release and applied, where release 1.3's statement had it
  lost. Resending the whole core configuration after a core reset, starting
  at least 2,176 core cycles after the release, covers both outcomes.

Fill and density
----------------

The GDS holds filler cells but no metal fill, and the kit's density rules
were not run on the block. Fill it together with the chip, with the kit's
filler, and run the density rules at the chip.

Read-back
---------

Each grade's views were read back once, in fresh sessions of the layout
tool, as the chip will read them (``readback.rpt``, runs r15, r17 and r20):

* The LEF, with the kit's technology and cell LEFs, gives a block macro of
  the die's size whose 95 signal pins equal the netlist's ports and
  directions, with ``VDD`` and ``VSS``.
* Each corner's Liberty view has the same 95 pins, and a wrapper that
  instantiates ``ascan`` links to the LEF macro and the Liberty cell.
* For each corner in a session of its own, the timer read ``ascan.v`` with
  the kit's Liberty, both SDCs and that corner's SPEF. Every loaded net was
  annotated. In release 1.3 the worst setup slack is 35 ps below sign-off's
  (+0.553 ns in the base and +0.220 ns at 125 MHz, against +0.588 and
  +0.255 ns), and the worst hold 12 ps below (+0.052 ns against +0.064 ns).
  In release 1.2 the setup was also 35 ps below. On its worst setup path
  one cell's arc (``_59794_``, ``sg13g2_o21ai_1`` from ``B1``, whose
  Liberty arcs depend on the other inputs) is 34 ps slower in the layout
  tool's timer than in sign-off's, and the other stages agree within 2 ps,
  so the views err on the safe side.

The GDS was not read back here (sign-off's DRC and LVS ran on it), and of
the Liberty arcs only clock to ``bin_valid`` was compared.

Status
------

Release 1.3.1 (tag ``release-1.3.1``) hands off release 1.3's views with
the corrected interface, and is signed off at both grades with its new
tests and planted faults (runs r23 and r24). Release 1.3 (commit c6b8c8c) is signed
off at both grades (runs r20 and r21), as is release 1.2 (runs r17 and
r18). Release 1.1's base is signed
off (runs r14 and r15), and its 125 MHz grade stays open on one check that
its tool can't run on an unchanged layout (runs r05 to r10, r13 to r16).
