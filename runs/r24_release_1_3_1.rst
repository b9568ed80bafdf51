r24: release 1.3.1
==================

Release 1.3.1 is commit 1004df3 (tag ``release-1.3.1``). ``make signoff``
ran in a fresh clone of it with an empty ``build/`` (a link to an empty
folder under ``/var/cache``), at 8 threads, with the locked limits beside
it. It rebuilt release 1.1's routed base from the frozen sources, applied
release 1.2's patches and metal fix and release 1.3's patches and
functional ECO, checked the layouts, ran the 125 MHz round on sign-off's
extraction, ran the directed test on the routed netlists, the directed
test judged by release 1.3's statements (which must fail), the reader's
unit test and the proofs, and signed off both grades side by side while it
proved the equivalence reference equal to the patched RTL. It then wrote
both grades' hand-off views, the power by part and the shift of each
hand-off netlist's chains.

The first try
-------------

The first try, in a fresh clone of commit 63c2c26, rebuilt every database
byte for byte and passed every step up to the sign-off runs, which failed
at both grades on ``faults`` alone after 51 minutes:

.. code-block:: text

   ERROR faults       2 of 17 items passed, 76 s
           error reader_seen_stuck_0: the project could not be copied: [Errno 28] No space left on device: '/work/rel131/build/scripts/cache/2df8e170c03edef1.image' -> '/var/tmp/signoff-e6yo3lvc/rel131/build/scripts/cache/2df8e170c03edef1.image'
   SIGNOFF FAIL ascan_eco2 (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels
   SIGNOFF FAIL ascan125_eco2 (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels

The fault check copies the project and its build for every fault. The
error shows that the copies took large built files (a 95 MB image of the
simulator's cache), which sign-off does while a project is under 3 GB
(``signoff help project``), and the two grades' runs made their copies at
the same time. The work tree of r23,
whose build is far over 3 GB, copies only its small files, and there the
same check passed. Commit 1004df3 plants the faults at 125 MHz only with
``--release``, so that ``make signoff`` makes one grade's copies at a
time, and the scratch folders of earlier runs were removed from the disk
(45 GB free before, 94 GB after).

The rebuild
-----------

The second try exited 0 after 49 min 35 s:

.. code-block:: text

   PASS eco2_netlist_func
   PASS eco2_125_netlist_test
   PASS rtl12_netlist_func: failed as expected with 560 errors, first: ... the packet was lost: the next frame ran on ZERO_BINS 8
   PASS rules13_packet_func: failed as expected with 11 errors, first: ... packet lost, the r13 rules give kept
   PASS: all 16 proofs as expected
   PASS  faults       17 of 17 items passed, 104 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ascan_eco2: 32 passed; not applicable: rebuilt, levels
   N/A   faults       17 faults are planted only at a release; no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ascan125_eco2: 31 passed; not applicable: rebuilt, levels, faults
   sign-off exit status: 0 at 120 MHz, 0 at 125 MHz; reference netlist proof: 0

It rebuilt release 1.1's base (``final.def`` 719de69a), release 1.2's fixed
layout (a318d8d7) and release 1.3's layout (``final.def`` cb33f01b, GDS
b72bdb9d, ``final.v`` adc3a802, the same for both grades) byte for byte.
Both ``record`` checks found all 18 figures equal to ``runs/signoff.csv``,
so the figures of r20 and r23 hold. The clock check on sign-off's
parasitics gave ``core_clk`` 1.654 ns of insertion with 0.257 ns of skew
and ``cam_clk`` 0.919 and 0.032 ns at the slow corner for both grades, and
the power split 81.770 and 85.161 mW. The floorplan, four-state and scan
shift checks passed on every layout, and the shift of each grade's hand-off
netlist found every flop at its described position. Every hand-off file of
both grades has the sum of the work tree's views (r20, r23), except the
three SPEF files of each grade, which differ in the extractor's ``*DATE``
line alone.

CI (``.ci/run`` with an empty ``HOME``) ran on a fresh clone of 63c2c26
beside the first try and passed in 15 min 30 s. Commit 1004df3 changes only
the 125 MHz configuration and the release notes, which ``make ci`` doesn't
read.

Not run
-------

``signoff run --release`` was not run again in this clone. It passed at
both grades in r23 from the work tree, where it planted all 17 faults at
each grade as it does with this commit's configurations.
