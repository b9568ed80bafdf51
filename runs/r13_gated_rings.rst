r13: the FFT's flop delays as gated rings, both grades signed off again
=======================================================================

The delays of 64 down to 4 words now are gated rings (commit 8790e95,
threshold from run r12), and the delays of 2 and 1 words stay shift
registers. The block was synthesized again and laid out with the same
floorplan and settings from the synthesis on, at 8 threads. The frozen
outline holds the larger netlist, so the floorplan stage now keeps it and
reports the utilization in it, where it used to stop on a netlist that
needed more core at 54%:

.. code-block:: text

   floorplan: 43135 cells, 874622 um2 of cells, 1079492 um2 of macros
   floorplan: utilization 0.553 in the frozen core, 0.540 targeted
   check_floorplan: core 2270.88 x 1557.36 um, aspect 1.46, utilization 0.568 (target 0.54)

Flow
----

Global routing ended with no overflow on any layer (tightest area 92% of what detailed routing can fill). Setup read
-0.259 ns at placement, +0.647 ns after the tree and +0.740 ns on the
flow's extracted wires. The worst paths are the ones of release 1.0, the
stage-4 rotation's operand sum and the interpolator's adder tree:

.. code-block:: text

   0.6836 u_fft.g_stage[4].u_butterfly.out_index[3] -> u_fft.g_stage[4].g_rotate.u_rotate.operand_sum[15]
   0.7429 u_interpolator.d_weights[1] -> u_interpolator.e_total[24]

No ring path is among them. The gates' enables (``advance`` and a pointer
bit) keep 3.42 ns of setup slack at the slow corner and 0.31 ns of hold at
the fast one. The read select of the 64-word ring reaches its output
register with 2.80 ns to spare, and the write bus reaches the words of the
32-word ring with 1.30 ns. The core reset now reaches 119 more flag and pointer
flops, and its recovery slack is +2.55 ns. The clock check over every sink
on sign-off's parasitics passed, with about 120 more gates in the core
tree and 152 more tree buffers:

.. code-block:: text

   corner clock      sinks macros  gated no tree insertion    skew
   slow   core_clk    7899     12   7393       0     1.465   0.241
   slow   cam_clk      580      6      0       0     0.868   0.064

Sign-off
--------

Both grades were signed off whole with ``--record``, so
``runs/signoff.csv`` holds the new figures. The 125 MHz round again found
every mode and corner within 8.0 ns and made no edit, so ``frozen`` stays
open on its tool row.

.. code-block:: text

   SIGNOFF PASS ascan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   eco: start setup 0.349 ns, hold 0.052 ns over every mode and corner
   eco: every mode and corner meets the new period, so the round makes no edit
   SIGNOFF OPEN ascan125 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

The mutants were those of release 1.0: the same two survivors of every
bench, and ``u_cam_reset.access_en`` caught only by the reset unit test.
Coverage stayed at 100% of lines and 99.8% of branches. The placed netlist
was proved equal to the RTL (``make equivalence``). The floorplan,
four-state and scan shift checks passed; the scan shift ran through all ten
chains (574 flops on ``cam_clk`` and 877 or 871 on each ``core_clk``
chain), whose ring words shift through their opened gates.

Figures
-------

================================  ==================  ==================
figure                            release 1.0 (r10)   r13
================================  ==================  ==================
power, 120 MHz, typical           100.2 mW            81.0 mW
power, 125 MHz, typical           104.4 mW            84.4 mW
sequential, clock tree            41.0, 12.8 mW       25.2, 8.4 mW
combinational, SRAMs              9.5, 36.9 mW        10.6, 36.9 mW
synthesized cells, registers      39,519, 8,342       43,135, 8,461
routed cells                      48,773              53,204
cell area                         911,500 um2         965,067 um2
utilization, placed (own check)   55.3%               56.8%
utilization, routed (sign-off)    56.3%               57.8%
setup, 8.333 ns                   +0.529 ns           +0.684 ns
setup, 8.0 ns                     +0.196 ns           +0.351 ns
hold                              +0.080 ns           +0.052 ns
IR drop                           0.085%              0.071%
wire length                       2.22 m              2.62 m
DRC, LVS                          0, matched          0, matched
================================  ==================  ==================

Power by part at 120 MHz (``make power-split``, own cells with their share
of the clock tree, in mW):

=========================  ===========  =======
part                       release 1.0  r13
=========================  ===========  =======
FFT delay 64               14.080       3.912
FFT delay 32               7.190        2.233
FFT delay 16               3.750        1.476
FFT delay 8                1.952        1.065
FFT delay 4                1.074        0.843
FFT delay 2                0.693        0.622
FFT delay 1                0.379        0.374
FFT, rest                  18.025       17.473
FFT SRAM delays            23.895       23.895
interpolator and PHASE     7.782        7.773
k-remap                    1.285        1.278
dispersion and DISP        3.458        3.501
output                     2.394        2.401
core control               2.130        2.109
cam side, banks and BG     12.121       12.086
total                      100.208      81.041
=========================  ===========  =======

The delays fell from 29.1 to 10.5 mW, and the block from 100.2 to 81.0 mW,
19.2 mW or 19%, above the 14 to 18 mW that the plan expected. Sequential
power fell by 15.8 mW and the tree's by 4.4 mW, while combinational power
rose by 1.1 mW for the select trees and the write buses. The ring of 64
words still draws 3.9 mW, of which the pointer and the output register
are clocked on every advance (r12).

Not checked
-----------

* Sign-off's utilization counts the trees and repair buffers and reads
  57.8%, above the floorplan check's band of 54% +- 3 points, which the
  check holds on the placed design (56.8%, inside).
* The power is measured at full rate on the workload. Stalls, which leave
  the rings and shift registers alike unclocked, were not measured.
* The hand-off views were not written here. The release candidate built
  from this layout stopped in the hand-off, and its pins had moved from
  release 1.0's positions (run r14).
