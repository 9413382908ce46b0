# Top level with four placed partitions
include = "signoff/niu.limits.toml"
design = "designs/niu.json"
patience = 4

[files]
synth = "build/synth/niu/netlist.v"
def = "build/niu/final.def"
gds = "build/niu/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/niu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/niu_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/niu_mbist.sdc"]

# The limits give scan_en and test_mode no budget outside shift; they are
# held to the same 40% as the other test inputs.
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]

# Memories and the hardened partition
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "niu_part"
lef = "build/niu_part/niu_part.lef"
gds = "build/niu_part/final.gds"
lib = { slow = "build/niu_part/niu_part_ss.lib", typical = "build/niu_part/niu_part_tt.lib", fast = "build/niu_part/niu_part_ff.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Clock-domain crossings (specification, sections Test and Resets)
# In shift the reset synchronizers are bypassed, so trst_n reaches the memory
# test engine's registers through the TAP's masked request and commands. The
# engine does not run in shift, and scan_en selects every flop's scan input.
[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["shift"]
reason = "test mode bypasses the tck reset synchronizer and the memory test engine is idle in shift, where scan_en selects every flop's scan input"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.stage1", "u_clk_reset.stage2"]
modes = ["func", "mbist"]
reason = "asynchronous assert, synchronous release after two clk edges; the test select takes rst_n only with test_mode high"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset.stage1", "u_pclk_reset.stage2"]
modes = ["func", "mbist"]
reason = "asynchronous assert, synchronous release after two pclk edges; the test select takes presetn only with test_mode high"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tck_reset.stage1", "u_tck_reset.stage2"]
modes = ["func", "mbist"]
reason = "asynchronous assert, synchronous release after two tck edges; the test select takes trst_n only with test_mode high"

# Levels into pclk: the bridge's acknowledge, the clk domain's registered
# reset, RUN and the ledger's sweep done, each bit on its own
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack", "part_rst_n", "u_bridge.run", "u_ledger.sweep_done"]
to = ["u_apb.u_level_sync.stage1"]
reason = "two-flop synchronizer of four independent levels into pclk"

# The clk domain's reset level, registered once more, into pclk through a
# synchronizer with no reset of its own, which reads through presetn and
# tells a power-up from a lone presetn
[[crossing]]
scheme = "synchroniser"
from = ["clk_running"]
to = ["u_apb.u_power_sync.stage1"]
reason = "two-flop synchronizer of the clk domain's reset level into pclk; the level only selects whether the APB block's epoch registers take their power-up values"

# The APB request into clk, and the TAP's memory test request into clk; the
# TAP's request is masked by the tck reset synchronizer's output
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
to = ["u_bridge.u_req_sync.stage1"]
reason = "two-flop synchronizer of the configuration request into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.request"]
to = ["u_mbist.u_req_sync.stage1"]
gated_by = ["u_tck_reset.stage2"]
reason = "two-flop synchronizer of the memory test request into clk; the tck reset synchronizer masks it, as every TAP output"

[[crossing]]
scheme = "synchroniser"
from = ["u_tck_reset.stage2"]
to = ["u_mbist.u_req_sync.stage1"]
gated_by = ["u_tap.request"]
reason = "the tck reset mask on the request: it falls with trst_n while the request is high or low and rises only while the request is low, so the masked request cannot glitch"

# The engine's acknowledge and done into tck
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.ack", "u_mbist.done"]
to = ["u_tap.u_engine_sync.stage1"]
reason = "two-flop synchronizer of the memory test acknowledge and done into tck"

# Held data, sampled only once the request or acknowledge has crossed
[[crossing]]
scheme = "qualified"
from = ["u_apb.cmd_op", "u_apb.cmd_addr", "u_apb.cmd_data"]
reason = "held stable from the request until the acknowledge returns; the bridge reads them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata"]
reason = "held from the acknowledge until the request falls; the APB block reads it only after its acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tap.command", "u_tck_reset.stage2"]
reason = "the command is held while the request is high, and the engine reads it only in the cycle that its request synchronizer rises; the tck reset mask falls with the request"

