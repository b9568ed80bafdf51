r17: release 1.2 signed off, both grades
========================================

The fixed database of r16 (``final.def`` a318d8d7, GDS aca7681e) was
signed off whole at both grades with ``--record``, side by side, on commit
b63030b's configurations. The 125 MHz round ran first on the parasitics of
``signoff run signoff/ascan_eco1.toml --only parasitics`` and made no edit,
so both grades share the layout. The project's own checks, the hand-off
views of both grades, the power split and the shift of each hand-off
netlist's chains followed, as ``make signoff`` runs them.

.. code-block:: text

   eco: start setup 0.226 ns, hold 0.050 ns over every mode and corner
   eco: every mode and corner meets the new period, so the round makes no edit
   PASS  frozen       8 of 8 items passed, 409 s
   figures: ... power_mw=81.713 period_ns=8.333 setup_slack_ns=0.59438 hold_slack_ns=0.064089 ...
   SIGNOFF PASS ascan_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=85.101 period_ns=8 setup_slack_ns=0.26138 hold_slack_ns=0.064089 ...
   SIGNOFF PASS ascan125_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The 125 MHz grade is signed off for the first time. Its ``frozen`` check
compares the final DEF with release 1.1's routed base, which differs by the
metal fix, and found ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=8`` with ports, logic (130 registers excepted),
clock tree, pins, pin order, outline and base layers kept. Release 1.1's
own 125 MHz configuration is unchanged and stays OPEN on its tool row.

The two runs took 40 minutes side by side, where DRC took 36.6 and 36.4
minutes of it, against 30 and 33 minutes for one run at a time in r15.

Figures
-------

=============================  ======================  ======================
figure                         release 1.1 (r14)       release 1.2 (r17)
=============================  ======================  ======================
setup, 8.333 ns                +0.594 ns               +0.594 ns
setup, 8.0 ns                  +0.261 ns               +0.261 ns
hold, both grades              +0.080 ns               +0.064 ns
power, 120 and 125 MHz         81.7 and 85.1 mW        81.7 and 85.1 mW
IR drop, 120 and 125 MHz       0.074% and 0.077%       0.074% and 0.077%
wire length                    2,609,542 um            2,609,931 um
vias                           399,854                 399,866
routed cells, cell area        53,595, 974,021 um2     53,595, 974,021 um2
synthesized cells              43,135                  43,047 (patched RTL)
DRC, LVS                       0, matched              0, matched
coverage, lines and branches   100%, 99.83%            100%, 99.83%
mutants, all and control       29 of 30, 19 of 20      29 of 30, 19 of 20
=============================  ======================  ======================

The worst hold path is now ``cam_frame_valid`` to ``frame_in`` at the
fast corner (+0.064 ns), which lost the inverter before D; the same path
from ``cam_line_valid`` has +0.068 ns. Every other figure moved by under
1 ps or not at all. The bench's figures are unchanged: 1,088 core cycles
between lines, and a latency of 2,111 at 8.333 ns and 2,112 at 8.0 ns.
The same two mutants survive every bench (``u_cam_ingest.out_tag`` never
reset, ``u_core_config.address[2]`` inverted). The top-level bench alone
catches 28 of 30, which is what a release counts.

The clock check on sign-off's parasitics gave ``core_clk`` 1.40 to 1.64 ns
(skew 0.24 ns) and ``cam_clk`` 0.89 to 0.91 ns (skew 0.03 ns) at the slow
corner, as in r15. The floorplan, four-state and scan shift checks passed on
the fixed layout, and the shift of each grade's hand-off netlist found
every flop at its described position. The power split gives 81.713 and
85.101 mW, with the flop delays at 10.744 mW, as in release 1.1.

Hand-off views
--------------

The LEF abstract (c858feec), the scan chain description (9d59f6cd) and both
SDC files are those of release 1.1, byte for byte, and the Liberty views
have the same 95 pins. Their timing differs only in the input constraints
of ``cam_line_valid`` and ``cam_frame_valid`` and in the fifth or sixth
decimal of some capacitance indices. The GDS and netlist are new (aca7681e,
8543ad0b). The read-back gave setup 35 ps and hold 14 ps below sign-off's
in both grades (+0.559 and +0.226 ns, hold +0.050 ns).

The runs left ``runs/signoff.csv`` with 16 figures of each configuration.
