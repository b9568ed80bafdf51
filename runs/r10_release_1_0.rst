r10: release 1.0
================

Release 1.0 is commit 09c8595. ``make signoff`` ran once, alone on the
machine, in a fresh clone of that commit with an empty ``build/`` (a link to
an empty folder under ``/var/cache``). It rebuilt the block from the RTL to
GDS, ran the project's own checks, the whole sign-off of the base, the
125 MHz ECO round with its own checks and sign-off, and both grades'
hand-off views, whose scan chains it then shifted in simulation.
``signoff run signoff/ascan.toml --release`` followed in the same clone.

.. code-block:: text

   SIGNOFF PASS ascan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   eco: start setup 0.196 ns, hold 0.079 ns over every mode and corner
   eco: every mode and corner meets the new period, so the round makes no edit
   SIGNOFF OPEN ascan125 (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, faults
   MAKE_SIGNOFF_EXIT=0 seconds=4757
   SIGNOFF PASS ascan: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

``make signoff`` took 1 h 19 min, of which DRC took 38 minutes in each
sign-off run. The release run took 10 minutes, since a release of over 10,000 cells
leaves out the kit's extra DRC rules. It counted the top-level bench alone
for the mutants, where ``u_cam_reset.access_en`` stuck at 1 survives
beside the two survivors of every run, and passed at 28 of 30 and 19 of
20.

Figures
-------

In both sign-off runs the ``record`` check found all 18 figures equal to
``runs/signoff.csv``, which r09 wrote, and ``final.def`` was again
80501db6 for both grades.

=============================  ==================  ==================
figure                         base, 8.333 ns      125 MHz, 8.0 ns
=============================  ==================  ==================
setup slack                    +0.529 ns           +0.196 ns
hold slack                     +0.080 ns           +0.080 ns
power, typical                 100.2 mW            104.4 mW
IR drop                        0.085%              0.088%
line interval                  1,088 cycles        1,088 cycles
latency                        2,111 cycles        2,112 cycles
coverage, lines and branches   100%, 99.82%        100%, 99.82%
mutants                        29/30, 19/20        29/30, 19/20
DRC, LVS                       0, matched          0, matched
die area                       3,654,020 um2       3,654,020 um2
=============================  ==================  ==================

The mutants count the reset unit test as an extra bench.

Own checks
----------

The floorplan check passed on the placed design. The four-state
simulation passed on the RTL, the synthesized netlist and both grades'
routed netlists, and the scan shift simulation on both routed netlists and
on both hand-off netlists against their chain descriptions. The clock check
over every sink passed four times:

==================================  ===============  ==========
clock check, slow corner            core_clk         cam_clk
==================================  ===============  ==========
flow's estimate, before sign-off    2.00 ns, 0.26    1.38, 0.09
sign-off's parasitics               1.52 ns, 0.22    0.91, 0.07
==================================  ===============  ==========

Each entry is the latest insertion and the skew, against 3.0 ns and 0.6 ns.

Hand-off views
--------------

Both folders hold every view, the scan description and the read-back
report, and the 125 MHz folder also the round's ``eco_figures.rpt`` and
``def_sums.txt``. Their sums, from ``SHA256SUMS``:

=====================  ============  ============
file                   base          125 MHz
=====================  ============  ============
``ascan.gds``          06ad8121      38f90456
``ascan.lef``          dab79f97      dab79f97
``ascan_slow.lib``     e24a8cf5      e24a8cf5
``ascan_typ.lib``      a6942c9d      a6942c9d
``ascan_fast.lib``     b9e85ed4      b9e85ed4
``ascan_slow.spef``    5593aacf      127368f7
``ascan_typ.spef``     93f6e249      7ee3e505
``ascan_fast.spef``    1229c75d      767962f1
``ascan.v``            74272263      74272263
``ascan_func.sdc``     ac271ad2      4ce00f9d
``ascan_shift.sdc``    f16eda09      f16eda09
``ascan_scan.txt``     e4934b91      e4934b91
``readback.rpt``       6fc5246c      85df9a45
``eco_figures.rpt``                  ae9f6786
``def_sums.txt``                     e166c9ca
=====================  ============  ============

The Liberty views of the two grades are the same files, because a timing
model holds arcs and no period. The grades differ in the functional SDC,
and in the parasitics and GDS that each grade's own runs wrote.

Not checked
-----------

* The 125 MHz grade can't pass a release run while its ``frozen`` tool row
  is open, so none was made.
* The items that stay open in ``doc/release_notes.rst``: the ``frozen``
  tool row, density and fill, the ``rtl`` check's random compare points,
  the two surviving mutants (three at a release), one unreached branch, the
  stall sweep tied to the latency, and the reset unit test's pin-edge check
  in test mode.
