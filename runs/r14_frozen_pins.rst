r14: pins frozen at release 1.0's positions, both grades signed off again
=========================================================================

The first release candidate of the gated rings (commit adbbb22) was built
with ``make signoff`` from a clean clone. Both sign-off runs gave the
verdicts of r13 with every recorded figure equal, but the hand-off stopped
in the scan chain trace:

.. code-block:: text

   SIGNOFF PASS ascan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN ascan125 (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, faults
   Error: handoff.tcl, 67 scan chains: chain 0 reaches nothing after u_line_writer.bank_write_data[9]$_DFFE_PP_

Timing repair had split the ``scan_en`` net with inverter pairs, so the
trace no longer saw ``scan_en`` behind the ``scan_out`` gate. The trace now
follows inverters with their parity (commit bac2aa6). A scratch copy of the
layout with one inverter in a scan link stopped it, with an inverter pair
it passed.

Reading that layout's views against release 1.0's showed a second fault:
83 of the 95 signal pins had moved along their edges (the bin pins from
y 631 to 856 um up to 848 to 883 um, for example), because the pin placer
follows the netlist. A chip built on release 1.0's abstract would have had
to move its wires. The floorplan now places every signal pin at release
1.0's position, from ``flow/frozen_pins.tcl``, written by
``flow/freeze_pins.py`` from release 1.0's final DEF (commit 47a5073).

The first sign-off on the frozen pins failed its electrical check:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 6 pins over; worst _48446_/S 3.405 ns (at most 2.507), _35878_/A 3.405 ns (at most 2.507)

The net was ``test_mode``'s, from its south pin to the reset bypass muxes.
The timer holds ``test_mode`` constant, so the placement repair skipped it,
as it had skipped ``scan_en`` before that net got its own treatment. The
placement repair now lifts the case analysis on both test inputs (commit
243d1b6), and ``make signoff-quick`` then passed its electrical and slack
checks.

Figures
-------

Both grades were signed off whole with ``--record`` on commit 243d1b6's
layout (``final.def`` sha256 719de69a):

.. code-block:: text

   SIGNOFF PASS ascan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   eco: start setup 0.226 ns, hold 0.070 ns over every mode and corner
   eco: every mode and corner meets the new period, so the round makes no edit
   SIGNOFF OPEN ascan125 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

================================  ==================  ==================
figure                            r13, pins placed    r14, pins frozen
================================  ==================  ==================
setup at placement                -0.259 ns           +0.132 ns
setup, 8.333 ns (sign-off)        +0.684 ns           +0.594 ns
setup, 8.0 ns (sign-off)          +0.351 ns           +0.261 ns
hold (sign-off)                   +0.052 ns           +0.080 ns
power, 120 and 125 MHz            81.0, 84.4 mW       81.7, 85.1 mW
clock tree power, 120 MHz         8.4 mW              9.0 mW
routed cells                      53,204              53,595
cell area                         965,067 um2         974,021 um2
utilization, placed and routed    56.8%, 57.8%        56.8%, 58.1%
IR drop, 120 and 125 MHz          0.071%, 0.074%      0.074%, 0.077%
core_clk insertion, slow          1.22 to 1.47 ns     1.40 to 1.64 ns
================================  ==================  ==================

The worst path is the stage-4 rotation's operand sum in both. The FFT's
flop delays draw 10.7 mW with their tree share (``make power-split``),
against 29.1 mW in release 1.0. The mutants, coverage, equivalence,
floorplan, clock, scan shift and four-state checks gave the results of r13.

The hand-off views of this layout read back with setup 35 ps below
sign-off's (+0.559 ns against +0.594 ns) and hold 10 ps below. On the
worst path every stage agrees within 2 ps but one: ``_59794_``
(``sg13g2_o21ai_1``, ``B1`` to ``Y``, whose Liberty arcs depend on ``A1`` and
``A2``) takes 0.149 ns in the layout tool's timer and 0.115 ns in
sign-off's. The ECO round's start figures come from the same timer, 35 ps
below sign-off's as well. The views are the more pessimistic side.

Not checked
-----------

* Which conditional arc each timer took on ``_59794_`` was not traced.
* The pin freeze was checked against release 1.0's DEF only, by comparing
  the PINS sections, which are equal but for PLACED against FIXED.
