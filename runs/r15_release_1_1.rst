r15: release 1.1
================

Release 1.1 is commit c71f949. ``make signoff`` ran once in a fresh clone of
that commit with an empty ``build/`` (a link to an empty folder under
``/var/cache``), at 8 threads. It rebuilt the block from the RTL to GDS,
ran the project's own checks, the whole sign-off of the base, the 125 MHz
ECO round with its own checks and sign-off, both grades' hand-off views and
power by part, and shifted the hand-off chains in simulation.
``signoff run --release`` on both configurations followed in the same clone.

.. code-block:: text

   SIGNOFF PASS ascan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   eco: start setup 0.226 ns, hold 0.070 ns over every mode and corner
   eco: every mode and corner meets the new period, so the round makes no edit
   SIGNOFF OPEN ascan125 (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, faults
   MAKE_SIGNOFF_EXIT=0 seconds=3962
   SIGNOFF PASS ascan: 30 passed; not applicable: frozen, rebuilt, levels, faults              (--release, 462 s)
   SIGNOFF FAIL ascan125 (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults   (--release, 642 s)

``make signoff`` took 1 h 6 min, of which DRC took 30 and 33 minutes in the
two sign-off runs. A release run takes no open row, so the 125 MHz grade's
``frozen`` tool row fails it there, as it left that grade OPEN in the whole
run. At the release the mutants counted the top-level bench alone, where
``u_cam_reset.access_en`` stuck at 1 survives beside the two survivors of
every run (28 of 30, 19 of 20).

Figures
-------

In both sign-off runs the ``record`` check found all 18 figures equal to
``runs/signoff.csv``, which r14 wrote. The rebuild gave the layout of r14
byte for byte: ``final.def`` 719de69a for both grades, and the GDS
5293c732 for both grades, as in r14, now that it is written without time
stamps.

=============================  =====================  ==================
figure                         base, 8.333 ns         125 MHz, 8.0 ns
=============================  =====================  ==================
setup slack                    +0.594 ns              +0.261 ns
hold slack                     +0.080 ns              +0.080 ns
power, typical, workload       81.7 mW                85.1 mW
IR drop                        0.074%                 0.077%
routed cells, cell area        53,595, 974,021 um2    the same
DRC, LVS                       0, matched             0, matched
=============================  =====================  ==================

The clock check on sign-off's parasitics gave ``core_clk`` 1.40 to 1.64 ns
(skew 0.24 ns) and ``cam_clk`` 0.89 to 0.91 ns (0.03 ns) at the slow
corner. The floorplan, four-state and scan shift checks passed on both
grades, and the shift of each grade's hand-off netlist found every flop at
its described position.

Hand-off sums
-------------

The two folders hold the same GDS, LEF, netlist, scan description, slow
and fast Liberty and shift SDC. Each grade's sign-off extracted its own
SPEF files, which are equal but for the extractor's ``*DATE`` line. The
functional SDC (the period) and the read-back report differ as they
should. The typical Liberty views differ in one table value, in the fifth
decimal (0.39155 against 0.39154 ns).

====================  ==========  ==========
file                  base        125 MHz
====================  ==========  ==========
``ascan.gds``         5293c732    5293c732
``ascan.lef``         c858feec    c858feec
``ascan.v``           95e5a104    95e5a104
``ascan_scan.txt``    9d59f6cd    9d59f6cd
``ascan_slow.lib``    c4116440    c4116440
``ascan_typ.lib``     f3fe65e7    306ea6cf
``ascan_fast.lib``    f4659501    f4659501
``ascan_func.sdc``    1486ab48    dfe21fcc
``ascan_shift.sdc``   ef563d51    ef563d51
====================  ==========  ==========

The read-back gave setup 35 ps and hold 10 ps below sign-off's in both
grades, for the conditional arc named in r14.

Not checked
-----------

* The GDS was not read back, and of the Liberty arcs only clock to
  ``bin_valid`` was compared.
* Why the typical Liberty views differ in the fifth decimal of one value
  was not traced.
