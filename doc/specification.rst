A-scan pipeline specification
=============================

The ``ascan`` block turns each line of a 1,024-pixel spectrometer camera into
512 log-magnitude depth bins. It takes two 12-bit pixels per ``cam_clk``
cycle, removes a per-pixel running-median background, resamples the line to
linear wavenumber with a windowed-sinc interpolator, multiplies it by a
dispersion phasor, transforms it with a 1,024-point streaming FFT and sends
the 512 positive-depth bins to the DMA engine. It is hardened as one flat
level on IHP SG13G2 with ten SRAM macros. The ports, packets and registers
are given in :doc:`interface`; this document gives the arithmetic, the units
and their latencies, the memories, the clocks and the floorplan. Every
formula here is bit-exact: the reference model in ``model/`` implements the
same formulas, and the testbench compares every bin.

Notation
--------

``sat_n(v)`` clamps ``v`` to the ``n``-bit two's complement range.
``a >>> s`` is an arithmetic right shift (floor division by ``2**s``).
``round_s(v)`` is ``(v + 2**(s-1)) >>> s`` (round half up). ``rev_10(t)``
reverses the ten bits of ``t``. Samples are numbered ``n = 0 .. 1023`` in
arrival order, pixel pairs ``q = 0 .. 511``.

Data path
---------

Background and bank samples
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The background ``bg[i]`` of pixel ``i`` is 16 bits unsigned, 12 integer and 4
fraction bits. For each pixel ``p`` (12 bits) of a line:

* the bank sample is ``s = (16*p - bg) >>> 1``, a 16-bit signed value with 3
  fraction bits (pixel units times 8);
* the background moves by the sign step ``step`` (the ``BG_STEP`` register, in
  sixteenths): ``bg + step`` if ``16*p > bg``, ``bg - step`` if ``16*p <
  bg``, otherwise unchanged, clamped to ``0 .. 65535``.

While the background is seeding (after a cam reset or a ``RESEED`` command)
each pixel writes ``bg = 16*p`` and gives ``s = 0``. Seeding ends when a line
with exactly 1,024 pixels has been written. The background is updated for
every pixel pair that arrives while both ``cam_line_valid`` and
``cam_frame_valid`` are high and ``q < 512``, whether or not the line is
later dropped. It holds in blanking.

The line sum is the 26-bit signed sum of the 1,024 samples ``s``. The line
mean is ``mean = sum >>> 10`` when ``MEAN_ENABLE`` is set and 0 otherwise.

k-remap
~~~~~~~

The sample position ``x(n)`` is a 48-bit two's complement number with 36
fraction bits, stepped by forward differences. At the line start ``x =
X0``, ``d1 = D1``, ``d2 = D2``, ``d3 = D3`` (core registers). Sample ``n``
uses the current ``x``; then, all at once and modulo ``2**48``: ``x += d1``,
``d1 += d2``, ``d2 += d3``. The defaults give ``x(n) = n``.

For an even tap count ``T`` the window starts at ``base = floor(x) - (T/2 -
1)`` and the phase is ``ph = floor(frac(x) * 64)``. For an odd ``T`` both
come from ``xh = x + 1/2``: ``base = floor(xh) - (T - 1)/2``, ``ph =
floor(frac(xh) * 64)``. ``base`` is kept as a 13-bit signed value.

Interpolation
~~~~~~~~~~~~~

The interpolator has ``T = TAPS`` taps (6 in this design; 4 to 7 are
supported). Each weight is ``W = floor(64/T)`` bits signed with ``W - 2``
fraction bits. PHASE entry ``ph`` holds weight ``k`` in bits ``[k*W +: W]``.
For ``k = 0 .. T-1`` the tap is

* ``tap_k = s[base + k] - mean`` (17 bits signed) when ``0 <= base + k <=
  1023``,
* ``tap_k = 0`` otherwise,

and the interpolated sample is ``y = sat_16(round_(W-2)(sum_k w_k * tap_k))``,
in the same units as ``s``.

Dispersion
~~~~~~~~~~

DISP entry ``a`` holds the phasors of samples ``2a`` and ``2a + 1``: bits
``[15:0]`` and ``[31:16]`` are ``c`` and ``s`` of sample ``2a``, bits
``[47:32]`` and ``[63:48]`` those of sample ``2a + 1``, each signed with 15
fraction bits. The complex sample is ``re = sat_14(round_17(y*c))``, ``im =
sat_14(round_17(y*s))``.

FFT
~~~

