A-scan pipeline specification
=============================

The ``ascan`` block turns each line of a 1,024-pixel spectrometer camera into
512 log-magnitude depth bins. It takes two 12-bit pixels per ``cam_clk``
cycle, removes a per-pixel running-median background, resamples the line to
linear wavenumber with a windowed-sinc interpolator, multiplies it by a
dispersion phasor, transforms it with a 1,024-point streaming FFT and sends
the 512 positive-depth bins to the DMA engine. It is hardened as one flat
level on IHP SG13G2 with ten SRAM macros. The ports, packets and registers
are given in ``interface.rst``, and this document gives the arithmetic, the units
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
each pixel writes ``bg = 16*p`` and gives ``s = 0``. Seeding ends with the
first line of exactly 1,024 pixels, even if the writer then drops it. The
background is updated for every pixel pair that arrives while both
``cam_line_valid`` and ``cam_frame_valid`` are high and ``q < 512``, whether
or not the line is later dropped. It holds in blanking. A seeding line is
still processed, so its bins all come out as zero.

The line sum is the 26-bit signed sum of the 1,024 samples ``s``, which can't
overflow. The line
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
in the same units as ``s``. PHASE entry ``ph`` holds the weights for the sample
position ``base + T/2 - 1 + ph/64``, with ``T/2`` not rounded, so for an odd
``T`` phase 32 falls on the pixel ``base + (T - 1)/2``. The tables in
``model/`` are a Kaiser-windowed sinc whose weights at each phase sum to exactly
1.0, so phase 0 (32 for an odd ``T``) passes a sample through unchanged.

Dispersion
~~~~~~~~~~

DISP entry ``a`` holds the phasors of samples ``2a`` and ``2a + 1``: bits
``[15:0]`` and ``[31:16]`` are ``c`` and ``s`` of sample ``2a``, bits
``[47:32]`` and ``[63:48]`` those of sample ``2a + 1``, each signed with 15
fraction bits (1.0 is stored as 32767). The complex sample is ``re = sat_14(round_17(y*c))``, ``im =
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
line_writer     cam    half allocation, bank writes, line sum, descriptors, drops, the dropped-packet state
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

``cam_ingest`` reports every dropped packet, of any target, as it ends: a
length that differs from its header, more than 512 words, or a rise of
``cam_frame_valid``. ``line_writer`` sets its dropped-packet flag on such a
report and on a packet that finds no free half, and clears it when a cam
register packet with ``RESUME`` ends. While the flag is set, a line is
dropped at its first word as if no half were free. The flag resets to clear.

The spacing rule of ``interface.rst`` allows for the half handoff as follows.
A line's half is released after 519 cam cycles to its last write and
``full``, the synchronizer, the 1,024 slots of the read and the return of
``taken``. It is needed again two starts after the line. With ``bin_ready``
high, the testbench measures the half free 57 cam cycles before it is needed
at 544 cam cycles and 8.333 ns, and 33 at 522 cam cycles and 8.0 ns. The
FIFO absorbs about 24 cycles of a stall before ``advance`` falls, and a
stall delays the release by the rest. The longest single stall that still
keeps a packet at the minimum spacing measured 135 core cycles at 120 MHz
and 93 at 125 MHz, so the interface's allowance of 64 leaves a margin at
both grades.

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

Every delay word is 30 bits: 28 of data and the ``valid`` and ``first``
flags. The delays of 512, 256 and 128 words are two-port SRAMs
(FFT_D512, FFT_D256, FFT_D128); the delays of 64 down to 1 word are flops.
An SRAM delay of ``D`` words is a ring of ``D - k`` words, where ``k`` counts
the registers in the loop, the capture register at the pins among them, so
that a sample meets its partner exactly ``D`` advances later. The ring reads
the address after the one it writes, so its ports never meet on one address.
Ring pointers run freely from reset and are never restarted. The SRAM rings
mask the flags of an address until it has been written once after reset.

