include = "signoff/dpd_lane_1125.limits.toml"
design = "$build/g1125/designs/dpd_lane.json"

# Build folder, which -D build=... moves
[vars]
build = "build"

[files]
synth = "$build/g1125/dpd_lane/1_synth.v"
odb = "$build/g1125/dpd_lane/6_final.odb"
gds = "$build/g1125/dpd_lane/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dpd_lane_1125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_lane_shift.sdc"]

# CROSSINGS
# Synthesis names a register after one of the nets that it drives, so the FIFO pointers
# and the synchronized lane reset are found by pattern and by their synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.*gray*"]
to = ["u_fifo.u_write_gray_sync.stage1", "u_fifo.u_read_gray_sync.stage1"]
modes = ["func"]
reason = "FIFO pointers cross in Gray code, one bit changing a word, into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.memory"]
modes = ["func"]
reason = "a FIFO word is read only after the synchronized write pointer has passed it, and stays unchanged until the synchronized read pointer frees it"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_fifo.u_core_rst_sync.stage1"]
modes = ["func"]
reason = "the core reset is passed to the FIFO's read side through a two-flop synchronizer, so both sides hold together"

[[crossing]]
scheme = "synchroniser"
from = ["*lane_rst_n"]
to = ["u_fifo.u_lane_rst_sync.stage1"]
modes = ["func"]
reason = "the synchronized lane reset is passed to the FIFO's write side through a two-flop synchronizer, so both sides hold together"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "asynchronous reset port into the lane_clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["tload_req"]
modes = ["func"]
reason = "four-phase table-load request from a core_clk register of the top"

[[crossing]]
scheme = "qualified"
from = ["tload_addr", "tload_data"]
modes = ["func"]
reason = "the top holds the address and data from request to acknowledge, and they are taken on the rise of the synchronized request"

[[crossing]]
scheme = "other"
from = ["dac_code"]
to = ["scan_out"]
modes = ["func"]
reason = "a chain may end on a lane_clk register while its scan_out port is timed on core_clk; scan_out carries nothing in functional operation, and the shift mode times the chains on one scan clock"

# LONGEST CROSSING BOUND
# A crossing is bounded by one period of its destination clock, and both lane clocks
# run at 1125 MHz.
[timing]
max_delay_ns = 0.888889

# PORT BUDGETS
# The lane's budgets follow from the grade's. A host input arrives 401 ps after the top's
# mean core_clk arrival, plus about 100 ps for the north strip's port buffer and wire.
# A DAC code has 354 ps outside the top, plus about 100 ps for the south strip's output
# buffer and wire. Ports that meet top logic leave half of the period on each side, apart
# from core_rst_n, whose partition budget gives the top 420 ps.
[[timing.port]]
name = ["sym_in*", "sym_valid"]
modes = ["func"]
input_ns = [0.0, 0.501]

[[timing.port]]
name = ["dac_code*"]
modes = ["func"]
output_ns = [0.0, 0.454]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["cap_slot*", "tload_req", "tload_addr*", "tload_data*", "lane_rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.444444]

[[timing.port]]
name = ["cap_window*", "cap_valid", "status_*", "tload_ack", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.444444]

# The tester's 4 ns at the top's pins, with the top's port buffers, fit in half of the
# 10 ns shift cycle.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN INSERTION
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after global placement, and scan_en is low in functional operation"
