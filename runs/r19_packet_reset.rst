r19: a packet lost to a cam reset, and the functional ECO
=========================================================

A reading of release 1.2 for faults between units and at resets found that
a cam reset loses a core register or table packet that is offered but not
yet read (R25), and the review of the fix's plan found that the reader's
order by sequence breaks once a taken packet outlives a cam reset (R28).
This run shows both faults in simulation, looks into a synthesis warning of
release 1.2 (R27), and makes the fix as an ECO with new cells on release
1.2's routed database. Release 1.1's base was rebuilt at 8 threads first
and gave ``final.def`` 719de69a, and release 1.2's fixed database a318d8d7,
as in r17.

The faults in simulation
------------------------

The new directed test ``tests/units/reader/packet_reset_tb.sv`` was written
from the interface and the plan of the fix. On release 1.2's RTL (``make
test-eco2-rtl12``) it fails with 37 errors in each mode. The first four:

.. code-block:: text

   ERROR packet waiting behind a line, cam reset 100 cycles after its last word: the packet was lost: the next frame ran on ZERO_BINS 8
   ERROR DISP load in four packets, cam reset while the last one waits: DISP quarter 3 still holds the old phasors, so the line ran on a mixed table
   ERROR line held in its read, packet waiting behind it, cam reset, new line: line tag 0 came out, but it must be lost
   ERROR line held in its read, packet waiting behind it, cam reset, new line: line tag 1, expected bins below 104 zero: 32 values wrong, the first index 96 is 11729
   PASS rtl12_packet_func: failed as expected with 37 errors
   PASS rtl12_packet_test: failed as expected with 37 errors

The first line is R25 as found. The second is the DISP load cut at its last
packet. The last two are R28's case on release 1.2, where the packet is
lost and the new line runs on the old value. The two-packet case, the core
reset of a taken packet and the sweep's limit fail too. In the sweep,
release 1.2 loses the packet when the cam reset comes up to 491 cam cycles
after its last word (493 in test mode), that is until the reader starts it.

On the patched RTL (``make test-eco2``) the directed test passes in both
modes, in the simulator and in Verilator, in about 2 s (18 s in Verilator).
The sweep puts the boundary at 5 and 6 cam cycles in functional mode (lost
at 5 or fewer) and at 7 and 8 in test mode, the values that the interface
now states. The twelve patched top-level runs pass on the patched RTL
unchanged.

The release-edge test of release 1.2 failed on the patched RTL with 2
errors in each mode ("packet header on R + 1: line tag 0 never arrived").
At its reset one half was still reading the fourth DISP packet and the
other held a taken packet, and the packet at R + 1 started 22 cam cycles
after the previous start, found no free half and was dropped. Release 1.2
freed both halves at the reset, so the test never kept the start rule
across it. The interface now says that the rule counts across a cam reset,
and ``eco/release_edge.patch`` makes the test idle until the rule is met
before each cam reset. Every rise still lands on the same edge as before.
The patched test passes on releases 1.2 and 1.3 and still fails on release
1.1 with the 4 errors of r16.

The synthesis warning
---------------------

Synthesis of release 1.2's patched RTL warns that runs from power-up can
give an unknown at the BG SRAM where the RTL has a value, which the base's
synthesis doesn't. Variants of the RTL synthesized alone narrowed it to the
read enables ``B_MEN`` and ``B_REN``, through the choice at
``cam_ingest.sv`` line 89, reached by the unreset ``line_in``. A four-state
probe from power-up, on both releases' RTL and netlists and on release
1.2's routed netlist, found no unknown at an enabled BG pin while
``cam_clk`` runs through the reset and the valids are driven. It found one
with the valids undriven at the releasing edge, or in test mode with no
clock edge before the release, neither of which the interface allows. With
``cam_clk`` stopped through the reset, releases 1.1 and 1.2 behave alike.
The warning is accepted with that reason (R27), and
``tests/units/reset/bg_power_up_tb.sv`` holds it. That test fails with the
port enable forced on and with the valids undriven for three edges past
the release.

Finding the cones
-----------------

``make eco2-synth`` synthesized the patched RTL. The first form of
``scripts/eco_cones.py`` matched the two netlists gate by gate from the
registers inward, by cell function with like pins in any order and buffers
seen through. Checked against release 1.2's own synthesis, where nothing
should differ, it found 208 registers changed and 597 gates to add, because
timing repair had rebuilt the routed netlist's paths with inverter pairs
and other gates (``held_data[0]``'s D pin is an ``a21o`` there and an
inverted ``a22oi`` in the synthesis).

The second form gives every net a signature, its values over random
vectors applied at the registers, macros and ports. Against release 1.2's
synthesis it found no difference at all, over every register and macro
pin. Against release 1.3's it found 58 reader registers changed, but not
``reading``, ``packet_busy`` or ``read_word``, although their next state
reads ``packet_held``. Their difference shows only with the pipeline idle,
14 valid flags low at once, which 1,024 random vectors almost never reach.
The kept form also compares the set of cut points behind each net, so a
net behind a new register never matches an old one, and uses 4,096
vectors:

.. code-block:: text

   registers with a changed pin      70
   register pins reconnected         70
   registers added                   4
   gates added                       239
   differences outside the scope     0

The layout script
-----------------

``flow/eco2.tcl`` went through six runs of about 3 minutes each before it
was kept:

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - run
     - seen
     - change
   * - 1
     - setup -0.032 ns at the slow corner, ``taken[0]`` to ``stream_info[38]`` through drive-1 cells placed up to 287 um away
     - repair the new logic alone, with every start cell and net held
   * - 2
     - 3 start cells moved in ``repair_timing`` (two tie cells at FFT_D512, one buffer)
     - lock every start cell from the start to the end of routing
   * - 3
     - max fanout 9 at ``_48730_/Y``, an old gate that a new cell joined
     - clone a driver whose net is full
   * - 4
     - sign-off's extraction: 12 nets without full parasitics, all at the two ``packet_held`` flops, whose unescaped names the netlist writer turned into a bus
     - escape the brackets of new names, as the database does
   * - 5
     - new cells pulled south by nets that reach across the die (repair added 34 cells)
     - place by the reader's own cells
   * - 6
     - sign-off's slew: 2.58 ns for 2.507 at ``_45413_/Y``, an old gate with a new load, read 12% heavier at sign-off
     - let repair buffer the start nets that gained a pin, with 20% slew and capacitance margin

The kept run adds 266 cells (239 gates, 4 flops, 1 clone and 22 repair
cells) and removes 261 gates of the old cones, with no start cell moved or
resized. The new flops follow ``gather_pending[0]``, ``read_word[6]``,
``gather_oldest`` and ``interpolator.gather_done`` in their chains and hang
on ``clknet_leaf_83_core_clk`` and ``clknet_leaf_94_core_clk`` (7 or 8
sinks after). On the flow's extraction setup is +0.621 ns at the slow corner
and hold +0.064 ns at the fast one, with no electrical violation, against
+0.627 and +0.063 ns for release 1.2. Sign-off's electrical, parasitics and
slack checks passed on it (setup +0.588 ns, hold +0.064 ns).

The 125 MHz round on the first routed form, from sign-off's extraction,
started at setup +0.221 ns and hold +0.052 ns and made no edit.

Not checked in this run
-----------------------

The sweep covers one phase between the two clocks. The directed test's
ordering cases can't see from the ports that the packet was still waiting
at the reset; a probe of internal signals showed it for the cases run, and
is not part of the test.
