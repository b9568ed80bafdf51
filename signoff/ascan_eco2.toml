# A-scan block, release 1.3: packets taken as soon as they are offered

include = "signoff/ascan.limits.toml"
design = "signoff/ascan_eco2.design.json"

[files]
# Release 1.2's synthesis with the reader's cones from the synthesis of the
# patched RTL is the reference for equivalence (make eco2-reference), since a
# fresh synthesis rebuilds the FFT's multipliers in another form than the
# routed base's, which the check can't decide.
synth = "build/eco2/reference/synth.v"
def = "build/ascan_eco2/layout/final.def"
gds = "build/ascan_eco2/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports that the locked limits leave to the implementation
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_pct = [0.0, 25.0]
load_ff = 20.0

[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# resets: three-stage synchronizers in functional mode
[[crossing]]
scheme = "reset"
from = ["cam_rst_n", "core_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["cam_rst_n", "core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives the resets"

# half handshake flags
[[crossing]]
scheme = "synchroniser"
from = ["u_line_writer.full"]
reason = "full[h] is synchronized on core_clk by sync_2ff in line_reader"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_reader.taken"]
reason = "taken[h] is synchronized on cam_clk by sync_2ff in line_writer"

# data held across the handshake
[[crossing]]
scheme = "qualified"
from = ["u_line_writer.desc_packet", "u_line_writer.desc_sum", "u_line_writer.desc_tag", "u_line_writer.desc_seq"]
reason = "descriptors are written before full[h] rises and are not written again until the writer sees taken[h] fall, so they are stable while the reader reads them"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# reset order at every SRAM port, with the reset unit bench
[[extra_bench]]
top = "reset_tb"
files = ["tests/units/reset/sram_pin_check.sv", "tests/units/reset/reset_tb.sv"]
plusargs = ["+resets=20"]

# a rise on the first edge after each reset, and the boundary cases around
# it, with the start rule kept across each cam reset (eco/release_edge.patch)
[[extra_bench]]
top = "release_edge_tb"
files = ["build/eco2/src/tests/units/reset/release_edge_tb.sv"]
plusargs = ["+mode=func", "+mode=test"]

# packets taken ahead of their reads, across cam and core resets
[[extra_bench]]
top = "packet_reset_tb"
files = ["tests/units/reader/packet_reset_tb.sv"]
plusargs = ["+mode=func", "+mode=test"]

# Faults planted in release 1.3's new reader logic and at the bin port's
# reset, each in the patched copy of the RTL (tests/faults/faults.py lists
# them). Most fail the top-level bench. Three fail only the packet-reset
# test, which the bench check doesn't run, and a take that ignores taken
# reads a packet twice but changes no port, so the reader's unit test
# catches it. The five reader faults that change no output at all, and two
# mutants of sign-off's draw that survive every bench, are proved equal
# instead (make proofs, tests/formal/).
[[fault]]
name = "reader_held0_never_set"
build = "python3 tests/faults/faults.py plant reader_held0_never_set"
fails = "bench"

[[fault]]
name = "reader_held_not_cleared"
build = "python3 tests/faults/faults.py plant reader_held_not_cleared"
fails = "bench"

[[fault]]
name = "reader_take_any_half"
build = "python3 tests/faults/faults.py plant reader_take_any_half"
fails = "bench"

[[fault]]
name = "reader_take_unoffered"
build = "python3 tests/faults/faults.py plant reader_take_unoffered"
fails = "bench"

[[fault]]
name = "reader_seen_stuck_0"
build = "python3 tests/faults/faults.py plant reader_seen_stuck_0"
command = "make packet-runs"
says = "applied after the one sent after it"

[[fault]]
name = "reader_seen_stuck_1"
build = "python3 tests/faults/faults.py plant reader_seen_stuck_1"
fails = "bench"

[[fault]]
name = "reader_older_stuck"
build = "python3 tests/faults/faults.py plant reader_older_stuck"
command = "make packet-runs"
says = "the new line ran on the old ZERO_BINS"

[[fault]]
name = "reader_sequence_inverted"
build = "python3 tests/faults/faults.py plant reader_sequence_inverted"
fails = "bench"

[[fault]]
name = "reader_start_unheld"
build = "python3 tests/faults/faults.py plant reader_start_unheld"
fails = "bench"

[[fault]]
name = "reader_take_no_taken"
build = "python3 tests/faults/faults.py plant reader_take_no_taken"
fails = "bench"

[[fault]]
name = "reader_older_one_candidate"
build = "python3 tests/faults/faults.py plant reader_older_one_candidate"
fails = "bench"

[[fault]]
name = "reader_candidate_unheld"
build = "python3 tests/faults/faults.py plant reader_candidate_unheld"
fails = "bench"

[[fault]]
name = "reader_older_both_only"
build = "python3 tests/faults/faults.py plant reader_older_both_only"
command = "make packet-runs"
says = "the new line ran on the old ZERO_BINS"

[[fault]]
name = "reader_held_other_half"
build = "python3 tests/faults/faults.py plant reader_held_other_half"
fails = "bench"

[[fault]]
name = "reader_single_pick_0"
build = "python3 tests/faults/faults.py plant reader_single_pick_0"
fails = "bench"

[[fault]]
name = "reader_take_twice"
build = "python3 tests/faults/faults.py plant reader_take_twice"
command = "make reader-runs"
says = "a second time after one take"

[[fault]]
name = "output_valid_unreset"
build = "python3 tests/faults/faults.py plant output_valid_unreset"
fails = "bench"

# coverage exclusions
[[coverage.exclude]]
module = "fft_twiddle"
text = ["default: entry = '0;"]
reason = "the octant fold limits step to 0 through 128, and each of those codes has its own case item, so no index reaches the default"

# Every edit of this release is made on release 1.1's routed database: the
# metal fix of release 1.2, then this release's cones. The registers of both
# fixes are listed under logic, with the two registers whose scan input now
# comes from a new flop, and the four new flops under the clock tree.
# Placement and base layers are left out, since the fix removes the gates of
# the old cones and puts its new cells where fill was; flow/eco2.tcl counts
# instead that no start cell moved or was resized (reports/eco2_figures.rpt).
[frozen]
start = "build/ascan/layout/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = [
  "u_cam_ingest.line_*", "u_cam_ingest.frame_*", "u_cam_ingest.lines_enabled", "u_cam_ingest.burst_*",
  "u_cam_ingest.packet_*", "u_cam_ingest.out_*", "u_cam_ingest.tag_count*", "u_cam_ingest.bg_step*",
  "u_cam_ingest.step_*", "u_cam_ingest.reseed*", "u_cam_ingest.resume*",
  "u_line_reader.taken*", "u_line_reader.streaming", "u_line_reader.slot*", "u_line_reader.stream_info*",
  "u_line_reader.gather_*", "u_line_reader.reading", "u_line_reader.read_word*", "u_line_reader.packet_half",
  "u_line_reader.packet_busy", "u_line_reader.packet_held*", "u_line_reader.older_half*", "u_line_reader.candidate_seen*",
  "u_line_reader.half_done[1]", "u_line_reader.held_data[91]",
]
reason = "two late fixes on the routed database that make rebuilds from release 1.1. Release 1.2 (R24), in metal: line_in and frame_in lose their reset and hold the valids in their own polarity, and the cam_ingest registers that read them compare as changed because the start held the valids inverted. Release 1.3 (R25, R28): the line reader takes a packet half as soon as it is offered and picks its candidates in order of arrival, which changes the next-state logic of the reader registers listed and adds four flops (packet_held, older_half, candidate_seen), each a scan flop on a core_clk leaf, stitched into its chain in front of half_done[1], held_data[91], read_word[6] and gather_oldest, whose scan inputs therefore change. The gates of the old cones are removed and the new cells go into free sites, so placement and base layers are not kept; no start cell moves or changes size"
