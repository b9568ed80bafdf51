A-scan interface
================

The block has two clock domains. The camera stream arrives on ``cam_clk``
from the camera receiver at the west edge, and the bins leave on
``core_clk`` to the DMA engine at the east edge. Configuration rides the
camera stream between frames. All registers are written by packets; none
can be read back.

Ports
-----

=================  ===  =====  ========  =====  ===============================================
port               dir  width  clock     edge   function
=================  ===  =====  ========  =====  ===============================================
cam_clk            in   1                west   camera clock, 60 MHz
cam_rst_n          in   1      async     west   camera-domain reset, active low
cam_pixel          in   24     cam_clk   west   two pixels, the even one in [11:0]; or a packet word
cam_line_valid     in   1      cam_clk   west   pixel pair or packet word valid
cam_frame_valid    in   1      cam_clk   west   high across the lines of a frame, low between frames
core_clk           in   1                south  core clock, 120 MHz (125 MHz grade)
core_rst_n         in   1      async     south  core-domain reset, active low
bin_value          out  16     core_clk  east   log2 of squared magnitude, unsigned, 11 fraction bits
bin_index          out  9      core_clk  east   depth bin ``k``
bin_tag            out  16     core_clk  east   line number within its frame
bin_valid          out  1      core_clk  east   bin offered
bin_ready          in   1      core_clk  east   bin accepted when high with ``bin_valid``
scan_en            in   1                south  shift enable
test_mode          in   1                south  reset synchronizer bypass
scan_in            in   10               south  chain inputs, chain 0 on cam_clk, 1 to 9 on core_clk
scan_out           out  10               south  chain outputs
=================  ===  =====  ========  =====  ===============================================

Input budgets are 6.7 ns on the camera inputs and 50% of the core period on
``bin_ready``; the bin outputs are budgeted at 45% of the core period. All
are counted from the mean clock arrival at the registers. ``scan_en`` and
``test_mode`` are held low in functional mode.

Camera stream
-------------

Each cycle with ``cam_line_valid`` high carries one 24-bit word. A burst is a
run of such cycles. A burst that starts while ``cam_frame_valid`` is high is
a line: a word is a pixel pair and counts only while both valid signals are
high. A line of exactly 512 pairs (1,024 pixels) is processed. A line of any
other length is dropped, although the background is still updated for its
pairs ``q < 512``. A burst that starts while ``cam_frame_valid`` is low is a
packet. A packet is dropped if ``cam_frame_valid`` rises before it ends.

The line tag counts the line bursts of a frame from 0, starting at the rise
of ``cam_frame_valid``, including dropped lines, so a dropped line's tag is
missing from the bins. The tag wraps modulo 2**16. The first line after a cam
reset or a ``RESEED`` command seeds the background, and its bins are all zero.

Lines and packets together may start at most once every 1,088 ``core_clk``
periods, rounded to the nearest whole ``cam_clk`` cycle: 544 cycles at 120
MHz and 522 (1,087.5 core periods) at 125 MHz. This is a rule for the
sender. It keeps a free bank half ready at every start, provided that the
core logic was out of reset and ``bin_ready`` was low for no more than 64
core cycles in total during the 2,176 core cycles before the start. A longer
stall holds the reader, and a line or packet that then finds no free half is
dropped whole. The rule counts across a cam reset: from release 1.3 a half
that holds a packet taken by the core side stays busy through the reset
until the packet is read, so the first start after a cam reset must also
come at least 544 (522) cam cycles after the last start before it.

Dropped packets
~~~~~~~~~~~~~~~

A packet can be dropped because its length differs from its header, or
because ``cam_frame_valid`` rose before it ended. A core register or table
packet is also dropped if it finds no free half. Cam register packets never
use a half. A dropped packet of any target stops the processing of lines, so a
line never runs with a register or table that missed its update. From the
end of the dropped packet every line is dropped at the writer, with its tag
skipped, until a cam register packet writes 1 to ``RESUME``. Packets are still
accepted in this state. To recover, resend the configuration and then
``RESUME``; lines that start after the ``RESUME`` packet ends are processed
with the new configuration. You will see the state as lines missing from the
bins. A cam reset leaves this state, and a packet cut by a cam reset does not
enter it, so resend such a packet after the reset. Which packets a cam reset
cuts is given under Resets.

A burst that starts as a packet stays a packet if ``cam_frame_valid`` rises
during it, and every word up to the fall of ``cam_line_valid`` belongs to it.
Such a packet is dropped whatever its target, so a cam register packet cut in
this way writes none of its registers, and a ``RESEED`` or ``RESUME`` in it
has no effect. The frame that rises counts its tags from 0 at its first line
burst, as usual, but every line of it is dropped at the writer, because the
``RESUME`` that ends the state can only come in a packet after the frame.
A rise of ``cam_frame_valid`` in the cycle after the packet's last word does
not cut the packet.

