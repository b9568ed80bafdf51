r11: workload power of release 1.0 by part
===========================================

Release 1.0 draws 100.2 mW on the workload at the typical corner. Sign-off
splits it by cell class only:

.. code-block:: text

   power_mw 100.208   macro_power_mw 36.862   sequential_power_mw 41.024
   clock_power_mw 12.830   combinational_power_mw 9.492   leakage_power_mw 0.013

To see which part of the design the sequential and clock power belong to,
``scripts/power_split.py`` sums sign-off's own power table
(``power/instances.tsv``: each instance's internal, switching and leakage
power on the sign-off parasitics at the typical corner, with every pin's
activity from the workload run) by part of the design. Flops, gates and
SRAMs are placed by their hierarchical names. Combinational cells lost
their module in flat synthesis, so each goes to the parts that its outputs
reach, or that feed it where it reaches only ports. Each clock tree buffer
is shared among the parts by the number of sinks under it, counting through
clock gates. The script fails if an instance of the table is missing from
the netlist or the rows do not add up to the table's total; it failed on a
netlist cut short (7,043 instances missing) and on a table with a short
line.

The table was read from the base sign-off run of the release 1.0 layout
(``final.def`` 80501db6, run r09, whose power and slack r10 repeated)
with the script that ``make power-split`` runs. Own is the part's cells,
tree is its share of the clock tree buffers. Logic shared between parts is
counted in fractions of a cell, so the rounded cell counts add up to 2 more
than the total. The three SRAM delays, the four banks and BG are
summed here, and the full table lists each.

=======================  ======  ========  ========  ========  ======
part                     cells   own mW    tree mW   total mW  share
=======================  ======  ========  ========  ========  ======
FFT delay 64             2,822   11.288    2.792     14.080    14.1%
FFT delay 32             1,532   5.751     1.439     7.190     7.2%
FFT delay 16             892     3.026     0.723     3.750     3.7%
FFT delay 8              575     1.589     0.363     1.952     1.9%
FFT delay 4              411     0.873     0.201     1.074     1.1%
FFT delay 2              332     0.527     0.166     0.693     0.7%
FFT delay 1              288     0.313     0.067     0.379     0.4%
FFT, rest                18,992  14.704    3.320     18.025    18.0%
FFT SRAM delays          12      23.859    0.035     23.895    23.8%
interpolator and PHASE   6,910   6.765     1.017     7.782     7.8%
k-remap                  1,419   1.020     0.266     1.285     1.3%
dispersion and DISP      2,970   3.109     0.349     3.458     3.5%
output                   3,691   1.877     0.517     2.394     2.4%
core control             2,312   1.484     0.646     2.130     2.1%
cam side, banks and BG   4,112   11.507    0.614     12.121    12.1%
total                    47,268  87.693    12.514    100.208
=======================  ======  ========  ========  ========  ======

The flop delays of stages 4 to 10 draw 23.4 mW in their own cells and
5.8 mW of the core tree, 29.1 mW or 29% of the block, more than the quarter
that the average flop's share gave. Almost all of it is internal power of
flops and of the tree, clocked in nearly every cycle of a line: the delay
of 64 words alone has 10.9 mW of internal power against 0.4 mW of
switching. The clock tree (1,515 buffers, 12.5 mW) is 11.9 mW on
``core_clk``, and 5.8 mW of that drives the delays' 3,810 flops. The
share is well above 10%, so the revision goes ahead (run r12 sets its
threshold, run r13 measures it).

Cell upsizing and downsizing could reach only part of the 9.5 mW of
combinational power, and the SRAMs' 36.9 mW is set by their reads and
writes.

Not checked
-----------

* The split of combinational cells and tree buffers follows connectivity,
  not a per-part power analysis, so those rows are an attribution of
  sign-off's figures, not a measurement of their own. The flops, gates
  and SRAMs are read directly.
* The table was not made again on the r10 run's folder, which the clean
  clone of r10 removed. Its sign-off figures are equal to r09's.