A flop delay of 4 words or more is a gated ring of ``D - 1`` words and an
output register. Each word has its own clock gate, enabled by ``advance``
and its bit of a one-hot write pointer, so one word is clocked per advance
instead of the whole delay. The pointer steps only with ``advance``, starts
at word 0 after reset and is never restarted. The word under the pointer is
the oldest. It is read through an AND-OR select on the pointer into the
output register in the same advance in which it is overwritten, so the
delay stays exactly ``D`` advances and only two select lines change per
advance. The flags of every word and of the output register are reset, so
no valid word leaves a delay after power-up or a core reset in mid-line
until the line has been written again. The delays of 2 and 1 words stay
shift registers behind one gate, because a ring of one word clocks as many
flops per advance as the shift register and adds a gate. The threshold of 4
words comes from trial rings of each depth, synthesized alone and run on
the workload's stream at each stage (run r12). The line's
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
``bin_ready`` high, is at most 2,150 core cycles. Each unit's share is fixed
by its pipeline:

================================================================  ============
step                                                              core cycles
================================================================  ============
camera input to ``full`` raised (7 cam cycles)                    14
``full`` through its synchronizer to the line's first slot        5
line reader, k-remap (1), gather and interpolation (7)            8
dispersion                                                        6
FFT, first input to the last positive bin (slot 1,022)            2,073
log magnitude (4) and FIFO (1)                                    5
total                                                             2,111
================================================================  ============

The FFT's share is 1,023 cycles for the rest of the line to enter, 1,022
slots to reach slot 1,022, and 28 pipeline registers. The testbench's
workload run measures the total at 2,111 cycles, so 39 cycles are left.

Memories
--------

=========  =================================  ============  =====================  ============
instance   macro                              clocks        use                    read
=========  =================================  ============  =====================  ============
BG         RM_IHPSG13_2P_512x32_c2_bm_bist    cam, cam      background             every cycle
BANK0-3    RM_IHPSG13_2P_256x32_c2_bm_bist    cam, core     line halves            every cycle
PHASE      RM_IHPSG13_1P_64x64_c2_bm_bist     core          interpolation weights  every cycle
DISP       RM_IHPSG13_1P_512x64_c2_bm_bist    core          dispersion phasors     2 cycles
FFT_D512   RM_IHPSG13_2P_512x32_c2_bm_bist    core          stage 1 delay          every cycle
FFT_D256   RM_IHPSG13_2P_256x32_c2_bm_bist    core          stage 2 delay          every cycle
FFT_D128   RM_IHPSG13_2P_256x32_c2_bm_bist    core          stage 3 delay          every cycle
=========  =================================  ============  =====================  ============

Every macro sits behind a wrapper for its type (``sram_2p_512x32``,
``sram_2p_256x32``, ``sram_1p_64x64``, ``sram_1p_512x64``), with BIST inputs
tied off and ``A_DLY``, ``B_DLY`` tied to 1. PHASE and DISP keep their
contents through a reset and must be loaded before the first line.

Clocks, resets and crossings
----------------------------

========  =========  ==========  ==============  ==================================
clock     period     grade       entry           sinks
========  =========  ==========  ==============  ==================================
core_clk  8.333 ns   120 MHz     south, middle   core units, bank port B, PHASE,
                                                 DISP, FFT rings
core_clk  8.0 ns     125 MHz     (timing ECO)    the same
cam_clk   16.666 ns  60 MHz      west            cam units, BG, bank port A
both      40 ns      scan shift  as above        every scan flop
========  =========  ==========  ==============  ==================================

The two clocks are asynchronous. Data cross from ``cam_clk`` to ``core_clk``
only through the bank SRAMs and the half descriptors. ``full`` crosses to the
core and ``taken`` back to the camera side through two-stage synchronizers;
the descriptors and the bank words are qualified data, stable from ``full``
rising until ``taken`` is seen. Every crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of 8.0 ns with ``set_false_path
-hold``, so a bank word or descriptor bit arrives within one core period of
the later ``full`` edge and two synchronizer stages follow it.

The bank words cross inside the two-port SRAMs, where a structural check of
the netlist sees no path between the clocks: their safety rests on the
handshake, which the unit and top-level testbenches exercise with each reset
alone and with both halves full.

