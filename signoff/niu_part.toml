# Hardened partition, tested where it stands by the top's testbench
include = "signoff/niu_part.limits.toml"
design = "designs/niu_part.json"
patience = 3

[files]
synth = "build/synth/niu_part/netlist.v"
def = "build/niu_part/final.def"
gds = "build/niu_part/final.gds"

# The bench's run beyond the twelve that the design description may list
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
  "tb/niu_ref_pkg.sv",
  "tb/scoreboard_pkg.sv",
  "tb/core_driver.sv",
  "tb/router_model.sv",
  "tb/mesh_model.sv",
  "tb/apb_driver.sv",
  "tb/jtag_driver.sv",
  "tb/niu_tb.sv",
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
