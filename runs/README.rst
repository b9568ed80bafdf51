Runs
====

Each run that decided something has a short record beside this table. WNS and
TNS are setup slack in functional mode at the slow corner (1.08 V, 125 C)
with 5% derates and the locked uncertainties. Hold is the worst hold slack
at the same corner before the clock tree, and over both modes and all three
corners from the tree on, where the fast corner binds. Figures from the
tree on are the flow's, with propagated clocks, and the routed row is timed
on extracted wires. DRC counts the router's markers, and in a sign-off row
the kit's deck's. Cells are standard cells without fill, taps or decap.
Area is standard-cell area; the ten SRAMs add 1,079,492 um2.

=====  ========  =========  ============  ========  =======  =========  ========  =====  ========  ===========
run    commit    TAPS       stage         WNS (ns)  TNS      hold (ns)  overflow  DRC    cells     area (um2)
=====  ========  =========  ============  ========  =======  =========  ========  =====  ========  ===========
r01    ae5eacb   4          placement     -0.288    -1.716   -0.66      not run   no     45,089    865,420
r01    ae5eacb   5          placement     -0.140    -0.274   -0.64      not run   no     44,656    863,506
r01    ae5eacb   6          placement     +0.164    0.000    -0.65      not run   no     44,837    865,959
r01    ae5eacb   7          placement     -0.369    -2.662   -0.65      not run   no     45,760    875,203
r02    9c106f7+  6          placement     -0.416    -2.673   -0.65      not run   no     46,185    876,319
r02    9c106f7+  6          clock tree    +0.589    0.000    +0.050     not run   no     48,260    904,986
r02    9c106f7+  6          routed        +0.715    0.000    +0.051     0         0      48,553    907,659
r02    9c106f7+  6          sign-off      +0.594    0.000    +0.046     0         0      48,553    907,659
r03    0889e6a   6          routed        +0.853    0.000    +0.047     0         0      48,307    907,634
r03    0889e6a   6          sign-off      +0.782    0.000    +0.042     0         0      48,307    907,634
r04    98623dc   6          placement     -0.092    -0.153   -0.65      not run   no     46,373    877,486
r04    98623dc   6          clock tree    +0.321    0.000    +0.062     not run   no     48,625    909,936
r04    98623dc   6          routed        +0.612    0.000    +0.078     0         0      48,771    911,462
r04    98623dc   6          sign-off      +0.546    0.000    +0.065     0         0      48,771    911,462
r05    5bcfceb   6          ECO 8.0 ns    +0.213    0.000    +0.065     0         0      48,771    911,462
r05    98623dc   6          sign-off 8.0  +0.213    0.000    +0.065     0         0      48,771    911,462
r05    98623dc   6          trial 7.6 a   -0.163    -0.859   +0.085     0         0      48,862    912,289
r05    5bcfceb   6          trial 7.6 b   -0.081    -0.151   +0.101     0         0      48,957    913,249
r07    5e1d503   6          sign-off      +0.546    0.000    +0.065     0         0      48,771    911,462
r07    5e1d503   6          sign-off 8.0  +0.213    0.000    +0.065     0         0      48,771    911,462
r08    143290f   6          release       +0.546    0.000    +0.065     0         0      48,771    911,462
r09    5fa5e25   6          routed        +0.596    0.000    +0.083     0         0      48,773    911,500
r09    5fa5e25   6          sign-off      +0.529    0.000    +0.080     0         0      48,773    911,500
r09    5fa5e25   6          sign-off 8.0  +0.196    0.000    +0.080     0         0      48,773    911,500
r10    09c8595   6          sign-off      +0.529    0.000    +0.080     0         0      48,773    911,500
r10    09c8595   6          sign-off 8.0  +0.196    0.000    +0.080     0         0      48,773    911,500
r10    09c8595   6          release       +0.529    0.000    +0.080     0         0      48,773    911,500
r13    1f6aa37   6          placement     -0.259    -1.954   -0.66      not run   no     50,977    928,369
r13    1f6aa37   6          clock tree    +0.647    0.000    +0.052     not run   no     53,067    963,512
r13    1f6aa37   6          routed        +0.740    0.000    +0.084     0         0      53,204    965,067
r13    1f6aa37   6          sign-off      +0.684    0.000    +0.052     0         0      53,204    965,067
r13    1f6aa37   6          sign-off 8.0  +0.351    0.000    +0.052     0         0      53,204    965,067
r14    243d1b6   6          placement     +0.132    0.000    -0.65      not run   no     50,996    929,501
r14    243d1b6   6          clock tree    +0.459    0.000    +0.053     not run   no     53,449    972,604
r14    243d1b6   6          routed        +0.627    0.000    +0.081     0         0      53,595    974,021
r14    243d1b6   6          sign-off      +0.594    0.000    +0.080     0         0      53,595    974,021
r14    243d1b6   6          sign-off 8.0  +0.261    0.000    +0.080     0         0      53,595    974,021
r16    b63030b   6          metal ECO     +0.627    0.000    +0.063     0         0      53,595    974,021
r17    b63030b   6          sign-off      +0.594    0.000    +0.064     0         0      53,595    974,021
r17    b63030b   6          sign-off 8.0  +0.261    0.000    +0.064     0         0      53,595    974,021
r18    afe2685   6          sign-off      +0.594    0.000    +0.064     0         0      53,595    974,021
r18    afe2685   6          sign-off 8.0  +0.261    0.000    +0.064     0         0      53,595    974,021
r15    c71f949   6          sign-off      +0.594    0.000    +0.080     0         0      53,595    974,021
r15    c71f949   6          sign-off 8.0  +0.261    0.000    +0.080     0         0      53,595    974,021
r19    102b9a2   6          func. ECO     +0.621    0.000    +0.064     0         0      53,600    974,082
r20    f393a1b+  6          sign-off      +0.588    0.000    +0.064     0         0      53,600    974,082
r20    f393a1b+  6          sign-off 8.0  +0.255    0.000    +0.064     0         0      53,600    974,082
r21    c6b8c8c   6          sign-off      +0.588    0.000    +0.064     0         0      53,600    974,082
r21    c6b8c8c   6          sign-off 8.0  +0.255    0.000    +0.064     0         0      53,600    974,082
r23    cc925a5+  6          sign-off      +0.588    0.000    +0.064     0         0      53,600    974,082
r23    cc925a5+  6          sign-off 8.0  +0.255    0.000    +0.064     0         0      53,600    974,082
r24    1004df3   6          sign-off      +0.588    0.000    +0.064     0         0      53,600    974,082
r24    1004df3   6          sign-off 8.0  +0.255    0.000    +0.064     0         0      53,600    974,082
r15    c71f949   6          release       +0.594    0.000    +0.080     0         0      53,595    974,021
=====  ========  =========  ============  ========  =======  =========  ========  =====  ========  ===========