Each domain has its own reset input, sampled by a three-stage synchronizer
(``reset_sync``) on assertion and on release. The second stage is the
domain's memory access enable, which every SRAM wrapper of the domain ANDs
into its port's enables, and the third stage is the reset of the domain's
logic. At an assertion the ports are therefore disabled one cycle before the
flops behind their address, data and enable pins are cleared, and the
clearing happens in a timed cycle after a clock edge rather than at the
input's edge. A reset asserted directly on those flops could change the
pins inside the macro's setup and hold window and disturb a stored word,
which recovery and removal checks do not cover because they time only the
release. In ``test_mode`` the synchronizers are bypassed so that the tester
controls the resets during scan capture, and the ports stay enabled.

Scan
----

Every flop is a mux-D scan flop (``sg13g2_sdfrbpq_1``), inserted after the
floorplan and stitched by location after the first global placement into ten
chains of at most 1,000 flops. Chain 0 holds the cam domain's flops and
chains 1 to 9 the core domain's, so each chain has one clock. No chain ends
on a synchronizer's first stage. Each ``scan_out`` is the last flop of its
chain gated by ``scan_en``, so it reads 0 in functional mode rather than the
unknown value of a last flop without reset. Clock gates are ``sg13g2_slgcp_1`` behind
the ``clock_gate`` wrapper with ``scan_en`` on their test enable, so every
gated flop shifts. The FFT's flop delays, the FIFO and the configuration
registers are gated by their enables, which also removes their hold muxes.
The ring words of the flop delays (about 120 gates) shift the same way,
because ``scan_en`` opens every word's gate.

Timing budgets
--------------

SRAM reads are registered at the pins. At the slow corner with 5% derate,
0.32 ns of scan-flop setup and the setup uncertainty, before wire and clock
skew, they leave:

========================================  ============  ==========
path                                      at 8.333 ns   at 8.0 ns
========================================  ============  ==========
FFT_D512 to its capture register          0.87 ns       0.54 ns
BANK0-3, FFT_D256, FFT_D128 to capture    2.25 ns       1.92 ns
PHASE to capture                          2.36 ns       2.02 ns
DISP, multicycle of two                   9.2 ns        8.5 ns
========================================  ============  ==========

FFT_D512 binds. Its capture registers are placed at its pins, and its clock
pin may be tapped up to 0.3 ns ahead of their clocks. Every other
register-to-register path is pipelined for 8.0 ns, because the 125 MHz grade
may add no flop. The insertion delay of each clock is at most 3.0 ns and its
skew at most 0.6 ns over every sink, SRAM clock pins included, so an early
SRAM tap counts inside the 0.6 ns. The trees are built for balance with the
SRAM clock pins as plain sinks, because every SRAM read path kept more than
0.7 ns of setup slack on extracted wires, so no early tap is needed at the
base grade.

Floorplan
---------

The core holds 1.08 mm2 of macros and about 0.87 mm2 of standard cells,
with every flop counted at the size of its scan twin. Utilization is cell and
macro area over core area, so 54% gives about 3.6 mm2. The macro columns fix
the core's width at 2,270.88 um, and the height follows from the area (1,557
um at the first placement, an outline of 1.46:1). The outline is fixed at RTL
freeze from the measured area at 54%, keeping this arrangement. Macros
are not rotated, and their pins, all on one long edge, face a logic channel.
The gated rings of the FFT's flop delays came after the freeze and added
about 0.04 mm2 of cells in the same outline, so the placed utilization is
reported against the 54% at which the outline was fixed.

==================  ============================  ================================================
row, south first    orientation, pins face        west to east
==================  ============================  ================================================
D, south edge       MX, north                     free logic area, FFT_D128 at the east end
channel 2                                         dispersion, FFT, log magnitude, FIFO, bin pins
C, under B          R0, south                     DISP, FFT_D512, FFT_D256
B                   MX, north                     PHASE, BANK2, BANK3
channel 1, 250 um                                 ingest under BG, gather at the centre of the banks
A, north edge       R0, south                     BG, BANK0, BANK1
==================  ============================  ================================================

