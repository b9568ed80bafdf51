r16: the lost rise after a cam reset, and the metal fix
=======================================================

A reading of the interface against ``rtl/cam_ingest.sv`` found that a rise
of ``cam_line_valid`` or ``cam_frame_valid`` first sampled on the edge after
the cam logic leaves reset (R + 1, R being the third edge that samples
``cam_rst_n`` high) is lost, because ``line_in`` and ``frame_in`` reset to 1
together with ``line_prev`` and ``frame_prev`` (finding R24). The locked
bench sends its packet after a cam reset while the synchronizer still holds
the logic, so it never saw the loss. This run shows the fault in
simulation, fixes it as an ECO on release 1.1's routed database and checks
the fix in equivalence. The release 1.1 layout was first rebuilt at 8
threads from the frozen sources and gave ``final.def`` 719de69a and GDS
5293c732, as in r15.

The fault in simulation
-----------------------

``make test-eco1-rtl11`` runs the new directed test
(``tests/units/reset/release_edge_tb.sv``) and the patched top-level
``reset_release`` run on release 1.1's RTL. Each must fail its own checks,
and each did, in both modes:

.. code-block:: text

   ERROR packet header on R + 1: line tag 1, ZERO_BINS 100: 80 values wrong, the first index 64 is 12681, expected 0
   ERROR short packet header on R + 1: unexpected line with tag 0
   ERROR frame rise on R + 1: line tag 0 never arrived
   ERROR frame rise on R + 1: line tag 1 never arrived
   PASS rtl11_edge_func: failed as expected with 4 errors
   PASS rtl11_edge_test: failed as expected with 4 errors
   PASS rtl11_bench_reset_release: failed as expected with 6 errors, first: ERROR line tag 1 bin 32: expected 0000, got 2d25

The first line is case 1 (a core register packet at R + 1 was not
applied). The second is the same loss seen as a missing dropped-packet
state: a short packet at R + 1 must be dropped and hold the next line, and
instead the line came out. The last two are case 2 (a frame rising at
R + 1 lost every line). On the patched RTL (``make test-eco1``) the
directed test and all twelve top-level runs pass, the patched
``reset_release`` among them. The boundary cases pass on both RTLs: a
level already high at the release is not taken, and a rise on R + 2 is.

The fix
-------

``eco/cam_ingest.patch`` lets ``line_in`` and ``frame_in`` sample the pins
through the reset; ``line_prev`` and ``frame_prev`` keep their reset to 1.
In release 1.1's routed netlist both registers are ``sg13g2_sdfrbpq_1``
flops that hold the valid inverted (D from an ``sg13g2_inv_1``, reset to 0
for a logical 1), on the cam reset net ``net2790``.

The first form of ``flow/eco1.tcl`` moved only the two ``RESET_B`` pins to
the nearest tie-high net (``net9008``). It routed in 19 s with no violation,
changing the wires of those two nets alone, and sign-off's ``frozen``
passed 8 of 8 items. The equivalence checks did not:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 63 s
           fail registers: 130 of 8461 registers' next states differ from the synthesised netlist: u_cam_ingest.bg_step[0], ...
   FAIL  rtl          5 of 6 items passed, 213 s
           fail registers: 130 of 8461 registers' next states differ from the RTL: u_cam_ingest.bg_step[0], ...

The 130 are ``line_in``, ``frame_in`` and the 128 registers of
``cam_ingest`` whose next state reads them. Both checks pair registers one
to one. With a reset the inverted polarity showed in the reset value, and
without one the flops were compared as if they held the valid itself. The
project's equivalence target, whose checker leaves registers free, proved
that form equal to the patched RTL (``make equivalence-eco1``) and found it
different from release 1.1's RTL at 132 points, so the form was correct,
and only the pairing failed (``tools/log_excerpts.rst``). An RTL that held the
valids inverted explicitly failed ``rtl`` in the same way.

The second form, which is the one kept, also moves each data inverter to
the flop's output: D takes the input buffer's net, the inverter's input
takes Q, and the loads of Q (one buffer for ``line_in``, three gates and a
buffer for ``frame_in``) take the inverter's output. The scan data pins stay
on Q, so the chains are unchanged. The flops now hold the valids as the
patched RTL and its synthesis do. Still no cell is added, removed, resized
or moved:

.. code-block:: text

   eco1: u_cam_ingest.frame_in$_DFF_PP1_ takes D from net11405, _69578_ moves to its output, 4 loads follow it
   eco1: u_cam_ingest.line_in$_DFF_PP1_ takes D from net11406, _69579_ moves to its output, 1 loads follow it
   eco1: 8 nets routed again: net9008 net2790 net11405 _35107_ _00017_ net11406 _35108_ _00019_
   PASS  equiv        6 of 6 items passed, 48 s
   PASS  rtl          7 of 7 items passed, 252 s
   FAIL  frozen       7 of 8 items passed, 76 s
           fail logic: 128 changes: u_cam_ingest.bg_step[0] (its logic differs from _52312_.Y on), ...

``frozen`` compares registers with the start the same way, so the 128
readers of the valids now differ from release 1.1, where the valids were
inverted. They are listed under ``except`` in both release 1.2
configurations with that reason, after which ``frozen`` passed 8 of 8
(``logic: frozen.except allows 130 changes``). ``equiv`` and ``rtl`` prove
those registers against the patched RTL. The project's equivalence target
proved the kept form equal to the patched RTL as well, and against release
1.1's RTL it found two points different, the reset of the two registers.

Figures of the fixed layout (``eco1_changes.rpt`` and the flow's own timing
on its extraction):

=============================  ======================  ======================
figure                         release 1.1             fixed
=============================  ======================  ======================
cells added, removed           0, 0                    0, 0
cells resized, moved           0, 0                    0, 0
nets reconnected, rerouted     0, 0                    8, 8
layers touched                                         Metal1 to Metal5, Via1 to Via4
wire length                    2,609,541 um            2,609,930 um
setup, slow                    +0.627 ns               +0.627 ns
hold, worst corner             +0.081 ns               +0.063 ns
routing and antenna markers    0                       0
=============================  ======================  ======================

The hold slack fell by 18 ps at the fast corner, on the path from
``cam_frame_valid`` to its register, which lost the inverter before D. On
sign-off's own extraction the 125 MHz round's start found setup +0.226 ns
and hold +0.050 ns, so it made no edit.

The 125 MHz tool row
--------------------

The 125 MHz grade of release 1.1 was tried again with ``signoff run
signoff/ascan125.toml --only frozen`` (signoff 1.6d). It stopped as before
with ``frozen.start is the final layout itself``, so the row stays. The
release 1.2 grade's final DEF differs from its start (release 1.1's base),
so its ``frozen`` check compares the two.
