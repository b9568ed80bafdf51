r22: the interface's reset rules for packets, and the kept faults
=================================================================

A reading of release 1.3's reader change against the interface's reset
rules found three faults in what the interface states (R29 to R31 in
``doc/design_review.rst``). The hardware was found right in each case, so
release 1.3.1 corrects the statements and the tests behind them on release
1.3's layout. This run shows the faults against release 1.3's statements,
checks the corrected ones on the RTL and on both grades' routed netlists,
and keeps the planted faults and proofs that release 1.3 left outside the
project. Every simulation below ran on the patched RTL copy of release 1.3
(``build/eco2/src``) unless it names another.

The directed test against release 1.3's statements
--------------------------------------------------

``tests/units/reader/packet_reset_tb.sv`` gained three groups of cases:
a packet sent while the core is held in reset, with the cam reset before,
at and after the core's release (R29); the cam reset at five phases of the
cycle, 0.05 to 0.95 of a cycle after an edge, for edges 3 to 11 (R30); and
a core reset that reaches the reader from two core cycles before a take to
five after it (R31). Each point checks one stated outcome, and either
outcome is accepted only where the statements give a band. With
``+rules=r13`` every case is judged by release 1.3's statements, and ``make
test-eco2-rules13`` requires that run to fail. It fails with 11 errors in
functional mode and 10 in test mode at 8.333 ns (11 and 9 at 8.0 ns). From
the functional-mode log:

.. code-block:: text

   ERROR packet sent with the core in reset, cam reset, then the core released: cam reset on edge 20, core released 40 cycles after edge 0: packet lost, the r13 rules give kept
   ERROR cam reset swept across the core's release: cam reset -1.833 cam cycles from the boundary, -33.330 ns from the core release: packet lost, the r13 rules give kept
   ERROR core reset around the take of a packet waiting behind a line: core reset reaches the logic 0 core cycles from the take: packet kept, the r13 rules give lost
   ERROR core reset around the take of a packet waiting behind a line: core reset reaches the logic 1 core cycles from the take: packet kept, the r13 rules give lost
   ERROR cam reset 5% of a cycle after an edge, edges 3 to 11: cam reset on edge 6, 0.050 of a cycle after edge 5, 5 cycles from the pins: packet kept, the r13 rules give lost
   ERROR cam reset 25% of a cycle after an edge, edges 3 to 11: cam reset on edge 6, 0.250 of a cycle after edge 5, 5 cycles from the pins: packet kept, the r13 rules give lost

The first line is R29 as found, and the R29 sweep loses the packet at each
of the six points before the core's release. The R31 points are kept where
release 1.3's statement had them lost, and the two phase points are R30:
counted in whole cycles from the pins, a fall 5 cycles after the last word
keeps the packet when it comes early in the cycle. In test mode the phase
error is at 0.25 of a cycle (edge 8, counted as 7 from the pins).

The corrected statements
------------------------

The interface now counts in edges from the ``cam_clk`` edge that samples
the packet's last word. The test measured the same boundaries at both
grades, on the RTL and on both routed netlists:

==========  =====================  ==================  =================
mode        fall in the cycle      last loss           first keep
==========  =====================  ==================  =================
functional  0.05 to 0.95, 0.635    edge 5              edge 6
test        0.05                   edge 8              edge 9
test        0.25 to 0.95, 0.635    edge 7              edge 8
==========  =====================  ==================  =================

So functional mode has no band, and test mode has one at edge 8, where
the packet is kept only if a ``core_clk`` edge comes between edge 7 and
the fall. The R29 sweep moves the cam reset in thirds of a cam cycle across
the last core edge that can still see the offer after the core's release.
The six points before it lose the packet and the six after keep it, in
both modes and at both grades. Around a take, the outcome per core cycle
from the take (K kept, L lost) was:

==========  ==========================  ==========================
mode        120 MHz, cycles -2 to 5     125 MHz, cycles -2 to 5
==========  ==========================  ==========================
functional  K K K K L L L L             K K K K L L L L
test        K K K K K L L L             K K K K L L L L
==========  ==========================  ==========================

A packet taken less than one ``cam_clk`` cycle before the core reset
reaches the reader can be kept, because no cam edge has sampled the take
and the writer still offers it after the release. The interface states
that band (in functional mode, the take's edge and up to two core edges
after it), and the sender's rule after a core reset covers both outcomes.

