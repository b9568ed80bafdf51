Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
clock boundary and the corners, the clock and power plans, and the design's
own hazards. Each fault below was shown with a failing case, and the
specification carries its fix. R11 was found while the packet format was
written down, and was reviewed the same way. R12 to R15 come from a second
reading of the plan against the requirements, after the first full pass,
and R16 to R18 from a reading of the routed design, its tests and runs.
R19 and R20 come from a reading of release 1.0, and R21 to R23 from the
review of the power revision (the FFT's flop delays as gated rings)
against the rest of the design. R24 comes from a reading of release 1.1's
interface, specification and RTL for faults at the ports. R25 to R27 come
from a reading of release 1.2 for faults between units and at resets and
mode changes, with a short directed simulation, and R28 from the review of
the plan of R25's fix against the rest of the design. R29 to R31 come from
a reading of release 1.3's reader change against the interface's reset
rules and the writer, with short simulations. They are faults of the
interface's statements, not of the hardware, and release 1.3.1 corrects
them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - FFT_D512 as a 512-word ring read one address ahead, with the capture
       register at the pins, pairs sample j with j + 513, so every bin is
       wrong. A ring pointer restarted by the line's first flag corrupts 446
       to 510 of the previous line's stage-1 differences for gaps of 64 to 0
       cycles.
     - high
     - A delay of D words is a ring of D - k words, k counting the registers
       in the loop. Ring pointers run freely; only butterfly and rotation
       counters restart at the first flag.
     - FFT unit test (``tests/units/fft``) with gaps of 0, 1, 2, 511, 512 and
       513 cycles against the model; top-level runs with lines back to back.
   * - R2
     - With ``full`` kept through a cam reset, power-up from all ones offers
       garbage halves. With it cleared, the writer's reset pointer overwrites
       a half that the reader still reads while ``bin_ready`` is low.
     - high
     - A cam reset clears ``full`` and the sequence; the cam-side
       synchronizers of ``taken`` reset to one; the writer takes any free
       half; an offered line not yet taken is dropped, a taken one is read
       whole.
     - Bench run with a cam reset alone in mid-line, with ``bin_ready`` low
       and high, and a line in the first cycle after release; gate-level
       runs from all ones.
   * - R3
     - Packets sent in the blanking after a reset were ignored until the next
       rise of ``cam_frame_valid``, so the first frame ran with power-up
       tables and default registers.
     - high
     - Packets are accepted from the first rise of ``cam_line_valid`` with
       ``cam_frame_valid`` low, lines from the next rise of
       ``cam_frame_valid``.
     - Bench runs that configure right after each reset and check the first
       frame against the model.
   * - R4
     - DISP could not be loaded through one 512-word half, and a second
       packet right after a frame's last line found both halves busy and was
       dropped silently.
     - high
     - The header gives target, start address and length (at most 511 data
       words); a length mismatch drops the packet; lines and packets together
       start at most once every 544 cam cycles, a rule for the sender.
     - Bench: full DISP and PHASE loads in the frame gap, a malformed and an
       overlong packet, tables checked through the output.
   * - R5
     - Rows summed at their tallest macros came to 1,593 um against a 1,500
       um core, and row B left under 10 um, so 54% could not be shown to fit.
     - high
     - The stack is counted by column, the core is about 2,270 x 1,480 um,
       the channel heights are stated and the core is at least 2,260 um wide.
     - Trial placement on the designed floorplan; the floorplan check script
       measures utilization, channel widths and macro spacing.
   * - R6
     - A packet applied after line L left dispersion changed the zero-bin
       count while L's first bins were still in the FFT.
     - medium
     - Every core register read after the line start travels with the line
       in its information word, which each unit copies when the line's first
       flag arrives; the FFT carries it in a queue.
     - Bench: the zero-bin count and the mean removal changed between frames,
       both lines checked.
   * - R7
     - The background write-back three cycles after the read was gated by the
       current valid signals, so the last pixels of a line were never updated
       after the seed line.
     - medium
     - The write-back is enabled by the arrival valid delayed through the
       pipeline.
     - Bench: background drift over many lines, checked against the model,
       which covers the last pixels.
   * - R8
     - For an odd tap count a window placed at a fixed offset from floor(x)
       is off centre for half of the phases.
     - medium
     - For an odd ``TAPS`` the base and phase come from x + 1/2.
     - Interpolator unit test at ``TAPS`` 4, 5, 6 and 7 with phases on both
       sides of one half; model tests at 5 and 7.
   * - R9
     - The limits had no cap on insertion delay or skew, and their ``bin_*``
       entry also matched the input ``bin_ready``.
     - medium
     - The ``bin_*`` entries are explicit. Insertion and skew are measured by
       the project's own script over every sink, SRAM clock pins included,
       at every corner.
     - The clock script on every tree, seen to fail once on a bad input.
   * - R10
     - The synthesis count was compared with the placed 33,000, which would
       always force ``TAPS`` = 7 or a false size correction.
     - medium
     - 33,000 is a placed count; both counts are recorded, and ``TAPS`` is set
       from the placed count.
     - Synthesis and placement counts in ``runs/``.
   * - R11
     - A 64-bit table entry takes three 24-bit words, so DISP's 512 entries
       need 1,536 data words, but three packets carry at most 1,533. Loaded
       in three packets, the last entries of DISP were never written.
     - medium
     - DISP loads in four packets (128 entries, 384 data words each).
     - Bench: full DISP load in four packets, checked through the output.
   * - R12
     - The plan let lines and packets start at most once every 544 cam
       cycles at either grade. The 125 MHz grade serves a camera that starts
       a line every 535.7 cam cycles, and the required rate there (1,088 core
       cycles) is 522.2 cam cycles, so the rule forbade the grade's purpose
       and the bench never sent lines closer than 544.
     - high
     - The rule is 1,088 core periods rounded to the nearest cam cycle: 544
       at 120 MHz and 522 at 125 MHz. Rounded up (523, 1,089.5 core
       cycles), the sustained line interval would read 1,090 and miss the
       1,088 of the requirement. The design needed no change.
     - Bench: every full-rate spacing follows the core period, and the
       ``grade125`` run sends lines and packets back to back at 522 with an
       8.0 ns core clock; cam unit test at 522.
   * - R13
     - At the end of a frame, ``bin_ready`` low for 300 core cycles while the
       first of the last two lines is read delays its half's release past the
       start of a DISP packet sent at the minimum spacing. The packet found
       no free half and was dropped silently, and the next frame ran with a
       partly old phasor table.
     - high
     - The interface allows ``bin_ready`` low for at most 64 core cycles in
       the 2,176 before a start. A dropped packet of any kind now stops
       every line at the writer until a ``RESUME`` command, so a stale table
       never gives bins.
     - Bench: a 64-cycle stall at the worst place keeps the packet, a
       300-cycle stall drops it and the lines after it until the reload and
       ``RESUME``; malformed packets in the ``packets`` run; cam unit test for
       each kind of drop.
   * - R14
     - A reset asserted just before a clock edge cleared the flops behind
       the SRAM address, data and enable pins at once, so the pins changed
       inside the macro's setup and hold window during a PHASE or DISP
       access or a bank write. The tables and a taken bank half, promised to
       survive a reset, could be disturbed, and recovery and removal checks
       time only the release.
     - high
     - Each reset is synchronized on assertion too. The second synchronizer
       stage disables the domain's SRAM ports, and the third resets the
       logic one cycle later.
     - Reset unit test (``tests/units/reset``): 20 resets of each domain off
       both clocks' edges, checking at every macro port that no enable pin
       changes off an edge and no address or data pin changes while the port
       is enabled. It fails on the previous RTL (222 pin changes off an edge).
   * - R15
     - A one-register packet changing ``ZERO_BINS``, sent at the minimum
       spacing after a frame's last line, is applied as that line leaves
       dispersion, before the line's first flag reaches log magnitude. A
       shadow copied there would take the new count for the old line.
     - medium
     - Already handled by the design: the count travels in the line's
       information word, captured when the reader starts the line.
     - Bench ``registers`` run: ``ZERO_BINS`` and ``MEAN_ENABLE`` packets at
       the minimum spacing, both lines checked; the run fails on a copy of
       the RTL that takes the count from the live register.
   * - R16
     - The mutant ``u_cam_reset.access_en`` stuck at 1 survived, and was
       called invisible to any zero-delay simulation. The pin hazard needs
       the reset tree's delays, but the stated order (ports disabled in the
       cycle before the logic behind their pins is reset) is visible at
       the macro pins at zero delay, and no test looked at it.
     - medium
     - No design change. The reset unit test checks the order itself.
     - Reset unit test: just before the third edge that samples a reset,
       every port of that domain must have its enables low, and every port
       must be in use at some reset. It fails with ``+force_access_on=cam``
       or ``core`` (31 and 155 faults) while the pin-edge check passes.
       Sign-off's mutants run it as an extra bench and catch the mutant
       (29 of 30). A release run counts only the main bench, where the
       mutant still survives.
   * - R17
     - The rule of at most 64 stall cycles in the 2,176 before a start was
       tested only with four equal, evenly spaced stalls, and just past the
       limit either outcome passed, so an uneven stall from a DMA engine, or
       a table used half loaded, would have gone unseen.
     - medium
     - No design change. The bench counts the stall cycles before each
       such start and checks the outcome on both sides of the limit.
     - Bench ``stalls``: one 64-cycle stall ending just before the packet,
       64 single-cycle stalls and four seeded random splits, each before a
       DISP or PHASE packet at the minimum spacing, all kept. Bench
       ``stall_long``: six cases past the limit, where the lines behind the
       packet must all run on the new table or all be missing until
       ``RESUME``. ``grade125`` repeats both kinds at 8.0 ns. All pass.
   * - R18
     - A cam register packet cut by the rise of ``cam_frame_valid`` was not
       tested, and the interface did not say what happens to the frame that
       rises.
     - low
     - The interface states it: the burst stays a packet and is dropped
       whatever its target, its registers and commands are not applied, and
       every line of that frame is dropped until a later ``RESUME``. The
       design already behaved so.
     - Bench ``packets``: a BG_STEP, ``RESEED`` and ``RESUME`` packet and a
       ``RESUME`` packet, each cut by the rise, with empty frames after
       them, and a packet with the rise in the next cycle, which is kept.
       All pass, and the model's cut and boundary cases each failed on a
       wrong model.
   * - R19
     - The two grades of release 1.0 had equal DEFs (80501db6) but
       different GDS sums, and a rebuild gave a third: the GDS writer
       stamped the time of writing into the library header, so no rebuild
       repeated the hand-off sums.
     - low
     - The GDS is written without time stamps. The SPEFs still carry the
       extractor's ``*DATE`` line, which the integration notes name.
     - The release 1.0 DEF written to GDS twice gave one sum (1169c19b).
       In runs r13 and r14 both grades' GDS files, written from equal DEFs,
       have one sum, and the rebuild of release 1.1 from a clean clone gave
       the sum of r14 (run r15).
   * - R20
     - Not a fault. Sign-off's split of release 1.0's 100.2 mW (SRAMs
       36.9, sequential 41.0, clock tree 12.8, combinational 9.5) pointed
       at the FFT's flop delays, 3,810 flops shifting on every advance.
       Summed by part, they draw 29.1 mW with their share of the tree, 29%
       of the block.
     - note
     - The delays of 4 words and more become gated rings (release 1.1),
       with both grades signed off again.
     - Run r11 (power by part of release 1.0), runs r13 and r14 (the same
       table after the change: 10.7 mW for the delays, 81.7 mW for the
       block).
   * - R21
     - The plan gave the delay words as 28 bits in one place and 30 in
       another, and said nothing of stale flags in a ring after a core
       reset in mid-line: words flagged valid, one of them with the
       ``first`` flag, would reach the FIFO as a line if they came out
       unmasked.
     - medium
     - One word format of 30 bits in the specification. The flags of every
       ring word and of the output register are reset.
     - Delay unit testbench: six mid-line core resets with the delays full
       of valid words, and an access in the first cycle after each, count
       888 words leaving with no flag set before they were written again;
       it failed on copies without the word or output flag reset. The
       locked ``core_reset`` run passes as it is.
   * - R22
     - The select trees, gates and write-bus buffers add cells inside the
       fixed outline, so the utilization rises from 55.3% towards 58%, near
       or past the floorplan check's band of 54% +- 3 points.
     - medium
     - AND-OR select on the one-hot pointer, rings only from 4 words. The
       outline and the band stay as they are.
     - Trial rings counted before the change (run r12, 3,470 more cells at
       synthesis). The placed utilization is 56.8%, inside the band (runs
       r13 and r14). Sign-off's routed count, with the trees and repair, is
       58.1%.
   * - R23
     - The first estimate of 25 mW counted power that the rings keep: the
       write bus still reaches every word's D pin, the gates take every
       clock edge and the select lines toggle.
     - low
     - The threshold depth comes from trial rings measured on the
       workload's stream, not from the shift registers' power alone.
     - Run r12: rings save 38% at 4 words and lose 4% at 2, so the
       threshold is 4. Runs r13 and r14 give the saving on the layout, 18.5
       mW (100.2 to 81.7 mW).
   * - R24
     - A rise of ``cam_line_valid`` or ``cam_frame_valid`` first sampled
       on the edge after the cam logic leaves reset is lost, because
       ``line_in`` and ``frame_in`` reset to 1 with ``line_prev`` and
       ``frame_prev``. A packet whose header is sampled there is neither
       applied nor reported as dropped, and a frame that rises there loses
       every line, background update included. The locked bench's packet
       after a cam reset is sent while the logic is still held, so it can't
       see the loss.
     - medium
     - The two input registers sample the pins through the reset, and
       only the previous-value registers reset to 1 (release 1.2). Made as
       a metal ECO on release 1.1's routed database: ``RESET_B`` of both
       flops to a tie-high net, and each data inverter moved to the flop's
       output.
     - The directed test ``tests/units/reset/release_edge_tb.sv`` (a packet
       and a frame rise on R + 1, a level high at R, a rise on R + 2, and a
       core reset alone, in both modes) and the patched ``reset_release``
       run. Both fail on release 1.1's RTL and pass on the patched RTL
       (run r16). Sign-off runs the patched ``reset_release`` run on the
       fixed grades' netlists (run r17), and the directed test on the RTL
       only.
   * - R25
     - A cam reset loses a core register or table packet that was written
       whole and offered but not yet taken. Line L0 streams from half 0, a
       packet setting ``ZERO_BINS`` to 40 is written to half 1 and offered,
       and waits for the pipeline to go idle. A cam reset 100 cam cycles
       after its last word clears ``full``, the reader never sees the half
       again, no dropped-packet state is entered, and the next frame's line
       starts with ``ZERO_BINS`` 8. With a DISP packet among four, the next
       frame runs on a mixed table.
     - medium
     - The reader takes a packet half as soon as it sees it offered and
       reads it later, so a taken packet is read whole (release 1.3, a
       functional ECO on release 1.2's routed database). The few cycles
       before the take are stated in the interface as part of a packet cut
       by a cam reset, with the sender's rule.
     - ``tests/units/reader/packet_reset_tb.sv``: the case above, the DISP
       load in four packets, two packets waiting at once, core resets while
       a packet is taken or being read, and a sweep of the cam reset over
       every cycle from the packet's last word past the end of its read, in
       both modes. It fails on release 1.2's RTL with 37 errors in each
       mode and passes on the patched RTL (run r19). ``make
       test-eco2-netlist`` runs it on both fixed grades' routed netlists
       with the kit's cell models, where it passes, and on release 1.2's,
       where it fails with the same 37 errors (run r21).
   * - R26
     - Leaving test mode was not specified. If ``test_mode`` falls within
       three edges of a reset released in test mode, the synchronizer still
       holds the reset, and the domain goes back into reset.
     - low
     - The interface states how test mode is left (resets held while
       ``test_mode`` falls) and what the logic does otherwise.
     - None. No tester sequence lowers ``test_mode`` that soon after a
       release, and the stated sequence is not simulated.
   * - R27
     - Synthesis of release 1.2's patched RTL warns that runs from power-up
       can give an unknown where the RTL has a value, at the BG SRAM's read
       enables (``B_MEN``, ``B_REN``), chosen by ``u_cam_ingest``'s burst
       state, which the unreset ``line_in`` reaches. The base's synthesis
       gives no such warning, and no run record mentioned it.
     - low
     - None needed. With ``cam_clk`` running during the reset, as the
       interface requires, ``line_in`` and ``frame_in`` load the pins on
       every edge, and from the second edge that samples the reset low the
       BG ports are disabled or the logic behind them is held in reset.
       The unknown reaches an enabled port only when the valids are
       undriven at the edge that releases the logic, or in test mode with
       no clock edge before the release. The interface now asks for the
       valids to be driven from that edge.
     - ``tests/units/reset/bg_power_up_tb.sv`` powers up from unknown with
       the valids high across the release and fails on an unknown BG pin
       while its port is enabled. It passes on releases 1.1 to 1.3 in both
       modes, and fails with the port enable forced on and with the valids
       undriven through the release (run r19).
   * - R28
     - Once a taken packet outlives a cam reset, ordering the reader's
       candidates by sequence breaks, because the reset restarts the
       writer's count. L0 in half 0 (sequence 0) streams, packet P in half 1
       (sequence 1) is taken, ``bin_ready`` is held low past the stall rule
       so P stays unread, a cam reset comes, and line L2 is offered in half
       0 with sequence 0. By sequence L2 runs first, without P's value, and
       a packet Q to the same register sent after the reset would be
       overwritten by the older P.
     - medium
     - The reader orders candidates by arrival, with one register of the
       older half, and uses the sequence numbers only when both halves
       arrive in one cycle. Found on the plan, fixed in the same ECO.
     - ``packet_reset_tb.sv``, the case above and the same with Q: fails
       on release 1.2's RTL and passes on the patched RTL (run r19).
   * - R29
     - A packet sent while the core is held in reset is lost to a cam reset
       that comes before the core's release. With ``core_rst_n`` low, a
       packet setting ZERO_BINS to 128 is written and offered, but the
       reader, in reset, can't take it. ``cam_rst_n`` falls 20 cam cycles
       after its last word and clears the offer, ``core_rst_n`` is
       released, and the next frame runs with ZERO_BINS 8, with no
       dropped-packet state. Release 1.3's interface said that such a packet
       is kept from 6 cam cycles on and taken after the core reset.
     - medium
     - The interface states that the take needs the core out of reset,
       gives the core edge from which the offer is sampled after the
       release, and asks the sender to send the core configuration starting
       at least 2,176 core cycles after ``core_rst_n`` is released, or to
       resend it after any cam reset that came while the core was held. The
       hardware is unchanged.
     - ``packet_reset_tb.sv``: the case above in both modes, the same with
       the core released before the cam reset, and a sweep of the cam reset
       across the core's release in thirds of a cam cycle, at both grades.
       Judged by release 1.3's statements (``+rules=r13``) the case fails
       (run r22).
   * - R30
     - The loss window of a packet at a cam reset was stated in whole cam
       cycles from the last word on the pins (lost at 5 or fewer, kept from
       6 in functional mode, 7 and 8 in test mode), which holds only at the
       one phase of the fall that the directed test used. A fall 0.55 of a
       cycle after the pins change keeps the packet at 5 counted cycles in
       functional mode, and in test mode a fall counted as 7 keeps it.
     - low
     - The interface counts the window in edges, from the edge that samples
       the last word to the first edge that samples ``cam_rst_n`` low: lost
       up to 5 and kept from 6 in functional mode, lost up to 7, either at
       8 and kept from 9 in test mode.
     - ``packet_reset_tb.sv`` sweeps the fall at five phases of the cycle
       (0.05 to 0.95 after an edge) for n = 3 to 11 in both modes at both
       grades, and judges the long sweep by edges. Judged by release 1.3's
       statements it fails at phases 0.05 and 0.25 (run r22).
   * - R31
     - A core reset that reaches the reader within about two core cycles
       after it takes a packet can leave the writer's offer standing, since
       no cam edge has yet sampled the take, so the packet is taken again
       after the release and applied. Release 1.3's interface said that a
       core reset loses every packet taken but not yet read.
     - low
     - The interface states that a packet taken less than one ``cam_clk``
       cycle before the core reset reaches the reader may be lost or kept,
       which the sender's rule after a core reset covers.
     - ``packet_reset_tb.sv`` places the core reset from two core cycles
       before the take to five after it, in both modes at both grades, and
       accepts either outcome only inside the stated band. Judged by
       release 1.3's statements it fails at one or two points in each run
       (run r22).
