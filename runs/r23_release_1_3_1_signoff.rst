r23: release 1.3.1 signed off
=============================

Release 1.3.1 keeps release 1.3's layout, so this run checks that the
database and views are those of r20 and then signs off both grades whole
again, because their extra benches changed (the packet-reset and
release-edge tests of r22) and both configurations now plant 17 faults.
The two sign-off runs ran side by side from the work tree of commit
cc925a5 (configurations of c17dbbb, layout built by the commits of r20),
at 8 threads, into ``build/t21_so120`` and ``build/t21_so125``.

The layout
----------

The database is r20's: ``final.def`` cb33f01b for both grades, GDS
b72bdb9d, ``final.v`` adc3a802, release 1.1's base 719de69a and release
1.2's fixed database a318d8d7 (SHA-256, first eight digits). No layout
stage ran in this release. The hand-off views of both grades in the work
tree (written in r20) check against their ``SHA256SUMS`` files, and those
lists equal r21's from the clean clone of release 1.3 in every line but
the three SPEF files of each grade, whose extractor's ``*DATE`` lines
differ.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 62 s
   PASS  coverage     4 of 4 items passed, 205 s
   PASS  mutants      2 of 2 items passed, 983 s
   PASS  drc          3 of 3 items passed, 2700 s
   PASS  faults       17 of 17 items passed, 128 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ascan_eco2: 32 passed; not applicable: rebuilt, levels
   PASS  faults       17 of 17 items passed, 126 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ascan125_eco2: 32 passed; not applicable: rebuilt, levels

Both runs passed every check, ``faults`` now among them (it had nothing
to judge in r20 and r21). The bench check ran the twelve top-level runs
and the four extra-bench runs of the new packet-reset and release-edge
tests. Coverage was 100% of lines and 99.83% of branches (99.8% and 99.7%
by the top-level bench alone), and the mutant draw caught 29 of 30 and 19
of 20, with the survivors of r20, ``u_cam_ingest.out_tag`` without reset
and ``u_core_config.address[2]``, which ``make proofs`` proves equal at
their units (r22). DRC with the extra rules took 45 minutes in each run,
against 33 in r21, since CI ran on the same machine for the first 23.
The figures recorded in ``runs/signoff.csv`` held, so the record was not
written again.

=============================  =====================  ==================
figure                         120 MHz, 8.333 ns      125 MHz, 8.0 ns
=============================  =====================  ==================
setup slack                    +0.588 ns              +0.255 ns
hold slack                     +0.064 ns              +0.064 ns
power, typical, workload       81.8 mW                85.2 mW
routed cells, cell area        53,600, 974,082 um2    the same
line interval, latency         1,088, 2,111 cycles    1,088, 2,112 cycles
static IR drop                 0.076%                 0.079%
DRC, LVS                       0, matched             0, matched
=============================  =====================  ==================

Release runs
------------

``signoff run --release`` then ran on both configurations side by side, in
about 14 minutes each:

.. code-block:: text

   PASS  faults       17 of 17 items passed, 140 s
   SIGNOFF PASS ascan_eco2: 32 passed; not applicable: rebuilt, levels
   PASS  faults       17 of 17 items passed, 142 s
   SIGNOFF PASS ascan125_eco2: 32 passed; not applicable: rebuilt, levels

At a release the mutants count the top-level bench alone, which caught 28
of 30 and 19 of 20 against bars of 26 and 14. The survivors were those of
r21: ``u_cam_ingest.out_tag`` never reset, ``u_cam_reset.access_en`` stuck
at 1 (caught by the reset unit test, an extra bench) and
``u_core_config.address[2]`` inverted.

Not run
-------

The clock check, the power split and the scan shift of the hand-off
netlists were not run again in the work tree, since the layout and the
views are r20's; ``make signoff`` from a clean clone of the release commit
runs them (r24).