Under the corrected statements (``+rules=r131``, the default) the test
passes in both modes at both grades in the simulator and in Verilator, and
on both grades' routed netlists at their periods (``make
test-eco2-netlist``). On release 1.2's RTL it fails with 560 and 549
errors (functional and test mode, 8.333 ns) and on release 1.2's routed
netlist with 560. Two faults of the test itself were found and fixed on
the way: its core clock ran at 8.334 ns from a double rounding, and a
netlist run took the cell models' 10 ps precision, which moved the edges.
A check of every clock edge against the computed times now fails on
either. The test takes 2.7 to 3.5 s in the simulator and 24 to 27 s in
Verilator per run, against 2.4 and 18 s before.

The release-edge test's bin_valid check
---------------------------------------

The release-edge test checks that ``bin_valid`` is low in the first core
cycle after a core reset. On a copy of release 1.3's RTL whose output
valid the core reset doesn't clear (``output_valid_unreset``), the
existing core-reset case already failed it, but the test printed at most
20 messages in all and spent them on 30 errors at power-up, so the
failure was never shown. The patched test (``eco/release_edge.patch``)
now caps the messages per case and adds a core reset with a line's bins
held at the port by ``bin_ready`` low. On the faulty copy it fails with 77
errors, 34 of them in the new case:

.. code-block:: text

   ERROR core reset with bins held at the port: bin_valid not low while the core is in reset
   ERROR core reset with bins held at the port: bin_valid 1 in the first cycle after the core reset
   ERROR core reset with bins held at the port: index 0 of line tag 0 came out after the core reset

It passes on releases 1.2 and 1.3 and still fails on release 1.1 with the
same 4 errors as in r16.

The reader's unit test
----------------------

``tests/units/reader/reader_tb.sv`` runs release 1.3's reader alone
against a model of the writer on its own ``cam_clk``, with bank models and
a model of the gather side, random items, stalls, and core and cam resets.
It checks that the reader reads only a half that it holds, reads each taken
packet once and whole, starts items in order of arrival, and keeps the
four-phase handshake. Seeds 1 to 20 passed at both periods in the
simulator and in Verilator (60,000 items, 3,268 core and 3,560 cam
resets). ``make test-reader`` runs 8 seeds at each period in about 15 s.
It models the writer's timing, the resets and the gather side more simply
than the RTL (the offer one cycle after the descriptor, no reset
synchronizers, random gather delays), and several of its messages were
never seen to fail, among them the unknown-output check.

The kept faults
---------------

The 21 faults planted in release 1.3's new reader logic in r20 are in
``tests/faults/faults.py``, with the bin port's reset fault and the two
mutants that survive every bench. Each is planted in the patched copy by
``faults.py plant``, and both grades' sign-off configurations now carry 17
of them as ``[[fault]]`` entries. ``signoff run --only faults`` passed 17 of
17 at each grade in about 150 s:

==============================================  ============================================
faults                                          caught by
==============================================  ============================================
12 reader faults and ``output_valid_unreset``   the top-level bench (workload or core_reset)
``reader_older_stuck``,                         the packet-reset test (``make packet-runs``),
``reader_older_both_only``,                     which sign-off's bench check doesn't run
``reader_seen_stuck_0``
``reader_take_twice``                           the reader's unit test (``make reader-runs``)
==============================================  ============================================

A first try gave all 17 to the bench check, which failed 3, because the
check runs the top-level bench alone and not the extra benches. Those
three now run the packet-reset test as their command. The reader's unit
test catches 15 of the 21 reader faults on its own. ``reader_take_twice``,
a take that ignores ``taken``, was neither caught nor proved in r20: it
reads a packet a second time after its half is released, which rewrites
the same values and ends within the slack of the start rule, so no port
shows it. The unit test sees it at once (``bank 0 read at word 0 of half 1
while taken[1] is low``, then ``packet 6 is read a second time after one
take``).

The kept proofs
---------------

``make proofs`` (``tests/formal/run_proofs.py``) keeps the proofs of r20
and adds those of the two mutants. Each is an unbounded proof with sby and
``abc pdr`` on a harness that compares a reference copy of a unit with a
faulted one, and each harness has a control that must fail:

.. code-block:: text

   reader_seen_reset_1          expect PASS  got PASS         4.6 s  ok
   reader_line_offered_only     expect PASS  got PASS         8.4 s  ok
   reader_older_reset_1         expect PASS  got PASS         5.8 s  ok
   reader_held0_never_set       expect FAIL  got FAIL         1.6 s  ok  (step 5, reader_harness.sv:149.5-149.37)
   reader_single_pick_not_0     expect PASS  got PASS         4.3 s  ok
   reader_pick_ignores_held     expect FAIL  got FAIL         1.6 s  ok  (step 6, reader_harness.sv:150.5-150.49)
   held_take_any_half           expect FAIL  got FAIL         0.8 s  ok  (step 4, reader_harness.sv:351.7-351.65)
   held_invariant               expect PASS  got PASS         2.4 s  ok
   model_take_unoffered         expect FAIL  got FAIL         1.3 s  ok  (step 2, reader_harness.sv:149.5-149.37)
   model_pick_ignores_held      expect PASS  got PASS         3.7 s  ok
   reader_tag_other_half        expect FAIL  got FAIL         1.2 s  ok  (step 4, reader_harness.sv:155.5-155.41)
   reader_tag_split             expect PASS  got PASS         2.9 s  ok
   config_address_unrestored    expect FAIL  got FAIL         4.6 s  ok  (step 14, config_harness.sv:159.5-159.57)
   config_address_flip          expect PASS  got PASS         7.2 s  ok
   cam_tag_unreset              expect PASS  got PASS        27.4 s  ok
   cam_tag_plus_one             expect FAIL  got FAIL        45.3 s  ok  (step 520, cam_harness.sv:410.9-410.57)
   PASS: all 16 proofs as expected

Four reader faults keep the reader's ports with every input free.
``reader_pick_ignores_held`` does not (``reader_pick_ignores_held`` above,
expected to fail), but keeps them under a model of the writer's handshake,
in two steps: the unfaulted reader keeps ``packet_held[h]`` only with a
packet descriptor (``held_invariant``), and with that invariant assumed the
faulted reader equals it (``model_pick_ignores_held``). The mutant
``u_cam_ingest.out_tag`` without reset is proved in two halves: the cam
side's outputs are equal except a packet half's tag (``cam_tag_unreset``),
and the reader never reads a packet half's tag (``reader_tag_split``). That
the two halves together give equal ports is an argument, given in
``tests/formal/README.rst``, not a proof of the whole block, and so is the
writer model's match with the writer's RTL. The mutant
``u_core_config.address[2]`` is proved equal on ``core_config`` alone, with
its clock gates modelled as the kit's cell. Three of the proofs close only
with per-register equality assertions that the harness adds and proves
(the cam side had not closed after 15 minutes without them). The set runs
in under a minute on four cores, inside ``make signoff`` and ``make ci``.
Sign-off's mutant check, which tries about a minute for a proof, still
lists both mutants as survivors.

A coverage build
----------------

The first sign-off pair of release 1.3.1 failed ``coverage`` and
``mutants`` at both grades, and the first CI run on a clone of e842541
failed in the function checks for the same reason:

.. code-block:: text

   error run: make exited with 2: Vbench___024root__2.cpp:3636:80: error: '__Vfork_1__sync' was not declared in this scope

The extended packet-reset test had two forks inside its long initial block,
which Verilator's coverage build splits between a fork and its join, as in
r20 with the release-edge test. Each fork became an event that a process of
its own serves (cc925a5). The simulator's logs of the four runs are line for
line those before, and ``signoff run --only coverage,mutants`` then passed:
coverage 100% of lines and 99.83% of branches (99.8% and 99.7% by the
top-level bench alone), mutants 29 of 30 and 19 of 20 with the same two
survivors. The runs of the pair that had passed up to then (every check but
coverage, mutants, faults and DRC) were stopped, and the pair was run again
whole (r23).

Release 1.1's tool row
----------------------

``signoff run signoff/ascan125.toml --only frozen`` on release 1.1's
rebuilt 125 MHz layout (``final.def`` 719de69a) stopped again with
"frozen.start is the final layout itself" (signoff 1.6d), and the row
stays open.

Not run
-------

Verilator runs of the reader's unit test on the fault copies were made
for ``reader_take_twice`` alone. The directed test's new cases place the
core's release and the core reset at one phase each.
