# A-scan block, release 1.2, 125 MHz grade: the timing round on the fixed database

include = "signoff/ascan.limits.toml"
design = "signoff/ascan125_eco1.design.json"

[files]
# the patched RTL, synthesized alone, is the reference for equivalence
synth = "build/eco1/synth/synth.v"
def = "build/ascan125_eco1/layout/final.def"
gds = "build/ascan125_eco1/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.0" }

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
reason = "descriptors are written before full[h] rises and held until taken[h] is seen"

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

# a rise on the first edge after each reset, and the boundary cases around it
[[extra_bench]]
top = "release_edge_tb"
files = ["tests/units/reset/release_edge_tb.sv"]
plusargs = ["+mode=func", "+mode=test"]

# coverage exclusions
[[coverage.exclude]]
module = "fft_twiddle"
text = ["default: entry = '0;"]
reason = "the octant fold limits step to 0 through 128, and each of those codes has its own case item, so no index reaches the default"

# Every edit of this release is made on release 1.1's routed database: the
# metal fix of the two input registers of the valids, then the grade's timing
# round, which may resize, add and move cells but adds no flop and keeps the
# ports, pins, outline and clock trees. The registers that read the valids
# are listed too, because the start held the valids inverted.
[frozen]
start = "build/ascan/layout/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "base_layers"]
except = [
  "u_cam_ingest.line_*", "u_cam_ingest.frame_*", "u_cam_ingest.lines_enabled", "u_cam_ingest.burst_*",
  "u_cam_ingest.packet_*", "u_cam_ingest.out_*", "u_cam_ingest.tag_count*", "u_cam_ingest.bg_step*",
  "u_cam_ingest.step_*", "u_cam_ingest.reseed*", "u_cam_ingest.resume*",
]
reason = "the late fix of the first edge after a cam reset (R24), made in metal and vias on the routed database that make rebuilds from release 1.1: line_in and frame_in lose their reset (RESET_B to a tie-high net) and now hold the valids in their own polarity (each data inverter moved to the flop output), so that they pair with the patched RTL in equivalence; the other registers listed are those of cam_ingest that read the two valids, whose logic compares as changed against the start only because the start held the valids inverted"
# the grade's own target
[[goal]]
figure = "period_ns"
max = 8.0
