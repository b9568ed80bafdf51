# A-scan block, 125 MHz grade: the timing ECO on the routed base

include = "signoff/ascan.limits.toml"
design = "signoff/ascan125.design.json"

[files]
synth = "build/ascan/synth/synth.v"
def = "build/ascan125/layout/final.def"
gds = "build/ascan125/layout/final.gds"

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

# coverage exclusions
[[coverage.exclude]]
module = "fft_twiddle"
text = ["default: entry = '0;"]
reason = "the octant fold limits step to 0 through 128, and each of those codes has its own case item, so no index reaches the default"

# The round may resize, add and move cells, but adds no flop, keeps the
# ports, pins and outline, and leaves the clock trees as they are.
[frozen]
start = "build/ascan/layout/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "a timing ECO of the frozen 120 MHz base, whose routed database make rebuilds"

# the grade's own target
[[goal]]
figure = "period_ns"
max = 8.0