The FFT is a 1,024-point radix-2^4 decimation-in-frequency transform in ten
radix-2 stages on 14-bit complex words. Stage ``s`` (1 to 10) pairs samples
``D = 2**(10-s)`` apart. For a block of ``2D`` input samples it outputs ``D``
sums and then ``D`` differences, each halved: ``sat_14(round_1(a + b))`` and
``sat_14(round_1(a - b))``, per component, where ``a`` is the earlier sample.
The ten halvings were chosen with the model: they can't overflow ahead of the
rotations, and the measured error is given in ``model/README.rst``.

Counting the stage's output samples within the frame as ``t = 0 .. 1023``,
the output of stage ``s`` is rotated as follows (bit ``i`` of ``t`` is
``t[i]``):

=========  ====================================  ============================================
stage      rotation                              exponent
=========  ====================================  ============================================
1, 3, 5,   by ``-j`` when ``t[10-s]`` and        (trivial)
7, 9       ``t[9-s]`` are both 1
2          ``W16 ** e``                          ``e = (2 t[7] + t[6]) * (t[9] + 2 t[8])``
6          ``W16 ** e``                          ``e = (2 t[3] + t[2]) * (t[5] + 2 t[4])``
4          ``W1024 ** e``                        ``e = t[5:0] * rev_4(t[9:6])``
8          ``W64 ** e``                          ``e = t[1:0] * rev_4(t[5:2])``
10         none
=========  ====================================  ============================================

``WN ** e = exp(-2 pi j e / N)``. A coefficient is ``c = round(16384 cos(2 pi
e / N))`` and ``s = round(16384 sin(2 pi e / N))`` (16-bit signed, 14
fraction bits, rounded half away from zero) and the rotated value of ``a + jb``
is ``re = sat_14(round_14(a c + b s))``, ``im = sat_14(round_14(b c - a s))``.
Rotation by ``-j`` gives ``re = b``, ``im = sat_14(-a)``.

The output of stage 10 at ``t`` is bin ``k = rev_10(t)``, so the
positive-depth bins ``k < 512`` leave on the even ``t``.

Log magnitude
~~~~~~~~~~~~~

For each positive bin, ``P = re**2 + im**2`` (28 bits unsigned). The bin
value is 16 bits unsigned with 11 fraction bits:

* 0 when ``P = 0`` or ``k < ZERO_BINS``;
* otherwise, with ``e = floor(log2 P)`` and ``m = floor(P * 2**11 / 2**e) -
  2048`` (11 bits), ``value = 2048 e + m + corr[m >>> 5]``, where
  ``corr[i] = round(2048 (log2(1 + (i + 0.5)/64) - (i + 0.5)/64))`` for ``i
  = 0 .. 63``.

The largest error against ``log2 P`` is given in ``model/README.rst``.

Units
-----

Every core unit passes a stream of ``valid``, ``first``, ``last`` and its data
to the next, with a line information word ``info`` that is meaningful with
``first``: the bank half (1 bit), the line mean (16), the line tag (16) and the
zero-bin count (9). A unit copies ``info`` into its own register when
``first`` arrives, so a packet applied between lines never changes a line
already in the pipeline. Every core pipeline register from the bank reads to
the FIFO loads only while ``advance`` is high (see Output).

==============  =====  =========================================================================
unit            clock  function
==============  =====  =========================================================================
cam_ingest      cam    input registers, burst framing, pixel pair count, cam registers
bg_median       cam    background read, sign step, write-back three cycles later, sample ``s``
line_writer     cam    half allocation, bank writes, line sum, descriptors, drops
line_reader     core   half handshake, line and packet sequencing, bank read port mux
core_config     core   core registers and table writes from packets
kremap          core   forward-difference position, window base and phase
interpolator    core   bank and PHASE reads, tap rotation, mean removal, multipliers, adder tree
dispersion      core   DISP read (multicycle 2), phasor product, rounding to 14 bits
fft             core   ten stages, SRAM and flop delays, rotations, line information queue
log_magnitude   core   squared magnitude, log2, zeroed bins, positive bins only
bin_output      core   16-entry FIFO, valid/ready port, the ``advance`` enable
==============  =====  =========================================================================

Line handoff
~~~~~~~~~~~~

A half is one quarter of each bank (128 words of each): pixel pair ``q`` of a
line goes to bank ``q mod 4``, word ``{h, q[8:2]}`` of half ``h``, with the
even pixel's sample in bits ``[15:0]``. Packet word ``w`` (the header is ``w =
0``) goes to bank ``w mod 4``, word ``{h, w[8:2]}``, in bits ``[23:0]``. Any
seven consecutive pixels lie in four different banks.

Each half has a descriptor in cam-domain registers without reset: its type
(line or packet), line sum, tag and a 2-bit sequence number. Each half has a
four-phase handshake:

#. The writer fills a half and its descriptor, then raises ``full[h]``.
#. The reader, seeing ``full[h]`` through its synchronizer, raises
   ``taken[h]`` and starts.
#. The writer, seeing ``taken[h]``, drops ``full[h]``.
#. The reader, when done and seeing ``full[h]`` low, drops ``taken[h]``.

The writer uses a half only when ``full[h]`` is low and its synchronized
``taken[h]`` is low, and takes the lower free half. The reader takes any
full half, and the older by sequence when both are full. A line or packet
that finds no free half at its first word is dropped whole, and its tag is
skipped. The descriptor is held from ``full`` rising until ``taken`` is seen,
so it crosses as qualified data.

A packet is applied only after the previous line has left the dispersion
stage (``kremap``, ``interpolator`` and ``dispersion`` all idle), which keeps
table writes out of the table reads.

Gather
~~~~~~

For a window that starts at pixel ``base``, the first pair is ``q0 = base
>>> 1``, and bank ``b`` reads pair ``q_b = q0 + ((b - q0) mod 4)`` at word
``{h, q_b[8:2]}``. The four reads and the PHASE read at ``ph`` are made in
one cycle and registered at the macros' pins. The next cycle rotates the
eight pixels into the ``T`` taps and zeroes those outside the line.

DISP
~~~~

DISP is read once for each even sample, and its data are captured two
cycles after the read. An assertion in the dispersion unit shows that no
read follows a read and that the capture enable is set only in the second
cycle after a read, which is the proof for the multicycle path of two in the
constraints.

FFT delays
~~~~~~~~~~

The delays of 512, 256 and 128 words are two-port SRAMs of 28-bit words
(FFT_D512, FFT_D256, FFT_D128); the delays of 64 down to 1 word are flops.
An SRAM delay of ``D`` words is a ring of ``D - k`` words, where ``k`` counts
the registers in the loop, the capture register at the pins among them, so
that a sample meets its partner exactly ``D`` advances later. The ring reads
the address after the one it writes, so its ports never meet on one address.
Ring pointers run freely from reset and are never restarted. The line's
``first`` flag restarts each stage's butterfly and rotation counters. Between
lines the dispersion stage feeds zeros marked invalid, so a line is flushed
without waiting for the next, and the next line may start in any cycle. The
FFT carries each line's information word in a four-entry queue from its input
to its output.

Output
~~~~~~

Bins below ``ZERO_BINS`` are sent as zero. A 16-entry FIFO feeds the port.
The registered enable ``advance`` is high while the FIFO has more than four
free entries; it holds every core pipeline register from the bank reads to
the FIFO, and is replicated so that each unit gets its own copy in the same
cycle. While ``advance`` is low, the banks fill, and whole lines are then
dropped at the writer.

Latency
~~~~~~~

The latency from a line's last pixel in to its last bin out, with
``bin_ready`` high, is at most 2,150 core cycles. The testbench measures it.

==============================================================  ============
step                                                            core cycles
==============================================================  ============
camera input, background and bank write (5 cam cycles)          10
handoff through synchronizers                                   12
gather and interpolation                                        14
dispersion                                                      6
FFT, first input to last positive bin (slot 1,022), pipeline    2,075
log magnitude and FIFO                                          10
total                                                           2,127
==============================================================  ============

Memories
--------

=========  =================================  ============  ====================  ============
instance   macro                              clocks        use                   read
=========  =================================  ============  ====================  ============
BG         RM_IHPSG13_2P_512x32_c2_bm_bist    cam, cam      background            every cycle
BANK0-3    RM_IHPSG13_2P_256x32_c2_bm_bist    cam, core     line halves           every cycle
PHASE      RM_IHPSG13_1P_64x64_c2_bm_bist     core          interpolation weights every cycle
DISP       RM_IHPSG13_1P_512x64_c2_bm_bist    core          dispersion phasors    2 cycles
FFT_D512   RM_IHPSG13_2P_512x32_c2_bm_bist    core          stage 1 delay         every cycle
FFT_D256   RM_IHPSG13_2P_256x32_c2_bm_bist    core          stage 2 delay         every cycle
FFT_D128   RM_IHPSG13_2P_256x32_c2_bm_bist    core          stage 3 delay         every cycle
=========  =================================  ============  ====================  ============

Every macro sits behind a wrapper for its type (``sram_2p_512x32``,
``sram_2p_256x32``, ``sram_1p_64x64``, ``sram_1p_512x64``), with BIST inputs
tied off and ``A_DLY``, ``B_DLY`` tied to 1. PHASE and DISP keep their
contents through a reset and must be loaded before the first line.
