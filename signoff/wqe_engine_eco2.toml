include = "signoff/wqe_engine.limits.toml"
name = "wqe_engine-eco2"
design = "eco/eco2/design.json"

# ECO 2 laid out anew: the copy with ECO 1's and ECO 2's patches, through the release
# flow; -D stage=route judges the routed database while working
[vars]
stage = "final"

[files]
synth = "build/eco2/synth/wqe_engine.v"
odb = "build/eco2/$stage/wqe_engine.odb"
gds = "build/eco2/final/wqe_engine.gds"

# Project macro models: plain writes and unknown data on a cycle without a read
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/eco2/src/constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/shift.sdc"]

# Scan ports stand in the RTL and are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# Block-pin driver and load assumed at every port
[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

# BIST result pins on clk_reg
[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
output_ns = [0.0, 2.0]

# Scan shift keeps the functional budgets on the buses and 40% of the 10 ns period
# on the scan ports, so the tightest budget (the doorbell's) bounds every port there.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Doorbell bits outside the queue number and PI fields are ignored by definition
[[allow]]
what = "unread_input"
names = ["db_data[10]", "db_data[11]", "db_data[12]", "db_data[13]", "db_data[14]", "db_data[15]", "db_data[32]", "db_data[33]", "db_data[34]", "db_data[35]", "db_data[36]", "db_data[37]", "db_data[38]", "db_data[39]", "db_data[40]", "db_data[41]", "db_data[42]", "db_data[43]", "db_data[44]", "db_data[45]", "db_data[46]", "db_data[47]", "db_data[48]", "db_data[49]", "db_data[50]", "db_data[51]", "db_data[52]", "db_data[53]", "db_data[54]", "db_data[55]", "db_data[56]", "db_data[57]", "db_data[58]", "db_data[59]", "db_data[60]", "db_data[61]", "db_data[62]", "db_data[63]"]
reason = "the doorbell format reads only the queue number (bits 9:0) and the PI (bits 31:16)"

# Lockup latches where the scan chain passes between clk_core and clk_reg
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of one clock domain for half a cycle in scan shift"

# Clock-domain crossings between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_control.request", "u_control.ack", "u_control.mbist_finished", "u_control.results_copied"]
reason = "register-port request and acknowledge, and the BIST done and results-copied levels: single-bit levels into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_control.access_write", "u_control.access_addr", "u_control.access_wdata"]
reason = "held in clk_reg registers while the request is pending; the core captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.read_data"]
reason = "held by the core while its acknowledge is high; the register side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["front_results", "back_results"]
reason = "BIST results stay stable from the end of a run until the next run starts, through a core reset; the register side copies them on the synchronized done level"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
to = ["u_control.u_mbist_sync.first"]
modes = ["shift"]
reason = "mbist_en is asynchronous and enters clk_core through the two-flop synchronizer u_control.u_mbist_sync; func and mbist hold it constant, and shift, which holds no case analysis on scan_en, reaches its first flop through the scan mux"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "asserted asynchronously and released through each domain's reset synchronizer"

# Scan ports at 40% of the core period in the at-speed modes
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Release 1.0's ports, pins, pin order and outline, which ECO 1 kept and the new layout
# keeps, from release 1.0's floorplan
[frozen]
start = "build/flow/floorplan/wqe_engine.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the block is placed twice at the NIC top, whose floorplan and routing take its outline, pins and pin order as release 1.0 and 1.1 gave them"

# Hand-off views of ECO 2, compared with the ones make eco2-views builds
[[rebuilt]]
committed = "views/eco2/wqe_engine_*.lib"
built = "build/eco2/views/wqe_engine_*.lib"

[[rebuilt]]
committed = "views/eco2/wqe_engine_*.sdc"
built = "build/eco2/views/wqe_engine_*.sdc"
