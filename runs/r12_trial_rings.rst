r12: trial rings and the threshold depth
========================================

Run r11 showed the FFT's flop delays drawing 29% of the block. A gated ring
clocks one word per advance, but keeps costs that a shift register does not
have: the write bus still reaches every word's D pin, every word's clock
gate takes every clock edge, a one-hot pointer of ``D - 1`` flops is clocked
on every advance, and the output register comes on top. Which depths gain
was measured before the RTL was settled.

``make trial-rings`` synthesizes ``fft_delay`` alone at each depth twice,
as a ring (``RING_MIN_DEPTH`` equal to the depth) and as a shift register,
with the block's libraries, cell choice and register policy. The
workload run of the top-level bench, with a probe bound beside it
(``tests/units/fft/delay_stream_probe.sv``), records ``advance`` and
``delay_in`` at each of the seven delays for 20,000 core cycles from the
first FFT input (cycles 8,712 to 28,711, with ``advance`` high in all of
them). Each netlist replays its own stage's stream twice in a gate-level
simulation, which checks that ``delay_out`` is the input of exactly ``D``
advances earlier, and the second pass is dumped. The timer then reads the
dump at the typical corner at 8.333 ns, with every clock pin given a built
tree's slew of 0.18 ns and no wires. The replay failed when a ring of 16
was judged as a delay of 32 (34,405 of 39,969 outputs wrong), the
annotation failed when one depth's dump was read on another's netlist
(13,319 pins unannotated), and the slew check failed at 22.8 ns when the
slew setting was left out.

Results
-------

Power in uW, from ``build/trial_rings/summary.txt``:

=====  =====  ======  ============  =============  ========  ======
depth  cells  cells   shift power   ring power     saving    area
       shift  ring
=====  =====  ======  ============  =============  ========  ======
64     1,922  3,729   16,515        1,969          88.1%     +23.8%
32     962    1,844   8,291         1,288          84.5%     +23.3%
16     482    938     4,198         955            77.3%     +23.1%
8      242    451     2,120         765            63.9%     +20.8%
4      122    238     1,063         661            37.8%     +19.6%
2      62     99      535           558            -4.3%     +13.3%
=====  =====  ======  ============  =============  ========  ======

A ring of 2 holds one word and the output register, both written on every
advance as in the shift register, and adds a gate and a pointer, so it
loses. From 4 up the ring gains, so ``RING_MIN_DEPTH`` is 4: the delays of
64 to 4 words are rings (119 words behind their own gates) and the delays
of 2 and 1 stay shift registers. The rings add 3,470 cells over the shift
registers at synthesis.

What the rings keep, at 64 words: the word registers 943 uW, of which
about 690 uW is the write bus toggling their D pins; the pointer 419 uW;
the output register 242 uW; the word gates 139 uW; the select and its
buffers 60 uW. At 4 and 8 words the output register and the word
registers are most of it.

Not checked
-----------

* Without a clock tree, the shift register's one gate drives all its
  clock pins, so the trial's shift figures for 64 and 32 words lie above
  what the layout drew (r11: 14.1 and 7.2 mW with their tree share). At 4
  and 2 words, which decide the threshold, the trial's 1.06 and 0.54 mW are
  close to the layout's 1.07 and 0.69 mW.
* The stream has no stall, so the figures are for full rate.
* No wires, so the write bus's wire load is left out of the rings.
