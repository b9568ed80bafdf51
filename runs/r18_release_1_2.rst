r18: release 1.2
================

Release 1.2 is commit afe2685. ``make signoff`` ran once in a fresh clone of
that commit with an empty ``build/`` (a link to an empty folder under
``/var/cache``), at 8 threads. It rebuilt release 1.1's routed base from the
frozen sources, ran the project's own checks on it, applied the patches and
the metal fix, ran the own checks on the fixed layout, took sign-off's
extraction of it for the 125 MHz round, signed off both fixed grades side by
side, and wrote both grades' hand-off views, the power by part and the
shift of each hand-off netlist's chains. ``signoff run --release`` on both
new configurations followed in the same clone. CI (``.ci/run`` with an empty
``HOME``) ran in another fresh clone during the first minutes, and passed in
7 min 39 s.

.. code-block:: text

   eco: start setup 0.226 ns, hold 0.050 ns over every mode and corner
   eco: every mode and corner meets the new period, so the round makes no edit
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ascan_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ascan125_eco1: 31 passed; not applicable: rebuilt, levels, faults
   sign-off exit status: 0 at 120 MHz, 0 at 125 MHz
   MAKE_SIGNOFF_EXIT=0 seconds=2894
   SIGNOFF PASS ascan_eco1: 31 passed; not applicable: rebuilt, levels, faults       (--release, 686 s)
   SIGNOFF PASS ascan125_eco1: 31 passed; not applicable: rebuilt, levels, faults    (--release, 688 s)

``make signoff`` took 48 min, of which DRC took 42 minutes in each of the
two sign-off runs that ran side by side. Both runs' ``record`` checks found
every figure equal to ``runs/signoff.csv``, which r17 wrote. The release
runs, one after ``make signoff`` for each configuration and side by side,
passed too. At the release the mutants count the top-level bench alone,
which caught 28 of 30 and 19 of 20 (``u_cam_ingest.out_tag`` never reset,
``u_cam_reset.access_en`` stuck at 1 and ``u_core_config.address[2]``
inverted survive), against bars of 26 and 14.

Figures
-------

The rebuild gave release 1.1's base byte for byte (``final.def`` 719de69a,
GDS 5293c732), and the fixed layout of r17 byte for byte (``final.def``
a318d8d7 and GDS aca7681e, the same for both grades). The figures of r17
hold, and the README's targets table stands for this run as well:

=============================  =====================  ==================
figure                         120 MHz, 8.333 ns      125 MHz, 8.0 ns
=============================  =====================  ==================
setup slack                    +0.594 ns              +0.261 ns
hold slack                     +0.064 ns              +0.064 ns
power, typical, workload       81.7 mW                85.1 mW
routed cells, cell area        53,595, 974,021 um2    the same
wire length                    2,609,931 um           the same
DRC, LVS                       0, matched             0, matched
=============================  =====================  ==================

The clock check on sign-off's parasitics gave ``core_clk`` 1.40 to 1.64 ns
(skew 0.24 ns) and ``cam_clk`` 0.89 to 0.91 ns (0.03 ns) at the slow corner
for both grades. The floorplan, four-state and scan shift checks passed on
the base, the fixed layout and the 125 MHz layout, and the shift of each
grade's hand-off netlist found every flop at its described position. The
power split gave 81.713 and 85.101 mW.

Every hand-off file of both grades has r17's SHA-256, except the SPEF
files, which differ from r17's in the extractor's ``*DATE`` line alone. The
read-back gave the figures of r17 (setup 35 ps and hold 14 ps below
sign-off's).
