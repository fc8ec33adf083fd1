include = ["signoff/kauai_dpd_1125.limits.toml", "signoff/kauai_dpd.power.toml"]
design = "$build/g1125/design.json"

# Build folder, which -D build=... moves
[vars]
build = "build"

# The grade's top, synthesized from release 1.1's RTL at the grade's period
[files]
synth = "$build/g1125/kauai_dpd/1_synth.v"
odb = "$build/g1125/kauai_dpd/6_final.odb"
gds = "$build/g1125/kauai_dpd/6_final.gds"

# Own register-file models with write masks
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
sdc = ["constraints/kauai_dpd_1125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kauai_dpd_shift.sdc"]

# SCAN INSERTION
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after global placement, and scan_en is low in functional operation"

# LONGEST CROSSING BOUND
# A crossing is bounded by one period of its destination clock, and apb_clk has the
# longest period.
[timing]
max_delay_ns = 10.0

# PORT BUDGETS
# Scan ports are the project's. In functional mode they carry nothing and are timed like
# a lane's north-edge ports (half of the period, less 100 ps of strip buffers), apart
# from chain 19, which holds the apb_clk registers and is timed like the APB pins, and
# the top's chains 16 to 18, which start and end in the tower far from their ports.
[[timing.port]]
name = ["scan_in[19]"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out[19]"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in[16]", "scan_in[17]", "scan_in[18]"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.344]

[[timing.port]]
name = ["scan_out[16]", "scan_out[17]", "scan_out[18]"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.344]

# In shift the tester drives and strobes every data pin within 4 ns of its 10 ns cycle.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "obs_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["cmd_req", "acc_req"]
modes = ["func"]
reason = "four-phase command and access requests from apb_clk into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["cmd_ack", "acc_ack", "core_busy", "core_ready"]
modes = ["func"]
reason = "acknowledges and core status levels from core_clk into apb_clk, and core_ready into obs_clk"

[[crossing]]
scheme = "synchroniser"
from = ["cap_arm", "align_marker"]
modes = ["func"]
reason = "capture arm level and the count marker from core_clk into obs_clk"

[[crossing]]
scheme = "synchroniser"
from = ["obs_aligned", "obs_done"]
modes = ["func"]
reason = "alignment and done levels from obs_clk into core_clk"

[[crossing]]
scheme = "qualified"
from = ["cmd_op", "cmd_lane", "cmd_step", "cmd_slot", "cmd_offset", "cmd_phase", "cmd_negate", "cmd_load_addr", "cmd_load_data"]
modes = ["func"]
reason = "command arguments, held by apb_clk from request to acknowledge and taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["acc_addr", "acc_wdata", "acc_write", "acc_seg"]
modes = ["func"]
reason = "access address, data and direction, held by apb_clk from request to acknowledge and taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["cmd_error", "acc_rdata"]
modes = ["func"]
reason = "command error and read data, held by core_clk while the acknowledge is high and taken after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["cap_start"]
modes = ["func"]
reason = "capture start count, held by core_clk while cap_arm is high and taken after the synchronized arm"

# The lanes' pins are seen once the top reads the lanes' Liberty views.
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.tload_ack", "u_lane*.status_underflow"]
modes = ["func"]
reason = "each lane's table-load acknowledge and underflow level from its lane_clk into a two-flop core_clk synchronizer"

[[crossing]]
scheme = "other"
from = ["tload_req", "tload_addr", "tload_data", "core_rst_sync_n"]
to = ["u_lane*.tload_req", "u_lane*.tload_addr", "u_lane*.tload_data", "u_lane*.core_rst_n"]
modes = ["func"]
reason = "the table-load request and the synchronized core reset meet two-flop synchronizers inside the lanes, and the held address and data are taken after them, which the lane's own run checks"

[[crossing]]
scheme = "other"
from = ["lane_rst_n*"]
to = ["u_lane*.lane_rst_n"]
modes = ["func"]
reason = "each lane reset port only passes to its lane, whose own run checks the reset synchronizer there"

# Scan ports carry nothing in functional operation. A chain's first or last register may sit on
# another clock than the core_clk on which its port is timed, inside a lane or the top's obs_clk
# logic, and the shift mode times every chain on one scan clock.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan-in ports feed the lanes' chains, whose first register may be a lane_clk register; scan_en is low in functional operation"

[[crossing]]
scheme = "other"
from = ["u_lane*.scan_out", "u_obs_capture.mon_valid_q"]
to = ["scan_out"]
modes = ["func"]
reason = "a chain may end on a lane_clk or obs_clk register while its scan-out port is timed on core_clk; scan_en is low in functional operation"

# The APB byte address's two low bits are ignored, as doc/interface.rst states.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words on a byte address, so bits [1:0] are not decoded"

# Lane partition: views of the routed lane
[[macro]]
name = "dpd_lane"
lef = "$build/g1125/dpd_lane/dpd_lane.lef"
gds = "$build/g1125/dpd_lane/6_final.gds"
lib = { slow = "$build/g1125/dpd_lane/dpd_lane_SS.lib", typical = "$build/g1125/dpd_lane/dpd_lane_TT.lib", fast = "$build/g1125/dpd_lane/dpd_lane_FF.lib" }

# POWER WINDOW
# Power is averaged over the workload run's window, in which all four lanes stream while one lane
# is captured and adapted, and not over the table loading ahead of it. The run prints both ends.
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"