Records:

* ``r01_trial_placement.rst``: first synthesis and placement of the whole
  block, the unit area cuts before it, and the tap count.
* ``r02_first_routed.rst``: clock trees, routing, GDS and the first whole
  sign-off run. ``9c106f7+`` is that commit with the flow changes of the
  record.
* ``r03_signoff_pass.rst``: gated scan outputs and the whole sign-off run
  that passed.
* ``r04_review_fixes.rst``: reset assertion synchronized with the SRAM
  access enables, dropped packets, the spacing rule, the Metal3 capacity
  cut, and the whole sign-off run of the base.
* ``r05_eco_125mhz.rst``: the 125 MHz ECO round, which made no edit, its
  sign-off at 8.0 ns, and two trial rounds at 7.6 ns (a: on the flow's
  wires, b: on sign-off's) whose slack is sign-off's. The round's row gives
  its start figures on sign-off's parasitics. The ``sign-off 8.0`` row ran
  on the round of 98623dc, whose ``final.def`` equals that of 5bcfceb.
* ``r06_bench_cases.rst``: split stalls, a dropped cam register packet and
  ``RESEED`` while lines are stopped, added to the bench, with the function
  checks of both configurations run again. It changed no layout, so it has
  no row.
* ``r07_release.rst``: ``make signoff`` from a clean checkout, both grades
  and the hand-off views in one command.
* ``r08_reset_order_stalls.rst``: the outline goal, the reset order check
  (R16) caught by sign-off's mutants, uneven stalls (R17) and cut packets
  (R18) in the bench, the scan chain description and read-back of the
  hand-off views, the function checks of both configurations and a release
  run of the base.
* ``r09_dead_buffers.rst``: a tie cell and three buffers that drove nothing,
  removed in the placement stage, and both grades signed off again on the
  new layout with their figures recorded.
* ``r10_release_1_0.rst``: release 1.0, ``make signoff`` from a clean clone
  of commit 09c8595 with both verdicts, the own checks, the hand-off views'
  sums and a release run of the base.
* ``r11_power_by_part.rst``: release 1.0's workload power summed by part of
  the design, where the FFT's flop delays draw 29% of the block. It changed
  no layout, so it has no row.
* ``r12_trial_rings.rst``: trial rings and shift registers of each depth,
  synthesized alone and measured on the workload's stream, which set the
  ring threshold at 4 words. No row, for the same reason.
* ``r13_gated_rings.rst``: the flop delays as gated rings, the new base
  and the 125 MHz round signed off whole with their figures recorded, and
  the power by part before and after.
* ``r14_frozen_pins.rst``: the first release candidate's hand-off stopped
  in the scan chain trace, and its pins had moved; pins frozen at release
  1.0's positions, ``test_mode``'s slew repaired, and both grades signed
  off again with their figures recorded.
* ``r15_release_1_1.rst``: release 1.1, ``make signoff`` from a clean clone
  of commit c71f949 with both verdicts, the release runs of both grades and
  the hand-off views' sums.
* ``r16_release_edge.rst``: the lost rise after a cam reset (R24) shown
  failing on release 1.1's RTL, the fix as a metal ECO on release 1.1's
  routed database, why its first form failed sign-off's equivalence checks
  and the data inverters moved, and the 125 MHz tool row tried again.
* ``r17_release_1_2_signoff.rst``: release 1.2's two grades signed off
  whole side by side with their figures recorded, the 125 MHz grade for the
  first time, and the hand-off views against release 1.1's.
* ``r18_release_1_2.rst``: release 1.2, ``make signoff`` from a clean clone
  of commit afe2685 with both verdicts, the release runs of both grades and
  the hand-off views' sums.
* ``r19_packet_reset.rst``: a packet lost to a cam reset (R25) and the
  reader's order after one (R28) shown failing on release 1.2's RTL, the
  synthesis warning at the BG SRAM (R27), how the changed cones were found,
  and the runs of the functional ECO on release 1.2's routed database.
* ``r20_release_1_3_signoff.rst``: release 1.3's two grades signed off
  whole side by side with their figures recorded, after a first pair that
  failed on slew, the frozen exceptions, equivalence against a fresh
  synthesis and a coverage build, and faults planted in the new logic.
* ``r21_release_1_3.rst``: release 1.3, ``make signoff`` from a clean clone
  of commit c6b8c8c with both verdicts, the release runs of both grades and
  the hand-off views' sums.
* ``r22_reset_statements.rst``: the interface's reset rules for packets
  (R29 to R31) shown failing in the extended directed test, the corrected
  statements' boundaries, the reader's unit test, the planted faults kept
  as sign-off entries, the kept proofs, and a coverage build that failed on
  two forks.
* ``r23_release_1_3_1_signoff.rst``: release 1.3.1's two grades signed off
  whole on release 1.3's layout, with the planted faults, and the release
  runs.
* ``r24_release_1_3_1.rst``: release 1.3.1, ``make signoff`` from a clean
  clone of commit 1004df3, after a first try whose fault copies filled the
  disk.
