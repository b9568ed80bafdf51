r20: release 1.3 signed off at both grades
==========================================

Both grades of release 1.3's fixed database were signed off whole, side by
side, with ``--record``: ``signoff/ascan_eco2.toml`` at 8.333 ns and
``signoff/ascan125_eco2.toml`` at 8.0 ns after the 125 MHz round. The
database is r19's kept form (``final.def`` cb33f01b, GDS b72bdb9d for both
grades), rebuilt by make from release 1.1's base (719de69a) and release
1.2's fixed database (a318d8d7).

The first pair of runs
----------------------

The first pair ran on the first routed form, before the repair margin, and
failed four checks at both grades:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst eco2_g48654/D 2.581 ns (at most 2.507), _45413_/Y 2.58 ns (at most 2.507)
   FAIL  frozen       5 of 7 items passed
           fail logic: 2 changes: u_line_reader.half_done[1] (its cell or an input differs), u_line_reader.held_data[91] (its cell or an input differs)
           fail clock_tree: 2 changes: u_line_reader.candidate_seen$_DFF_PP0_ (added), u_line_reader.older_half$_DFFE_PP0P_ (added)
   ERROR equiv        5 of 6 items passed
           error registers: 25 of 8465 registers' next states are undecided: u_fft.g_stage[8].g_rotate.u_rotate.im_product[10], ...
   ERROR coverage     1 of 2 items passed
           error run: make exited with 2: Vbench___024root__1.cpp:2206:80: error: '__Vfork_1__sync' was not declared in this scope

* The slew miss is at an old gate that the fix gave a new load 220 um
  away, which the flow's estimate put under the limit and sign-off's slow
  corner, with 12% more wire capacitance, above it. The repair of the new
  logic now may buffer the start nets that gained a pin, with 20% slew and
  capacitance margin. A trial of that form passed electrical, parasitics
  and slack (setup +0.588 ns, hold +0.064 ns), and it is the kept form.
* ``frozen`` named the two registers whose scan input now comes from a new
  flop, and printed the new flops with their suffixes, which the exceptions
  did not match. Both are listed now, with the reason.
* ``equiv`` compared the fixed netlist with a fresh synthesis of the
  patched RTL, which builds FFT stage 8's rotation multiplier with 368
  cells, where release 1.2's synthesis has 349 and the routed base's own
  362. With ``patience`` at 4 the check still left 20 of its registers
  undecided. The reference is now release 1.2's synthesis with the
  reader's cones from the fresh synthesis (``make eco2-reference``), which
  ``scripts/eco_cones.py`` finds equal to the fresh synthesis at every
  register and macro pin, and which the project's equivalence run proves
  equal to the patched RTL (``make equivalence-eco2-reference``:
  EQUIVALENT). On it ``equiv`` passed all 6 items in 206 s.
* Verilator could not compile the patched release-edge test for coverage:
  with the longer initial block, its function split fell between a fork
  and its join. The core reset beside a line is now a process of its own,
  started by an event (``eco/release_edge.patch``).

Every other check passed in the first pair, DRC and LVS among them.

The kept runs
-------------

.. code-block:: text

   SIGNOFF PASS ascan_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_line_cycles=1088 bench_latency_cycles=2111 synth_cells=43071 ... cell_area_um2=9.7408e+05 wire_length_um=2.6594e+06 power_mw=81.77 period_ns=8.333 setup_slack_ns=0.58815 hold_slack_ns=0.064479 ...
   SIGNOFF PASS ascan125_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=85.161 period_ns=8 setup_slack_ns=0.25516 hold_slack_ns=0.064479 ...

``record`` had no figures of these configurations to compare with, and
``--record`` wrote them to ``runs/signoff.csv``. The stdout logs of the
two runs were cut by a second start that the lock refused, so the figures
here come from each run's ``report.json``. ``frozen`` against release
1.1's base counted 266 cells added, 261 removed, 0 resized, 0 moved and 917
nets rerouted (the fix of R24 included), with ports, logic, clock tree,
pins, pin order and outline kept under the listed exceptions. The mutant
draw was 29 of 30 and 19 of 20 (28 and 19 by the top-level bench alone),
with the survivors of release 1.2 (``u_cam_ingest.out_tag`` without reset,
``u_core_config.address[2]``); no mutant fell in the reader's new logic.
Coverage was 100% of lines and 99.83% of branches.

The 125 MHz round on this database started at setup +0.220 ns and hold
+0.052 ns on sign-off's extraction and made no edit, so both grades share
the layout.

Own checks and views
--------------------

The clock check on sign-off's parasitics gave ``core_clk`` 1.654 ns of
insertion with 0.257 ns of skew and ``cam_clk`` 0.919 and 0.032 ns at the
slow corner, over 7,903 and 580 sinks, against 1.635 and 0.239 ns in
release 1.2. The four new flops sit in chain 9, which grew from 871 to 875
flops. Chains 0 to 8 are listed as in release 1.2, and the scan shift of
every chain passed on both grades' hand-off netlists. The LEF abstract is
release 1.1's byte for byte (c858feec), as are the SDC files of each grade.
The read-back of the views gave setup +0.553 ns and hold +0.052 ns at 8.333
ns, 35 ps and 12 ps below sign-off, and +0.220 ns at 8.0 ns. The power by
part sums to 81.770 and 85.161 mW.

=====================  ===================  ===================
figure                 release 1.2 (r17)    release 1.3 (r20)
=====================  ===================  ===================
setup, 8.333 ns        +0.594 ns            +0.588 ns
setup, 8.0 ns          +0.261 ns            +0.255 ns
hold                   +0.064 ns            +0.064 ns
cells                  53,595               53,600
cell area              974,021 um2          974,082 um2
wire                   2,609,931 um         about 2,659,400 um
power, 120 / 125 MHz   81.7 / 85.1 mW       81.8 / 85.2 mW
chain 9                871 flops            875 flops
=====================  ===================  ===================

The wire grew by 49,000 um because the new cells stand up to 223 um from
the reader, where free sites were, and the changed nets reach them.

Faults planted in the new logic
-------------------------------

Since sign-off's draw put no mutant into the reader's new logic, 21 faults
were planted there one at a time, each one bit or one operator, and run
against the directed test in both modes and, where it survived, against
the top-level runs ``cam_reset``, ``core_reset``, ``packets`` and
``reset_release``. Thirteen failed the directed test. Two (the order's
fallback to the sequence numbers inverted, and ``candidate_seen`` stuck at
1) were caught only by the top-level ``core_reset`` run, because the test
never had both halves offered in one cycle, so the test gained that case
and now catches both. The other six showed no change at the ports in
any run: their bin-port traces equal the unfaulted design's in the directed
test and the twelve top-level runs. Four of them were proved equal to the
patched reader by an unbounded proof from reset, and one under a model of
the writer's handshake. For the remaining one, a take that ignores
``taken``, the packet is read a second time, and the argument that this
second read ends within the slack of the start rule was not proved. (The
message of commit 786acd7 gives these counts wrongly as 11 and 8.) The planted copies and proofs
were not kept in the project.

Not checked in this run
-----------------------

The density rules and metal fill, as in earlier releases. The GDS was not
read back. Sign-off's mutant draw did not reach the new logic.