Bins
----

Each processed line gives 512 transfers on the bin port, one per bin ``k =
0 .. 511``, in the order ``k = rev_10(t)`` for ``t = 0, 2, .., 1022`` (bit
reversed: 0, 256, 128, 384, 64 and so on), each with the line's tag. Lines
leave in the order in which they arrived. ``bin_valid`` stays high until the
bin is taken, and the bin's fields hold meanwhile.

Configuration packets
---------------------

A packet is a header word and then ``length`` data words.

=========  ========  =========================================================
bits       field     meaning
=========  ========  =========================================================
[23:22]    target    0 cam registers, 1 core registers, 2 PHASE, 3 DISP
[21:18]    reserved  ignored
[17:9]     address   first register or table entry
[8:0]      length    number of data words, 0 to 511
=========  ========  =========================================================

A packet with a different number of data words is dropped whole. Since the
length field can't exceed 511, this also drops every packet of more than 512
words. A register packet writes data word ``i`` to
register ``address + i``; addresses beyond the map are ignored. A table
packet writes entry ``address + i`` from data words ``3i``, ``3i + 1`` and
``3i + 2``: bits ``[23:0]``, ``[47:24]`` and ``[63:48]`` of the entry, the
last from bits ``[15:0]`` of its word. A trailing part of an entry (fewer
than three words) is ignored, as are entries beyond the table. PHASE (64
entries, 192 words) loads in one packet and DISP (512 entries, 1,536 words)
in four.

Cam register packets take effect when the packet ends. Core register and
table packets pass through a bank half, so they stay in order with the lines:
they are applied once the line before them has left the dispersion stage
and before the line after them starts. From release 1.3 the core side takes
such a packet from its half as soon as the half is offered, a few cycles
after the packet's last word, and keeps it until it is applied.

Registers
---------

==============  ======  ============  ======  ========  =================================================
register        target  address       bits    default   function
==============  ======  ============  ======  ========  =================================================
BG_STEP         cam     0             [7:0]   4         background step in sixteenths of a pixel
CONTROL         cam     1             [0]     0         RESEED: write 1 to seed the background again
                                      [1]     0         RESUME: write 1 to process lines again after a
                                                        dropped packet
X0_LO, X0_HI    core    0, 1          [23:0]  0         initial position ``x(0)``, 48 bits, 36 fraction bits
D1_LO, D1_HI    core    2, 3          [23:0]  2**36     first difference (default 1.0)
D2_LO, D2_HI    core    4, 5          [23:0]  0         second difference
D3_LO, D3_HI    core    6, 7          [23:0]  0         third difference
ZERO_BINS       core    8             [8:0]   8         bins ``k`` below this are sent as zero
MEAN_ENABLE     core    9             [0]     1         subtract the line mean at the gather
==============  ======  ============  ======  ========  =================================================

``RESEED`` and ``RESUME`` are commands. They hold no state: the background
seeds from the next full line, and lines are processed again from the next
line. The background is updated ahead of the bank writer, so a full line
that the writer drops (no free half, or lines stopped after a dropped
packet) still updates the background and, when seeding is due, seeds it. PHASE and DISP keep their contents through either reset
and hold unknown values after power-up, so they must be loaded before the
first line.

Resets
------

``cam_rst_n`` and ``core_rst_n`` are sampled by a three-stage synchronizer in
their own domain, on assertion as well as on release, so the clocks must run
during a reset, and a reset must be held for at least four cycles of its
clock. A domain's SRAM ports are disabled on the second edge that samples
its reset input low, and its logic enters reset on the third. The logic
leaves reset on the third edge that samples the input high, and the SRAM
ports are enabled one edge earlier, while the logic is still held in reset.
Every address, data and enable pin of a memory therefore changes at a reset
only while its port is disabled, so a reset never disturbs a stored word.
PHASE, DISP and a bank half taken by the reader keep their contents. The cam domain's ports are bank port A and BG, the core
domain's bank port B, PHASE, DISP and the FFT delays. In ``test_mode`` the
synchronizers are bypassed and the reset inputs act at once, and with
``scan_en`` low the block otherwise works as in functional mode.

While the cam domain is in reset the camera inputs are ignored. Drive
``cam_line_valid`` and ``cam_frame_valid`` to defined levels from the edge
that releases the logic on, because from release 1.2 that edge samples them.
After its release, packets are accepted from the first rise of ``cam_line_valid`` while
``cam_frame_valid`` is low, and lines from the next rise of
``cam_frame_valid``; a level already high at the release is not a rise.
A rise is a valid sampled low on one edge and high on the next. The first
edge after the logic leaves reset compares the pin with its level on the
edge that released the logic, so a rise sampled first on that edge is
taken. Releases 1.0 and 1.1 lose it (see the erratum in the integration
notes).

A cam reset alone:

* drops the line or packet being written, restores the cam registers and
  leaves the dropped-packet state;
