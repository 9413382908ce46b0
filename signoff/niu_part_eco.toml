# Release 1.2's ECO of the partition: the patched copy (make eco-route) on release 1.1's routed database
include = "signoff/niu_part.limits.toml"
design = "build/eco/design/niu_part.json"
patience = 3

[files]
synth = "build/eco/tree/build/synth/niu_part/netlist.v"
def = "build/eco/tree/build/niu_part/final.def"
gds = "build/eco/tree/build/niu_part/final.gds"

# The released database as DEF, rebuilt from the same scripts (the hash of
# its database is held to release 1.1's by make eco-base-hash)
[frozen]
start = "build/niu_part/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The 318 cells under except are the gates of the old next-state cones of the 111 registers of the
promotion count, which were left without loads once those registers' D pins moved to their new cones and were
removed by the change list (flow/eco_diff.py lists them in eco_list.txt). No other start cell may move or go."""
# Removed by the change list
except = ["_36761_", "_36762_", "_36763_", "_36764_", "_36765_", "_36766_", "_36767_", "_36768_", "_36770_",
  "_36771_", "_36772_", "_36773_", "_36774_", "_36775_", "_36776_", "_36777_", "_36778_", "_36779_",
  "_36780_", "_36781_", "_36782_", "_36783_", "_36784_", "_36785_", "_36786_", "_36787_", "_36788_",
  "_36789_", "_36790_", "_36791_", "_36792_", "_36793_", "_37251_", "_37252_", "_37253_", "_37254_",
  "_37255_", "_37256_", "_37257_", "_37258_", "_37259_", "_37260_", "_37261_", "_37262_", "_37263_",
  "_37264_", "_37265_", "_37266_", "_37267_", "_37268_", "_37269_", "_37270_", "_37271_", "_37272_",
  "_37273_", "_37274_", "_37275_", "_37276_", "_37277_", "_37278_", "_37279_", "_37280_", "_37281_",
  "_37282_", "_37283_", "_37284_", "_37285_", "_37286_", "_37287_", "_37288_", "_37289_", "_37290_",
  "_37291_", "_37292_", "_37293_", "_37294_", "_37295_", "_37296_", "_37297_", "_37298_", "_37299_",
  "_37300_", "_37301_", "_37302_", "_37303_", "_37304_", "_37305_", "_37306_", "_37307_", "_37308_",
  "_37309_", "_37310_", "_37311_", "_37312_", "_37313_", "_37314_", "_37315_", "_37316_", "_37413_",
  "_37414_", "_37415_", "_37416_", "_37417_", "_37418_", "_37419_", "_37420_", "_37421_", "_37422_",
  "_37423_", "_37424_", "_37425_", "_37426_", "_37427_", "_37428_", "_37429_", "_37430_", "_37431_",
  "_37432_", "_37433_", "_37434_", "_37435_", "_37436_", "_37437_", "_37438_", "_37439_", "_37440_",
  "_37441_", "_37442_", "_37443_", "_37444_", "_37445_", "_37446_", "_37447_", "_37448_", "_37449_",
  "_37450_", "_37451_", "_37452_", "_37453_", "_37454_", "_37455_", "_37456_", "_37457_", "_37458_",
  "_37459_", "_37460_", "_37461_", "_37462_", "_37463_", "_37464_", "_37465_", "_37466_", "_37467_",
  "_37468_", "_37469_", "_37470_", "_37471_", "_37472_", "_37473_", "_37474_", "_37475_", "_37476_",
  "_37477_", "_37478_", "_37479_", "_37480_", "_37481_", "_37482_", "_37483_", "_37484_", "_37485_",
  "_37486_", "_37487_", "_37488_", "_37489_", "_37490_", "_37491_", "_37492_", "_37493_", "_37494_",
  "_37495_", "_37496_", "_37497_", "_37498_", "_37499_", "_37500_", "_37501_", "_37502_", "_37503_",
  "_37504_", "_37505_", "_37506_", "_37507_", "_37508_", "_37509_", "_37510_", "_37511_", "_37512_",
  "_37514_", "_37515_", "_37516_", "_37517_", "_37518_", "_37519_", "_37520_", "_37521_", "_37522_",
  "_37523_", "_37524_", "_37525_", "_37526_", "_37527_", "_37528_", "_37529_", "_37530_", "_37531_",
  "_37532_", "_37533_", "_37534_", "_37535_", "_37536_", "_37537_", "_37538_", "_37539_", "_37540_",
  "_37541_", "_37542_", "_37543_", "_37544_", "_37545_", "_37546_", "_37547_", "_37548_", "_37549_",
  "_37550_", "_37551_", "_37552_", "_37553_", "_37554_", "_37555_", "_37556_", "_37557_", "_37558_",
  "_37559_", "_37614_", "_37615_", "_37616_", "_37617_", "_37618_", "_37619_", "_37620_", "_37621_",
  "_37622_", "_37623_", "_37624_", "_37625_", "_37626_", "_37627_", "_37628_", "_37629_", "_37630_",
  "_37631_", "_37632_", "_37634_", "_37635_", "_37636_", "_37637_", "_37640_", "_37641_", "_37642_",
  "_37643_", "_37644_", "_37645_", "_37646_", "_37647_", "_37648_", "_37649_", "_37650_", "_37651_",
  "_37652_", "_37653_", "_37656_", "_37657_", "_37658_", "_37659_", "_37660_", "_37663_", "_37664_",
  "_37665_", "_37666_", "_37669_", "_37670_", "_37671_", "_37672_", "_37673_", "_37674_", "_37675_",
  "_37676_", "_37677_", "_37678_", "_37679_", "_37680_", "_37681_", "_37682_", "_37683_", "_37684_",
  "_37685_", "_37686_", "_37687_", "_37688_", "_37689_", "_37690_", "_37691_", "_59876_", "rebuffer3782",
  "remap3490", "remap3507", "remap3517"]

# The bench's run beyond the twelve that the design description may list, from the
# patched testbench
[[extra_bench]]
top = "niu_tb"
files = [
  "rtl/apb_regs.sv",
  "rtl/cfg_bridge.sv",
  "rtl/credit_tracker.sv",
  "rtl/inj_arbiter.sv",
  "rtl/jtag_tap.sv",
  "rtl/ledger.sv",
  "rtl/ledger_bank.sv",
  "rtl/mbist_ctrl.sv",
  "rtl/port_mux.sv",
  "rtl/reset_sync.sv",
  "rtl/niu.sv",
  "build/eco/tree/tb/niu_ref_pkg.sv",
  "tb/scoreboard_pkg.sv",
  "tb/core_driver.sv",
  "tb/router_model.sv",
  "tb/mesh_model.sv",
  "tb/apb_driver.sv",
  "tb/jtag_driver.sv",
  "build/eco/tree/tb/niu_tb.sv",
]
inc = ["tb"]
plusargs = ["+test=reset_run_write"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/niu_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/niu_part_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/niu_part_mbist.sdc"]

# Port budgets, derived from the top floorplan (see the specification, section
# on sizes and margins, and constraints/niu_part_budgets.sdc)
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["cl_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["inj_req*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.770]

[[timing.port]]
name = ["inj_grant_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["inj_flit_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["ldg_fence_*", "cfg_*", "mbist_*", "rst_n", "part_id*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# Memories
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Ports
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or test point of its own; test_mode is routed to it with the rest of the test bus, and the top uses it to bypass its reset synchronizers"

# ECO targets, bounded before the run from the change list of flow/eco_diff.py
# (eco_list.txt): 111 registers get new next-state cones of 363 cells in all,
# read through 114 buffers, one for each released net that the cones read,
# and 318 cells of the old cones lose their loads. The stage's repair may add
# at most one delay buffer for each of the 111 new cone ends, sizes only new
# cells, and moves no start cell. 742 nets change pins (506 new, 236
# existing), and the router may route at most as many neighbouring nets again.
[[goal]]
figure = "cells_added"
min = 477
max = 588

[[goal]]
figure = "cells_removed"
min = 318
max = 318

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1484
