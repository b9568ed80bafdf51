r09: dead buffers removed, both grades signed off again
=======================================================

The read-back of the hand-off views in r08 listed one driver without a load
besides the SRAMs' unused data outputs: ``rebuffer171``, a ``sg13g2_buf_1``.
Its input came from ``rebuffer2``, which came from ``rebuffer1``, which came
from the tie cell ``_62880_``. None of the four served the function.

Cause and fix
-------------

Before scan stitching, a tie-low net held the SRAMs' BIST inputs and the
scan inputs. Timing-driven placement buffered it. The placement stage's
repair then replaced the buffered tie net with 2,455 tie cells at its pins
and removed 585 buffers behind them (the line is in
``tools/log_excerpts.rst``). It left the chain of three buffers behind one
tie cell, with nothing at its end, from ``place.def`` on. The placement stage now removes every buffer
and tie cell whose output nothing reads, and then their drivers in turn
(``flow/place.tcl``, commit 5fa5e25):

.. code-block:: text

   place: removed rebuffer171 (sg13g2_buf_1), whose output nothing reads
   place: removed rebuffer2 (sg13g2_buf_1), whose output nothing reads
   place: removed rebuffer1 (sg13g2_buf_4), whose output nothing reads
   place: removed _62880_ (sg13g2_tielo), whose output nothing reads
   place: 4 cells removed that drove nothing

The rest of the flow follows from the changed placement. The new
``final.def`` (sha256 80501db6) came out the same in a second work tree.
Read back on the new views, the timer now finds 266 drivers without a
load, all of them SRAM data outputs.

Figures
-------

================================  =================  =================
figure                            r04 to r08         r09
================================  =================  =================
flow, setup at the slow corner    +0.612 ns          +0.596 ns
flow, hold at the fast corner     +0.078 ns          +0.083 ns
sign-off setup, 8.333 ns          +0.546 ns          +0.529 ns
sign-off setup, 8.0 ns            +0.213 ns          +0.196 ns
sign-off hold                     +0.065 ns          +0.080 ns
routed cells                      48,771             48,773
cell area                         911,462 um2        911,500 um2
power, 120 and 125 MHz            100.2, 104.4 mW    100.2, 104.4 mW
IR drop                           0.085%             0.085%
DRC, LVS                          0, matched         0, matched
================================  =================  =================

Both sign-off runs used ``--record``, so ``runs/signoff.csv`` holds the new
figures, and their ``record`` checks were not applicable:

.. code-block:: text

   SIGNOFF PASS ascan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   eco: start setup 0.196 ns, hold 0.079 ns over every mode and corner
   eco: every mode and corner meets the new period, so the round makes no edit
   SIGNOFF OPEN ascan125 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

The clock check over every sink on sign-off's parasitics gave ``core_clk``
1.30 to 1.52 ns (skew 0.22 ns) and ``cam_clk`` 0.84 to 0.91 ns (0.07 ns) at
the slow corner. The floorplan, four-state and scan shift checks passed on
both grades, and the scan shift of each grade's hand-off netlist found every
flop at its described position. DRC took 32 and 37 minutes of the two
sign-off runs, with the kit's extra rules.

Not checked
-----------

* The function checks were not run again: the RTL, the bench and the
  netlist from synthesis are those of r08. Sign-off's ``gatesim`` ran on
  the new final netlist inside both whole runs.