Row B is the widest: PHASE (784.5 um), a 40 um gap, BANK2 (702.8 um), a 20 um
gap and BANK3 (702.8 um) come to 2,250 um with the macros flush to the core's
west edge, so the core must be at least 2,260 um wide. The stack is counted
by column, because the macro heights differ. Under the east column (BANK1,
BANK3, FFT_D256 and FFT_D128, each 137.0 um, and channel 1) it is 798 um,
which leaves 759 um of channel 2 in a 1,557 um core. Rows B and C stand back to
back, at least 1.8 um apart, because the SRAMs' n-wells reach their edges and
the kit wants 1.8 um of p-well between n-wells of different nets. BANK0 and
BANK1 sit over BANK2 and BANK3, so the four banks face one gather. The 40 um gap between
PHASE, DISP and the macros east of them carries the interpolator output from
channel 1 to channel 2 under a soft blockage. Halos between macros are at
least 20 um.

The camera pins and ``cam_clk`` are on the west edge beside BG, the bin pins
on the east edge, and ``core_clk``, ``core_rst_n`` and the test pins on the
south edge, ``core_clk`` at its middle. Every signal pin keeps the position
that release 1.0 handed off. Signals are routed on Metal1 to
Metal5. The power grid has Metal1 rails, Metal5 horizontal and TopMetal1
vertical stripes, and Metal5 straps across every SRAM's Metal4 supply pins
(``VDDARRAY!`` on VDD). The block's supply pins are its TopMetal1 stripes,
where the chip's grid lands. The static drop is held to 3% per rail.

Size
----

The plan put the block at about 33,000 placed standard cells (without fill,
taps or decap, with scan). Trial synthesis and placement measured about
39,400 cells after synthesis and 44,800 after placement at every tap count
from 4 to 7, because the arithmetic is larger than the plan assumed and the
tap count barely moves it (the weights narrow as the taps grow). The planned
size is therefore about 45,000 placed cells, and ``TAPS`` stays at 6. The
clock trees and repair bring the routed block to about 48,500 cells. The
records of those runs are in ``runs/``.

Release 1.2: the first edge after a cam reset
---------------------------------------------

In releases 1.0 and 1.1 the input registers of ``cam_line_valid`` and
``cam_frame_valid`` reset to 1 together with their previous-value
registers. On the first edge after the cam logic leaves reset the previous
value is therefore the reset value, not the level at the release, and a
rise first sampled on that edge is lost: a packet that starts there is
neither applied nor reported as dropped, and a frame that rises there loses
every line (finding R24).

In release 1.2 the two input registers keep sampling the pins through the
reset, and only the previous-value registers reset to 1. A level that is
high at the release is still not a rise, and a rise on any later edge is
one. Nothing else changes at the ports, and the pins and the LEF abstract
are those of release 1.1.

The change is made as an ECO on release 1.1's routed database, which make
still rebuilds from the frozen RTL and scripts. The RTL change and the test
change are patches in ``eco/`` that make applies to a copy in
``build/eco1/src``. ``flow/eco1.tcl`` finds the two flops by name and, in
metal and vias alone:

* moves their ``RESET_B`` pins from the cam reset net to the nearest
  tie-high net;
* moves each data inverter from the flop's D pin to its output, so that
  the flop holds the valid itself, as the patched RTL does, and its loads
  take the inverter's output (the scan data pin stays on Q);
* routes the eight changed nets again, with every cell in place.

The inverters are moved because, without a reset, a flop that holds the
valid inverted can't be paired with the RTL's register by the sign-off
equivalence checks (run r16). The 125 MHz grade then runs its timing round
(``flow/eco.tcl``) on the fixed database. Each grade has its own sign-off
configuration, ``signoff/ascan_eco1.toml`` and
``signoff/ascan125_eco1.toml``, with the locked limits unchanged and a
``[frozen]`` table whose start is release 1.1's routed base.

Release 1.3: packets taken when offered
---------------------------------------

In releases 1.0 to 1.2 the reader takes a half only when it starts to read
it. A core register or table packet waits for the line in front of it to
leave the dispersion stage and for the pipeline to go idle, so it can sit
offered for about 1,100 core cycles. A cam reset in that time clears
``full``, the reader never sees the half again, and the packet is lost
without a dropped-packet report (finding R25). The next frame then runs on
the old register value or, with a DISP packet among four, on a mixed table.