* clears both ``full`` flags and the sequence, and starts seeding the background;
* waits, before reusing a half, until the reader's ``taken`` flag is seen
  low, because the cam-side synchronizers of ``taken`` reset to one.

A line that the reader has already taken is read whole. A line offered but
not yet taken when the cleared ``full`` flag reaches the reader is dropped.
A line is taken when its read starts. With no line or packet being read or
waiting ahead of it, that is on the edge of a packet's take, so the table
below holds for the line too. Otherwise it is when the read ahead of it ends.

A core register or table packet that the reader has taken is read and
applied whole, in order, whatever the cam side does after. The take is
counted in clock edges from the ``cam_clk`` edge that samples the packet's
last word (edge 0). The writer offers the packet on edge 7. The reader
takes it on the second ``core_clk`` edge after the first one that samples
the offer, and only while the core logic is out of reset. Once a
``core_clk`` edge has sampled the offer, the packet is kept. A cam reset
that acts before that edge cuts the packet: it is lost without entering
the dropped-packet state. Counted as the first ``cam_clk`` edge n that
samples ``cam_rst_n`` low, the outcome is the same at both grades and at
every phase of the fall:

==========  ==========  ======================  ==========
mode        lost        either                  kept
==========  ==========  ======================  ==========
functional  n <= 5      none                    n >= 6
test        n <= 7      n = 8                   n >= 9
==========  ==========  ======================  ==========

In functional mode the cam reset acts on edge n + 2, so from n = 6 on the
offer stands for at least one ``cam_clk`` cycle, which holds a
``core_clk`` edge. In test mode the reset acts at the fall, and for n = 8
the packet is kept only if a ``core_clk`` edge comes between edge 7 and the
fall. If ``cam_rst_n`` falls within 10 ``cam_clk`` cycles after a packet's
last word, resend the packet after the reset.

While the core is held in reset the reader takes nothing, so a packet sent
then waits for the core's release, and a cam reset before the take loses
it in the same way. In functional mode the core logic leaves reset on the
third ``core_clk`` edge that samples ``core_rst_n`` high, the offer is
sampled from the fourth such edge on, and the packet is taken on the sixth.
In test mode the first ``core_clk`` edge after the rise of ``core_rst_n``
samples the offer. Send the core configuration starting at least 2,176
core cycles after ``core_rst_n`` is released, and resend it after any cam
reset that came while the core was held in reset. Releases 1.0 to 1.2 lose
every packet that is offered but not yet read when a cam reset comes (see
the erratum in the integration notes).

A core reset alone loses every line in the core pipeline, empties the FIFO,
holds ``bin_valid`` low and returns the core registers to their defaults.
The halves that the reader held are released. A line or packet still offered
by the writer is taken after the reset. From release 1.3 a core reset also
loses every packet that the reader has taken but not yet read, and the rest
of one that it is reading. The table entries that such a packet wrote before
the reset keep their new values, and the rest keep their old ones. A line or
packet taken less than one ``cam_clk`` cycle before the core reset reaches
the reader's logic (the third ``core_clk`` edge that samples ``core_rst_n``
low, or the fall in test mode) may be either lost or kept. The writer drops
the offer only after a ``cam_clk`` edge has sampled the take, so if none
has, it is still offered after the release and is taken again, a line to be
read whole and a packet to be applied. In functional mode this band covers a
reset that reaches the logic on the take's edge or up to two ``core_clk``
edges after it. After a core reset, resend the whole core configuration,
registers and tables, starting at least 2,176 core cycles after the release
and before the next frame, which covers both outcomes.

Test mode is left with the resets asserted: hold ``cam_rst_n`` and
``core_rst_n`` low, lower ``test_mode``, and release the resets at least
four cycles of each clock later. The logic then leaves reset through the
synchronizers as described above. If ``test_mode`` falls less than three
edges of a clock after that clock's reset was released in test mode, the
synchronizer still holds the reset, and the domain goes back into reset
until the synchronizer releases it three edges after its release. Whatever
the domain held is then lost.

Where requests meet
-------------------

* Writer and reader never share a half: the handshake gives a half to one
  side at a time.
* Both halves full: the reader takes lines and packets in the order in which
  they were offered. Only when both halves are offered in the same cycle,
  as after a core reset, does it take the older by sequence. A new line then
  finds no free half and is dropped. Releases 1.0 to 1.2 always go by
  sequence.
* A packet taken before a cam reset and a packet to the same register sent
  after it: the later packet wins, because the taken packet is applied
  first.
* A packet and a line: a core register or table packet is applied between
  the line before it and the line after it, whatever their timing.
* PHASE and DISP writes never meet a read, because packets wait for the
  dispersion stage to empty.
* Within a table packet, a later write to the same entry wins.
* In the FFT rings, each port reads the address after the one it writes.
* A transfer on the bin port and a push into the FIFO in the same cycle are
  both taken.
