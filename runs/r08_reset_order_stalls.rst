r08: reset order, uneven stalls, cut packets, the outline goal and the hand-off views
=====================================================================================

The locked limits gained the outline fixed at RTL freeze, as a goal of at
most 3,654,100 um2 of die area. A reading of the routed design found three
gaps in its tests (R16 to R18 in ``doc/design_review.rst``). The hand-off
views gained the scan chain description and a read-back. The RTL and the
layout did not change (``final.def`` sha256 bdf7e455, rebuilt from commit
9c85e11). The table's row is the release run of the base.

Outline goal
------------

After the copy, ``signoff lock`` gave LOCK PASS and ``signoff validate``
passed on the limits and both configurations. Both configurations measure
the same die:

.. code-block:: text

   pass die_area_um2: 3.654e+06 (at most 3.6541e+06)

Reset order (R16)
-----------------

The reset unit test now checks, at every SRAM port, that the enables are low
just before the third edge that samples a reset, where the logic reset takes
effect, and that every port is in use at some reset. Forcing a domain's
access enable to 1 makes it fail, while the older pin-edge check still
passes in the same runs:

=========================  ========================  ===================
run                        order check               pin-edge check
=========================  ========================  ===================
as built                   pass, 18 ports            pass
``+force_access_on=cam``   31 order faults           0 changes off an edge
``+force_access_on=core``  155 order faults          0 changes off an edge
=========================  ========================  ===================

The first version read the synchronizer's outputs inside the design. The
sign-off mutant run then stopped with "the bench does not build", because
its mutants run on a flattened netlist where only the macro instances keep
their names. The check was rebuilt to read only the macro pins and to count
the edges from the reset input, with the synchronizer probe kept in the
simulator's file list alone. Sign-off then ran the test as an extra bench,
and the mutant ``u_cam_reset.access_en`` stuck at 1 was caught:

.. code-block:: text

   caught,reset_tb.resets=20,rtl/reset_sync.sv:25: u_cam_reset.access_en stuck at 1

A release run counts only the design's own bench, and there this mutant
still survives (28 of 30).

Stalls and cut packets (R17, R18)
---------------------------------

``stalls`` now sends, before DISP and PHASE packets at the minimum spacing,
one 64-cycle stall ending three core cycles before the packet, 64
single-cycle stalls and four seeded random splits. The bench counts the
``bin_ready`` low cycles in the 2,176 before each such start, and fails a
case that claims the limit and exceeds it. Every packet and line was kept.
``stall_long`` sends six cases past the limit (65 to 400 cycles), and
``grade125`` four inside and two past at 8.0 ns. Past the limit, every line
behind the packet must run on the new table, or all must be missing until
the ``RESUME`` that follows. One case differs between the grades, and
both outcomes are allowed. The longest stall that keeps the packet was
found with trial cases outside the runs:

==============================  ==============  ==============
stall ending at the packet      8.333 ns        8.0 ns
==============================  ==============  ==============
128 cycles                      kept            dropped
300 cycles                      dropped         dropped
longest that keeps it (trial)   149             103
==============================  ==============  ==============

``packets`` sends a cam register packet (BG_STEP, ``RESEED`` and
``RESUME``) and a ``RESUME`` packet, each cut by the rise of
``cam_frame_valid``, and then a packet whose rise comes in the cycle after
its last word. The frames behind the cut packets were empty, the lines
after the next ``RESUME`` used the old BG_STEP without a reseed, and the
boundary packet was kept. Model variants that applied the cut packet's
BG_STEP, ``RESEED`` or ``RESUME``, or cut the boundary packet, each failed
the run. The RTL needed no change.

The bench took 9.1 s in Verilator for all twelve runs (8.0 s before).

Function checks
---------------

``signoff run --only lock,design,bench,gatesim,coverage,mutants,placement,goals -j 6``
ran on commit 143290f for both configurations:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 67 s
   PASS  gatesim      24 of 24 items passed, 217 s
   PASS  coverage     4 of 4 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 330 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 8 (all): rtl/cam_ingest.sv:147: u_cam_ingest.out_tag is never reset
           note: survivor 101 (control): rtl/core_config.sv:48: u_core_config.address[2] inverted ...
   PASS  goals        3 of 3 items passed, 0 s

The 125 MHz configuration gave the same passes. Its goals need the period,
so they ran again with ``parasitics,slack``: 4 of 4 passed, setup +0.213 ns
and hold +0.065 ns. Coverage stayed at 100% of lines and 99.82% of
branches, and the mutants rose to 29 of 30 and 19 of 20.

The ``frozen`` tool row was tried again with signoff 1.6d on the 125 MHz
round and gave the same "frozen.start is the final layout itself".

Hand-off views
--------------

``make handoff handoff-eco`` now writes ``ascan_scan.txt`` (traced from the
routed database: 10 chains, 8,342 flops) and ``readback.rpt``. The scan
shift simulation of the hand-off netlist reads every listed flop and found
each at its own position. It failed on a description with two flops of
chain 3 swapped and on one with a flop of chain 5 left out.

The read-back found a fault in the views. The hand-off SDCs named the slow
library in their 41 ``set_driving_cell`` lines, so a session with only the
typical or fast library loaded stopped on them. They now name the cells
alone. Read back one corner a session on the hand-off netlist and SPEF, the
worst slack equals sign-off's:

=======  ======  =============  ============  ================  ===============
mode     corner  base setup     base hold     125 MHz setup     125 MHz hold
=======  ======  =============  ============  ================  ===============
func     slow    0.546          0.219         0.213             0.219
func     typ     2.149          0.135         1.982             0.135
func     fast    2.786          0.065         2.619             0.065
shift    slow    22.894         0.219         22.894            0.219
=======  ======  =============  ============  ================  ===============

The timer also listed 267 drivers without a load: 266 unused SRAM data
outputs and one repair buffer, ``rebuffer171`` (``sg13g2_buf_1``), whose
output net has no load in the routed layout.

Release run of the base
------------------------

``signoff run signoff/ascan.toml --release`` ran whole on commit 143290f,
with the layout rebuilt in this run. A release counts only the top-level
bench for coverage and mutants, so the reset unit test's catch does not
count there:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 309 s
           note: survivor 18 (all): rtl/reset_sync.sv:25: u_cam_reset.access_en stuck at 1
   PASS  drc          3 of 3 items passed, 646 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ascan: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.546 ns and hold +0.065 ns, power 100.2 mW, 0 DRC violations and a
matched LVS, with all 18 recorded figures equal to ``runs/signoff.csv``. The
run took 15 minutes on this machine, against 65 in r07. The 125 MHz grade
can't pass a release run while its ``frozen`` tool row is open, so none was
made.

Not checked
-----------

* The 125 MHz grade was not signed off whole again, because its RTL and
  layout are unchanged. Its function checks and goals ran.
* A reset unit run in test mode fails the pin-edge check (254 changes), as
  it did before, because the reset then reaches the logic at the tester's
  edge. No configured run uses test mode.
* The GDS was not read back, and of the Liberty arcs only clock to
  ``bin_valid`` was compared.