In release 1.3 the reader takes a packet half as soon as it sees it offered
and records it in ``packet_held[h]``. The packet is read later under the
same conditions as before, and ``packet_held[h]`` clears when its read
starts. Lines are still taken when they start. A taken half is read whole
whatever the cam side does, as a taken line already was.

A taken packet outlives a cam reset, which restarts the writer's sequence
count, so the sequence numbers no longer order the halves (finding R28).
The reader orders its candidates by arrival instead. A half is a candidate
while it is offered or holds a packet. ``older_half`` records the candidate
picked in the previous cycle, and ``candidate_seen`` whether there was one.
When both halves are candidates, the reader picks ``older_half`` if a
candidate was seen in the previous cycle, since a half that becomes a
candidate while the other already is one is the newer. Only when both
arrive in the same cycle, as after a core reset, do the sequence numbers
decide.

The window that remains, from a packet's last word to the reader's take, is
7 ``cam_clk`` edges to the offer, then two synchronizer stages and the take
register on ``core_clk``. The interface counts it in edges, from the edge
that samples the last word to the first edge that samples ``cam_rst_n``
low: the packet is lost up to edge 5 and kept from edge 6 in functional
mode, and lost up to edge 7, either at edge 8 and kept from edge 9 in test
mode, where the reset acts without the synchronizer's delay.
``tests/units/reader/packet_reset_tb.sv`` sweeps the cam reset over every
cycle from the packet's last word to past the end of its read, and over
five phases within the cycle near the boundary, at both grades. Release 1.3
stated the window in whole cycles from the pins, which holds at one phase
only (R30), and release 1.3.1 corrects the statement. The take also needs
the core out of reset, so a packet sent while the core is held is lost to
a cam reset before the core's release (R29), and a core reset that reaches
the reader less than one ``cam_clk`` cycle after a take can leave the offer
standing, so the packet is taken again (R31). The hardware is the same in
both releases.

Two consequences are visible at the ports and are stated in the interface.
A core reset now loses a packet that is taken or being read, where an
offered packet used to survive it, so the sender resends the core
configuration after a core reset, starting at least 2,176 core cycles after
the release. A half that holds a taken packet stays busy through a cam
reset, so the start rule of 544 (522) cam cycles counts across a cam reset.

The change is made as an ECO on release 1.2's routed database (release
1.1's base with the metal fix of R24), which make still rebuilds from the
frozen sources. The reader's change is ``eco/line_reader.patch``, applied
after release 1.2's patches to the copy in ``build/eco2/src``. No tool
computes the netlist change:

#. ``make eco2-synth`` synthesizes the patched RTL.
#. ``scripts/eco_cones.py`` gives every net of both netlists a signature,
   its values over 4,096 random vectors applied at the registers, macros
   and ports, together with the set of those cut points that it depends on.
   A register of the reader whose data pins differ between the netlists has
   new logic, and its fan-in is copied gate by gate from the synthesized
   netlist down to nets that the routed netlist already carries. Matching
   the cut points as well as the values keeps rare conditions, such as an
   idle pipeline, from passing for equal. Against release 1.2's own
   synthesis the script finds no difference at all.
#. ``flow/eco2.tcl`` adds the cells, moves the changed register pins to the
   new cones, removes the gates left without loads, places the new cells in
   free sites near the reader with every start cell locked, stitches each
   new flop into the nearest ``core_clk`` chain, hangs it on the nearest
   ``core_clk`` leaf with room under the fanout limit of 8, repairs the new
   logic alone and routes the changed nets.

The equivalence checks then prove the result against the synthesized
patched RTL and against the patched RTL itself. For the first, the
reference is release 1.2's synthesized netlist with the same cones applied
(``make eco2-reference``), which is proved equal to the patched RTL. A
fresh synthesis builds the FFT's multipliers in another form than the
routed base, and sign-off's check could not decide 20 of their registers
against it (run r20). The sign-off configurations are
``signoff/ascan_eco2.toml`` and ``signoff/ascan125_eco2.toml``.
