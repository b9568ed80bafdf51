r05: the 125 MHz timing ECO round
=================================

The 125 MHz grade is the r04 base timed at a core period of 8.0 ns, with
the core clock's port budgets scaled to it, and changed only by a scripted
ECO round on the routed database (``make eco``, ``flow/eco.tcl``). The round
reads the base's final database and the base sign-off run's parasitics, one
SPEF for each corner, and edits only where a mode or corner misses.

The round
---------

Every path of the base was pipelined for 8.0 ns, so the round found nothing
to repair and made no edit:

.. code-block:: text

   eco: start setup 0.213 ns, hold 0.065 ns over every mode and corner
   eco: every mode and corner meets the new period, so the round makes no edit

==========================  ======  ===========================
limit of a round            limit   this round
==========================  ======  ===========================
instances touched           4%      0 (0 added, removed, resized or moved)
cell area added             2%      0
flops added                 0       0
clock buffers               resize  unchanged
macros, pins, outline       fixed   unchanged (final.def equal to the base's)
==========================  ======  ===========================

The round's ``final.def`` has the base's sha256 (bdf7e455), and its netlist
is the base's.

Sign-off at 8.0 ns
------------------

``signoff run signoff/ascan125.toml -j 6 --record`` ran whole on that
database, beside the base's run of r04:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 17 s
   PASS  equiv        6 of 6 items passed, 295 s
   PASS  slack        42 of 42 items passed, 360 s
   PASS  lvs          13 of 13 items passed, 1138 s
   PASS  mutants      2 of 2 items passed, 1724 s
   PASS  drc          3 of 3 items passed, 4997 s
   SIGNOFF OPEN ascan125 (not signed off): 28 passed; open: frozen; not applicable: lock, rebuilt, levels, faults, record

``equiv`` proves the round's netlist equal to the synthesized one, and
``rtl`` matches it to the frozen RTL (by proof, except the 324 compare
points of the dispersion products, which rest on random cycles). The bench's
``grade125`` run and the workload at 8.0 ns read a line every 1,088 core
cycles and a latency of 2,112 cycles. Power on the workload is 104.4 mW.

=====  ===============  ==========  =========
mode   corner           setup (ns)  hold (ns)
=====  ===============  ==========  =========
func   slow_1p08V_125C  +0.213      +0.219
func   typ_1p20V_25C    +1.980      +0.135
func   fast_1p32V_m40C  +2.619      +0.065
shift  slow_1p08V_125C  +22.876     +0.219
shift  typ_1p20V_25C    +25.251     +0.135
shift  fast_1p32V_m40C  +26.616     +0.065
=====  ===============  ==========  =========

The clock tree is the base's, and the project's clock check on the round's
extracted parasitics gave the figures of r04 (``core_clk`` 1.511 ns
insertion and 0.214 ns skew at the slow corner, ``cam_clk`` 0.926 ns and
0.070 ns). Scan shift through all ten chains and the four-state run of the
round's netlist passed.

The frozen check
----------------

Sign-off's ``frozen`` check stops on a round that made no edit:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 17 s
           error run: frozen.start is the final layout itself

The check was run again with signoff 1.6d, with the same result. On a trial
round that did edit (below), the same ``[frozen]`` table passed, 6 of 6
items, so the check compares layouts that differ and refuses only an equal
one. It stands in ``signoff/pending`` as a tool row. The round's own count
(``reports/eco_figures.rpt``: 0 cells added, removed, resized or moved) and
the equal sha256 sums of the two DEFs (``reports/def_sums.txt``) stand in
for it.

A trial round at 7.6 ns
-----------------------

The 8.0 ns round never reaches its edit path, so the same script was run on
a scratch copy of the base at ``CORE_PERIOD`` 7.6, outside the project's
targets, to see that path work.

The first trial timed the base on the flow's own extraction, which is
nominal. It repaired setup from -0.121 ns to 0.000 ns with 91 cells added,
69 resized and 4 moved (0.336% of the instances, +0.091% of cell area), and
its DRC and antenna counts stayed at 0. Sign-off read the result at
-0.163 ns, on 23 endpoints in the interpolator's adder tree
(``u_interpolator.d_weights[31]`` to ``u_interpolator.e_total[20]``).
Sign-off's slow corner takes 1.12 times the extracted capacitance, and the
base already showed the gap at 8.0 ns (+0.279 ns by the flow, +0.213 ns by
sign-off). A setup margin of 0.2 ns on the flow's wires touched 5.43% of
the instances, and the round stopped on its 4% limit.

The round now reads sign-off's parasitics of the base instead (commit
5bcfceb). Its start figures at 8.0 ns are then sign-off's to the
picosecond. At 7.6 ns it started at -0.187 ns and ended with 186 cells
added, 153 resized and 29 moved (0.755% of the instances, +0.196% of cell
area). Sign-off read -0.081 ns on 8 endpoints of the same adder tree, and
the ``frozen`` check passed. A second round would start from that run's
parasitics. It was not run, because 7.6 ns is no target.

=====================  ================  ====================  ===========
trial at 7.6 ns        start (ns)        end, flow (ns)        sign-off (ns)
=====================  ================  ====================  ===========
flow's wires           -0.121            0.000                 -0.163
sign-off's wires       -0.187            +0.014                -0.081
=====================  ================  ====================  ===========

A scratch copy of the script with its touched-instance limit lowered to 0.1%
exited with 1 on the 7.6 ns trial (0.75% touched), so the round's limits
stop it.

Hand-off views
--------------

``make handoff`` and ``make handoff-eco`` wrote the views of both grades.
The LEF abstract is 2,301.6 x 1,587.6 um. Clock to ``bin_valid`` in the
Liberty views, at the smallest load, is 1.93 ns (slow), 1.24 ns (typical)
and 0.83 ns (fast), on the flow's nominal extraction (r06 times the views
on sign-off's parasitics). Each view was written in a session with its
corner alone. The 125 MHz views differ from the base's in the functional SDC (the
core period and its port budgets) and in a few values of the fast Liberty
view at the fifth digit. The netlists are the same file.

Not checked
-----------

* The ``frozen`` check did not run on the round (tool row above).
* No round with edits was signed off at 8.0 ns, because none was needed.
