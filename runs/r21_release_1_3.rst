r21: release 1.3
================

Release 1.3 is commit c6b8c8c. ``make signoff`` ran once in a fresh clone of
that commit with an empty ``build/`` (a link to an empty folder under
``/var/cache``), at 8 threads. It rebuilt release 1.1's routed base from the
frozen sources and ran the project's own checks on it, applied release
1.2's patches and metal fix, applied release 1.3's patches and functional
ECO, checked the fixed layout, took sign-off's extraction of it for the
125 MHz round, and signed off both grades side by side while it proved the
equivalence reference equal to the patched RTL. It then wrote both grades'
hand-off views, the power by part and the shift of each hand-off netlist's
chains. ``signoff run --release`` on both configurations followed in the
same clone. CI (``.ci/run`` with an empty ``HOME``) ran in another fresh
clone of the same commit while the sign-off runs were in DRC, and passed in
10 min 7 s.

.. code-block:: text

   eco: start setup 0.220 ns, hold 0.052 ns over every mode and corner
   eco: every mode and corner meets the new period, so the round makes no edit
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ascan_eco2: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ascan125_eco2: 31 passed; not applicable: rebuilt, levels, faults
   sign-off exit status: 0 at 120 MHz, 0 at 125 MHz; reference netlist proof: 0
   SIGNOFF PASS ascan_eco2: 31 passed; not applicable: rebuilt, levels, faults       (--release, about 640 s)
   SIGNOFF PASS ascan125_eco2: 31 passed; not applicable: rebuilt, levels, faults    (--release, about 625 s)

``make signoff`` took 37 min 46 s, of which DRC took 33 minutes in each of
the two sign-off runs. Both ``record`` checks found every figure equal to
``runs/signoff.csv``, which r20 wrote. The release runs, side by side after
``make signoff``, passed too. At the release the mutants count the
top-level bench alone, which caught 28 of 30 and 19 of 20 (the survivors
of release 1.2: ``u_cam_ingest.out_tag`` never reset,
``u_cam_reset.access_en`` stuck at 1 and ``u_core_config.address[2]``
inverted), against bars of 26 and 14.

Figures
-------

The rebuild gave release 1.1's base byte for byte (``final.def`` 719de69a),
release 1.2's fixed layout (a318d8d7) and r20's layout of release 1.3
(``final.def`` cb33f01b, GDS b72bdb9d, the same for both grades). The
synthesis of the patched RTL (3f2bce09) and the equivalence reference
(b300d01b) were the same as in r20. The figures of r20 hold, and the
README's targets table stands for this run as well:

=============================  =====================  ==================
figure                         120 MHz, 8.333 ns      125 MHz, 8.0 ns
=============================  =====================  ==================
setup slack                    +0.588 ns              +0.255 ns
hold slack                     +0.064 ns              +0.064 ns
power, typical, workload       81.8 mW                85.2 mW
routed cells, cell area        53,600, 974,082 um2    the same
DRC, LVS                       0, matched             0, matched
=============================  =====================  ==================

The clock check on sign-off's parasitics gave ``core_clk`` 1.654 ns of
insertion with 0.257 ns of skew and ``cam_clk`` 0.919 and 0.032 ns at the
slow corner for both grades. The floorplan, four-state and scan shift
checks passed on the base, the two fixed layouts and the 125 MHz layout,
and the shift of each grade's hand-off netlist found every flop at its
described position. The power split gave 81.770 and 85.161 mW.

Every hand-off file of both grades has r20's SHA-256, except the SPEF
files, which differ from r20's in the extractor's ``*DATE`` line alone.

Release 1.1's tool row
----------------------

Release 1.1's 125 MHz configuration keeps its ``frozen`` row in
``signoff/pending``. Tried again in this run with ``signoff run
signoff/ascan125.toml --only frozen`` (signoff 1.6d) on release 1.1's
rebuilt 125 MHz layout (``final.def`` 719de69a), the check stopped as
before with "frozen.start is the final layout itself", and the row stays
open. Releases 1.2 and 1.3 don't need it, because their ``[frozen]`` start
differs from their final layout.

The directed test on the routed netlists
----------------------------------------

Sign-off's gate-level check runs the twelve top-level runs on the
netlists, but not the extra benches. After the release run, ``make
test-eco2-netlist`` ran the packet-reset test on the routed netlists of
both grades (``final.v`` adc3a802, the same file for both), with the kit's
cell models and no timing, in both modes, and on release 1.2's routed
netlist in functional mode. It passed on release 1.3's netlists and failed
on release 1.2's with the errors of the RTL:

.. code-block:: text

   PASS eco2_netlist_func
   PASS eco2_netlist_test
   PASS eco2_125_netlist_func
   PASS eco2_125_netlist_test
   PASS rtl12_netlist_func: failed as expected with 37 errors, first: [207837.460 ns] ERROR packet waiting behind a line, cam reset 100 cycles after its last word: the packet was lost: the next frame ran on ZERO_BINS 8

The target is part of ``make signoff`` from the next commit on; the release
commit's ``make signoff`` did not run it.
