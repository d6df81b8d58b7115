include = "signoff/wqe_engine.limits.toml"
name = "wqe_engine-eco1"
design = "eco/eco1/design.json"

# release 1.0's layout with ECO 1: the patched copy, resynthesized, and the ECO stage's
# database; -D stage=route judges the routed one while working
[vars]
stage = "final"

[files]
synth = "build/eco1/synth/wqe_engine.v"
odb = "build/eco1/$stage/wqe_engine.odb"
gds = "build/eco1/final/wqe_engine.gds"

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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
reason = "BIST results stay stable after a run ends; the register side copies them on the synchronized done level"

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

# Release 1.0's final layout, of which the ECO keeps every cell in place
[frozen]
start = "build/flow/final/wqe_engine.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 is an all-layer change on release 1.0's signed-off layout, placed twice at the NIC top; the cells under except are the gates of the four counters' and the ID's old next-state logic, which the new cones replace and the stage sweeps once nothing reads them"
# removed cells: written by scripts/eco1_except.py from the ECO stage's cones.json
except = [
  "_49207_",
  "_49208_",
  "_51424_",
  "_68379_",
  "_68380_",
  "_68381_",
  "_68382_",
  "_68383_",
  "_68384_",
  "_68385_",
  "_68386_",
  "_68387_",
  "_68388_",
  "_68389_",
  "_68390_",
  "_68391_",
  "_68392_",
  "_68393_",
  "_68394_",
  "_68395_",
  "_68396_",
  "_68397_",
  "_68398_",
  "_68399_",
  "_68400_",
  "_68401_",
  "_68402_",
  "_68403_",
  "_68404_",
  "_68405_",
  "_68406_",
  "_68407_",
  "_68408_",
  "_68409_",
  "_68410_",
  "_68411_",
  "_68412_",
  "_68413_",
  "_68414_",
  "_68415_",
  "_68416_",
  "_68417_",
  "_68418_",
  "_68419_",
  "_68420_",
  "_68421_",
  "_68422_",
  "_68423_",
  "_68424_",
  "_68425_",
  "_68426_",
  "_68427_",
  "_68428_",
  "_68429_",
  "_68430_",
  "_68431_",
  "_68432_",
  "_68433_",
  "_68434_",
  "_68435_",
  "_68436_",
  "_68437_",
  "_68438_",
  "_68439_",
  "_68440_",
  "_68441_",
  "_68442_",
  "_68443_",
  "_68444_",
  "_68445_",
  "_68446_",
  "_68447_",
  "_68448_",
  "_68449_",
  "_68450_",
  "_68451_",
  "_68452_",
  "_68453_",
  "_68454_",
  "_68455_",
  "_68456_",
  "_68457_",
  "_68458_",
  "_68459_",
  "_68460_",
  "_68461_",
  "_68462_",
  "_68463_",
  "_68464_",
  "_68465_",
  "_68466_",
  "_68467_",
  "_68468_",
  "_68469_",
  "_68470_",
  "_68471_",
  "_68472_",
  "_68473_",
  "_68474_",
  "_68475_",
  "_68476_",
  "_68477_",
  "_68478_",
  "_68479_",
  "_68480_",
  "_68481_",
  "_68482_",
  "_68483_",
  "_68484_",
  "_68485_",
  "_68486_",
  "_68487_",
  "_68488_",
  "_68489_",
  "_68490_",
  "_68491_",
  "_68492_",
  "_68493_",
  "_68494_",
  "_68495_",
  "_68496_",
  "_68497_",
  "_68498_",
  "_68499_",
  "_68500_",
  "_68501_",
  "_68502_",
  "_68503_",
  "_68504_",
  "_68505_",
  "_68506_",
  "_68507_",
  "_68508_",
  "_68509_",
  "_68510_",
  "_68511_",
  "_68512_",
  "_68513_",
  "_68514_",
  "_68515_",
  "_76078_",
  "_76079_",
  "_76080_",
  "_76081_",
  "_76082_",
  "_81547_",
  "_81548_",
  "_81549_",
  "_81550_",
  "_81551_",
  "_81552_",
  "_81553_",
  "_81554_",
  "_81555_",
  "_81556_",
  "_81557_",
  "_81558_",
  "_81559_",
  "_81560_",
  "_81561_",
  "_81562_",
  "_81563_",
  "_81564_",
  "_81565_",
  "_81566_",
  "_81567_",
  "_81568_",
  "_81569_",
  "_81570_",
  "_81571_",
  "_81572_",
  "_81573_",
  "_81574_",
  "_81575_",
  "_81576_",
  "_81577_",
  "_81578_",
  "_81579_",
  "_81580_",
  "_81581_",
  "_81582_",
  "_81583_",
  "_81584_",
  "_81585_",
  "_81586_",
  "_81587_",
  "_81588_",
  "_81589_",
  "_81590_",
  "_81591_",
  "_81592_",
  "_81593_",
  "_81594_",
  "_81595_",
  "_81596_",
  "_81597_",
  "_81598_",
  "_81599_",
  "_82515_",
  "_82516_",
  "_82519_",
  "_82520_",
  "_82521_",
  "_82524_",
  "_82525_",
  "_82526_",
  "_82527_",
  "_82529_",
  "_82530_",
  "_82531_",
  "_82532_",
  "_82533_",
  "_82534_",
  "_82537_",
  "_82538_",
  "_82543_",
  "_82544_",
  "_82545_",
  "_82547_",
  "_82548_",
  "_82549_",
  "_82550_",
  "_82551_",
  "_82552_",
  "_82553_",
  "_82554_",
  "_82555_",
  "_82556_",
  "_82557_",
  "_85376_",
  "place4620",
  "place4653",
  "place4663",
  "place4892",
  "place4893",
  "place4894"
]
# end of removed cells

# Size of the change, bounded by the resynthesized cone of the 66 changed registers
# (runs/016-eco1.rst): the copy adds at most the cone's 328 gates, and the patch changes
# the pins of 469 nets, to which the router may add one neighbour each
[[goal]]
figure = "cells_added"
max = 328

[[goal]]
figure = "nets_rerouted"
max = 938

# Hand-off views of the ECO, compared with the ones make eco1-views builds
[[rebuilt]]
committed = "views/eco1/wqe_engine_*.lib"
built = "build/eco1/views/wqe_engine_*.lib"

[[rebuilt]]
committed = "views/eco1/wqe_engine_*.sdc"
built = "build/eco1/views/wqe_engine_*.sdc"
