r06: three bench cases, and the function checks again
=====================================================

The bench's own list of limits named three cases that no run sent: several
``bin_ready`` stalls adding up to the interface's 64 core cycles before a
start, a dropped cam register packet, and ``RESEED`` while lines are stopped
after a dropped packet. Commit cca53ee adds them to the ``packets`` and
``grade125`` runs, with a ``bin_ready`` pulse mode in the bench. The RTL and
the layout are those of r04 and r05.

Cases
-----

* Four stalls of 16 core cycles, one in each quarter of the 2,176 core cycles
  before an end-of-frame DISP packet. The packet must be kept, and the next
  frame must use its entries. In ``grade125`` four stalls of 17 follow, for
  which either outcome passes.
* A BG_STEP packet one word shorter than its header. The lines after it must
  be dropped until ``RESUME`` alone, and then run with the old BG_STEP.
* A cam register packet longer than its header, then ``RESEED``. The next
  full lines are dropped at the writer, and the first of them seeds the
  background against which the lines after ``RESUME`` are checked.

Each check failed once on a bad input. A copy of ``cam_ingest`` that does not
report a dropped cam register packet failed ``packets`` (the old cases
passed it):

.. code-block:: text

   [253686.0 ns] ERROR line tag 0 bin 128: expected 2ade, got 2296

Cases that expect the lost BG_STEP, or lines after ``RESUME`` to be dropped,
failed, and so did a model in which a stopped line does not end seeding:

.. code-block:: text

   [362465.0 ns] ERROR line tag 0 bin 256: expected 0000, got 1296

With trial cases outside the runs, four stalls of up to 66 core cycles each
(8.333 ns) or 55 (8.0 ns) kept the packet, against 135 and 93 for a single
stall.

Function checks
---------------

``signoff run --only bench,gatesim,coverage,mutants -j 6`` ran on commit
cca53ee for both configurations, each on its grade's period, with the
netlists of r04 and r05:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 49 s
   PASS  coverage     4 of 4 items passed, 59 s
   PASS  gatesim      24 of 24 items passed, 334 s
   PASS  mutants      2 of 2 items passed, 524 s
   SIGNOFF PARTIAL ascan (not signed off): 4 passed; not run: lock, design, size, ...

The 125 MHz configuration gave the same four passes. Coverage stayed at 100%
of lines and 99.82% of branches, the mutants at 28 of 30 and 19 of 20 with
the same three survivors, and the figures at 1,088 core cycles a line and a
latency of 2,111 (8.333 ns) and 2,112 (8.0 ns). The twelve runs took 16.0 s
in Verilator, against 13.3 s in the whole run of r04. The other checks of r04
and r05 read no bench file and were not run again.

Hand-off views on sign-off's parasitics
---------------------------------------

The Liberty views of r04 and r05 were timed on the flow's extraction, which
is nominal. They are now timed on sign-off's SPEF of each corner, and those
SPEFs are handed off in place of the nominal one (``make handoff`` and
``make handoff-eco`` on the files of this record's last commit). Clock to
``bin_valid`` at the smallest load of the tables:

==========  ===============  ==================
corner      nominal (ns)     sign-off's (ns)
==========  ===============  ==================
slow        1.934            2.057
typ         1.240            1.294
fast        0.832            0.858
==========  ===============  ==================

Both grades' views gave these figures. The two clones were run with
``THREADS=4``, which rebuilt their layouts from synthesis (the thread count
is an input of every layout stage), and ``final.def`` came out the same as at
8 threads (sha256 bdf7e455). The 125 MHz round again made no edit.

Not checked
-----------

* Stalls of unequal length or spacing, and a cam register packet cut by the
  rise of ``cam_frame_valid``.