# Fail flags into the TAP's status capture
[[crossing]]
scheme = "static"
from = ["u_ledger.g_bank[*].u_bank.u_sram.mbist_fail", "u_part*.mbist_fail", "mbist_fail_any"]
to = ["u_tap.dr_shift"]
reason = "sticky fail flags change only while the memory test runs; the status is captured after done has crossed, and rst_n clears them only after the result is read"

# Supply bumps as the IR sources (specification, section Power grid and IR
# drop): a 50 um checkerboard of VDD and VSS pads on M9, on the grid of the
# project's own IR run. Each pad feeds the M9 straps of its net under it.
[power]
# bumps: generated by flow/bump_points.py from the routed top's DEF; do not edit by hand
# 50 um checkerboard, 10 um pads on M9: VDD 168 points, VSS 168 points
sources.VDD = [
  ["M9", 42.000, 40.825],
  ["M9", 42.000, 42.825],
  ["M9", 42.000, 44.825],
  ["M9", 42.000, 46.825],
  ["M9", 42.000, 48.825],
  ["M9", 42.000, 50.825],
  ["M9", 36.000, 40.825],
  ["M9", 36.000, 42.825],
  ["M9", 36.000, 44.825],
  ["M9", 36.000, 46.825],
  ["M9", 36.000, 48.825],
  ["M9", 36.000, 50.825],
  ["M9", 42.000, 140.825],
  ["M9", 42.000, 142.825],
  ["M9", 42.000, 144.825],
  ["M9", 42.000, 146.825],
  ["M9", 42.000, 148.825],
  ["M9", 42.000, 150.825],
  ["M9", 36.000, 140.825],
  ["M9", 36.000, 142.825],
  ["M9", 36.000, 144.825],
  ["M9", 36.000, 146.825],
  ["M9", 36.000, 148.825],
  ["M9", 36.000, 150.825],
  ["M9", 90.000, 90.825],
  ["M9", 90.000, 92.825],
  ["M9", 90.000, 94.825],
  ["M9", 90.000, 96.825],
  ["M9", 90.000, 98.825],
  ["M9", 90.000, 100.825],
  ["M9", 84.000, 90.825],
  ["M9", 84.000, 92.825],
  ["M9", 84.000, 94.825],
  ["M9", 84.000, 96.825],
  ["M9", 84.000, 98.825],
  ["M9", 84.000, 100.825],
  ["M9", 90.000, 190.825],
  ["M9", 90.000, 192.825],
  ["M9", 90.000, 194.825],
  ["M9", 90.000, 196.825],
  ["M9", 90.000, 198.825],
  ["M9", 90.000, 200.825],
  ["M9", 84.000, 190.825],
  ["M9", 84.000, 192.825],
  ["M9", 84.000, 194.825],
  ["M9", 84.000, 196.825],
  ["M9", 84.000, 198.825],
  ["M9", 84.000, 200.825],
  ["M9", 138.000, 40.825],
  ["M9", 138.000, 42.825],
  ["M9", 138.000, 44.825],
  ["M9", 138.000, 46.825],
  ["M9", 138.000, 48.825],
  ["M9", 138.000, 50.825],
  ["M9", 132.000, 40.825],
  ["M9", 132.000, 42.825],
  ["M9", 132.000, 44.825],
  ["M9", 132.000, 46.825],
  ["M9", 132.000, 48.825],
  ["M9", 132.000, 50.825],
  ["M9", 138.000, 140.825],
  ["M9", 138.000, 142.825],
  ["M9", 138.000, 144.825],
  ["M9", 138.000, 146.825],
  ["M9", 138.000, 148.825],
  ["M9", 138.000, 150.825],
  ["M9", 132.000, 140.825],
  ["M9", 132.000, 142.825],
  ["M9", 132.000, 144.825],
  ["M9", 132.000, 146.825],
  ["M9", 132.000, 148.825],
  ["M9", 132.000, 150.825],
  ["M9", 192.000, 90.825],
  ["M9", 192.000, 92.825],
  ["M9", 192.000, 94.825],
  ["M9", 192.000, 96.825],
  ["M9", 192.000, 98.825],
  ["M9", 192.000, 100.825],
  ["M9", 186.000, 90.825],
  ["M9", 186.000, 92.825],
  ["M9", 186.000, 94.825],
  ["M9", 186.000, 96.825],
  ["M9", 186.000, 98.825],
  ["M9", 186.000, 100.825],
  ["M9", 192.000, 190.825],
  ["M9", 192.000, 192.825],
  ["M9", 192.000, 194.825],
  ["M9", 192.000, 196.825],
  ["M9", 192.000, 198.825],
  ["M9", 192.000, 200.825],
  ["M9", 186.000, 190.825],
  ["M9", 186.000, 192.825],
  ["M9", 186.000, 194.825],
  ["M9", 186.000, 196.825],
  ["M9", 186.000, 198.825],
  ["M9", 186.000, 200.825],
  ["M9", 240.000, 40.825],
  ["M9", 240.000, 42.825],
  ["M9", 240.000, 44.825],
  ["M9", 240.000, 46.825],
  ["M9", 240.000, 48.825],
  ["M9", 240.000, 50.825],
  ["M9", 234.000, 40.825],
  ["M9", 234.000, 42.825],
  ["M9", 234.000, 44.825],
  ["M9", 234.000, 46.825],
  ["M9", 234.000, 48.825],
  ["M9", 234.000, 50.825],
  ["M9", 240.000, 140.825],
  ["M9", 240.000, 142.825],
  ["M9", 240.000, 144.825],
  ["M9", 240.000, 146.825],
  ["M9", 240.000, 148.825],
  ["M9", 240.000, 150.825],
  ["M9", 234.000, 140.825],
  ["M9", 234.000, 142.825],
  ["M9", 234.000, 144.825],
  ["M9", 234.000, 146.825],
  ["M9", 234.000, 148.825],
  ["M9", 234.000, 150.825],
  ["M9", 288.000, 90.825],
  ["M9", 288.000, 92.825],
  ["M9", 288.000, 94.825],
  ["M9", 288.000, 96.825],
  ["M9", 288.000, 98.825],
  ["M9", 288.000, 100.825],
  ["M9", 282.000, 90.825],
  ["M9", 282.000, 92.825],
  ["M9", 282.000, 94.825],
  ["M9", 282.000, 96.825],
  ["M9", 282.000, 98.825],
  ["M9", 282.000, 100.825],
  ["M9", 288.000, 190.825],
  ["M9", 288.000, 192.825],
  ["M9", 288.000, 194.825],
  ["M9", 288.000, 196.825],
  ["M9", 288.000, 198.825],
  ["M9", 288.000, 200.825],
  ["M9", 282.000, 190.825],
  ["M9", 282.000, 192.825],
  ["M9", 282.000, 194.825],
  ["M9", 282.000, 196.825],
  ["M9", 282.000, 198.825],
  ["M9", 282.000, 200.825],
  ["M9", 342.000, 40.825],
  ["M9", 342.000, 42.825],
  ["M9", 342.000, 44.825],
  ["M9", 342.000, 46.825],
  ["M9", 342.000, 48.825],
  ["M9", 342.000, 50.825],
  ["M9", 336.000, 40.825],
  ["M9", 336.000, 42.825],
  ["M9", 336.000, 44.825],
  ["M9", 336.000, 46.825],
  ["M9", 336.000, 48.825],
  ["M9", 336.000, 50.825],
  ["M9", 342.000, 140.825],
  ["M9", 342.000, 142.825],
  ["M9", 342.000, 144.825],
  ["M9", 342.000, 146.825],
  ["M9", 342.000, 148.825],
  ["M9", 342.000, 150.825],
  ["M9", 336.000, 140.825],
  ["M9", 336.000, 142.825],
  ["M9", 336.000, 144.825],
  ["M9", 336.000, 146.825],
  ["M9", 336.000, 148.825],
  ["M9", 336.000, 150.825],
]
sources.VSS = [
  ["M9", 39.000, 90.825],
  ["M9", 39.000, 92.825],
  ["M9", 39.000, 94.825],
  ["M9", 39.000, 96.825],
  ["M9", 39.000, 98.825],
  ["M9", 39.000, 100.825],
  ["M9", 33.000, 90.825],
  ["M9", 33.000, 92.825],
  ["M9", 33.000, 94.825],
  ["M9", 33.000, 96.825],
  ["M9", 33.000, 98.825],
  ["M9", 33.000, 100.825],
  ["M9", 39.000, 190.825],
  ["M9", 39.000, 192.825],
  ["M9", 39.000, 194.825],
  ["M9", 39.000, 196.825],
  ["M9", 39.000, 198.825],
  ["M9", 39.000, 200.825],
  ["M9", 33.000, 190.825],
  ["M9", 33.000, 192.825],
  ["M9", 33.000, 194.825],
  ["M9", 33.000, 196.825],
  ["M9", 33.000, 198.825],
  ["M9", 33.000, 200.825],
  ["M9", 87.000, 40.825],
  ["M9", 87.000, 42.825],
  ["M9", 87.000, 44.825],
  ["M9", 87.000, 46.825],
  ["M9", 87.000, 48.825],
  ["M9", 87.000, 50.825],
  ["M9", 81.000, 40.825],
  ["M9", 81.000, 42.825],
  ["M9", 81.000, 44.825],
  ["M9", 81.000, 46.825],
  ["M9", 81.000, 48.825],
  ["M9", 81.000, 50.825],
  ["M9", 87.000, 140.825],
  ["M9", 87.000, 142.825],
  ["M9", 87.000, 144.825],
  ["M9", 87.000, 146.825],
  ["M9", 87.000, 148.825],
  ["M9", 87.000, 150.825],
  ["M9", 81.000, 140.825],
  ["M9", 81.000, 142.825],
  ["M9", 81.000, 144.825],
  ["M9", 81.000, 146.825],
  ["M9", 81.000, 148.825],
  ["M9", 81.000, 150.825],
  ["M9", 141.000, 90.825],
  ["M9", 141.000, 92.825],
  ["M9", 141.000, 94.825],
  ["M9", 141.000, 96.825],
  ["M9", 141.000, 98.825],
  ["M9", 141.000, 100.825],
  ["M9", 135.000, 90.825],
  ["M9", 135.000, 92.825],
  ["M9", 135.000, 94.825],
  ["M9", 135.000, 96.825],
  ["M9", 135.000, 98.825],
  ["M9", 135.000, 100.825],
  ["M9", 141.000, 190.825],
  ["M9", 141.000, 192.825],
  ["M9", 141.000, 194.825],
  ["M9", 141.000, 196.825],
  ["M9", 141.000, 198.825],
  ["M9", 141.000, 200.825],
  ["M9", 135.000, 190.825],
  ["M9", 135.000, 192.825],
  ["M9", 135.000, 194.825],
  ["M9", 135.000, 196.825],
  ["M9", 135.000, 198.825],
  ["M9", 135.000, 200.825],
  ["M9", 189.000, 40.825],
  ["M9", 189.000, 42.825],
  ["M9", 189.000, 44.825],
  ["M9", 189.000, 46.825],
  ["M9", 189.000, 48.825],
  ["M9", 189.000, 50.825],
  ["M9", 183.000, 40.825],
  ["M9", 183.000, 42.825],
  ["M9", 183.000, 44.825],
  ["M9", 183.000, 46.825],
  ["M9", 183.000, 48.825],
  ["M9", 183.000, 50.825],
  ["M9", 189.000, 140.825],
  ["M9", 189.000, 142.825],
  ["M9", 189.000, 144.825],
  ["M9", 189.000, 146.825],
  ["M9", 189.000, 148.825],
  ["M9", 189.000, 150.825],
  ["M9", 183.000, 140.825],
  ["M9", 183.000, 142.825],
  ["M9", 183.000, 144.825],
  ["M9", 183.000, 146.825],
  ["M9", 183.000, 148.825],
  ["M9", 183.000, 150.825],
  ["M9", 237.000, 90.825],
  ["M9", 237.000, 92.825],
  ["M9", 237.000, 94.825],
  ["M9", 237.000, 96.825],
  ["M9", 237.000, 98.825],
  ["M9", 237.000, 100.825],
  ["M9", 231.000, 90.825],
  ["M9", 231.000, 92.825],
  ["M9", 231.000, 94.825],
  ["M9", 231.000, 96.825],
  ["M9", 231.000, 98.825],
  ["M9", 231.000, 100.825],
  ["M9", 237.000, 190.825],
  ["M9", 237.000, 192.825],
  ["M9", 237.000, 194.825],
  ["M9", 237.000, 196.825],
  ["M9", 237.000, 198.825],
  ["M9", 237.000, 200.825],
  ["M9", 231.000, 190.825],
  ["M9", 231.000, 192.825],
  ["M9", 231.000, 194.825],
  ["M9", 231.000, 196.825],
  ["M9", 231.000, 198.825],
  ["M9", 231.000, 200.825],
  ["M9", 291.000, 40.825],
  ["M9", 291.000, 42.825],
  ["M9", 291.000, 44.825],
  ["M9", 291.000, 46.825],
  ["M9", 291.000, 48.825],
  ["M9", 291.000, 50.825],
  ["M9", 285.000, 40.825],
  ["M9", 285.000, 42.825],
  ["M9", 285.000, 44.825],
  ["M9", 285.000, 46.825],
  ["M9", 285.000, 48.825],
  ["M9", 285.000, 50.825],
  ["M9", 291.000, 140.825],
  ["M9", 291.000, 142.825],
  ["M9", 291.000, 144.825],
  ["M9", 291.000, 146.825],
  ["M9", 291.000, 148.825],
  ["M9", 291.000, 150.825],
  ["M9", 285.000, 140.825],
  ["M9", 285.000, 142.825],
  ["M9", 285.000, 144.825],
  ["M9", 285.000, 146.825],
  ["M9", 285.000, 148.825],
  ["M9", 285.000, 150.825],
  ["M9", 339.000, 90.825],
  ["M9", 339.000, 92.825],
  ["M9", 339.000, 94.825],
  ["M9", 339.000, 96.825],
  ["M9", 339.000, 98.825],
  ["M9", 339.000, 100.825],
  ["M9", 333.000, 90.825],
  ["M9", 333.000, 92.825],
  ["M9", 333.000, 94.825],
  ["M9", 333.000, 96.825],
  ["M9", 333.000, 98.825],
  ["M9", 333.000, 100.825],
  ["M9", 339.000, 190.825],
  ["M9", 339.000, 192.825],
  ["M9", 339.000, 194.825],
  ["M9", 339.000, 196.825],
  ["M9", 339.000, 198.825],
  ["M9", 339.000, 200.825],
  ["M9", 333.000, 190.825],
  ["M9", 333.000, 192.825],
  ["M9", 333.000, 194.825],
  ["M9", 333.000, 196.825],
  ["M9", 333.000, 198.825],
  ["M9", 333.000, 200.825],
]
# end of bumps
