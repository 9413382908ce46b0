# Top level with four placed partitions
include = "signoff/niu.limits.toml"
design = "designs/niu.json"
patience = 4

[files]
synth = "build/synth/niu/netlist.v"
def = "build/niu/final.def"
gds = "build/niu/final.gds"

# The bench's run beyond the twelve that the design description may list
[[extra_bench]]
top = "niu_tb"
files = [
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
reason = "two-flop synchronizer of four independent levels into pclk, with no reset of its own: it reads through presetn, so the APB block sees the clk domain's levels as they are from its first edge after a lone presetn, and the handshake waits for a true low acknowledge before it issues again"

# The clk domain's reset level, registered once more, into pclk through a
# synchronizer with no reset of its own, which reads through presetn and
# tells a power-up from a lone presetn
[[crossing]]
scheme = "synchroniser"
from = ["clk_running"]
to = ["u_apb.u_power_sync.stage1"]
reason = "two-flop synchronizer of the clk domain's reset level into pclk; its level selects whether presetn returns the epoch registers to their power-up values, and its fall, seen at two successive pclk edges, advances EPOCH once per clk-domain reset; a reset held for at least 3 pclk cycles, as the interface requires, is seen"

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
reason = "two-flop synchronizer of the memory test request into clk; the request is masked by the tck reset synchronizer's output, so it falls with trst_n, while the command that crosses with it is held from the last update and is not masked"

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
reason = "loaded at the pclk edge that raises the request and held until the acknowledge has crossed back low; the bridge reads them once, at the first clk edge at which its request synchronizer shows the request: the third clk edge after the request rises, before the next pclk edge, or the third after the clk domain's reset ends when the request was held through it; presetn clears them with the request at one pclk edge, and the integration rules keep a lone presetn at least 8 pclk cycles clear of both edges of rst_n, so presetn never changes them at an edge where the bridge reads them"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata"]
reason = "loaded by every read before its acknowledge rises and held from the acknowledge until the request falls; rst_n clears the acknowledge but not the data, so an acknowledge that the reset cuts while it is still in the APB block's synchronizer delivers the data that it was raised with; after the reset the bridge loads the data again no sooner than the third clk edge after a reset of at least 16 clk cycles, after that synchronizer's second pclk edge; the APB block reads it only after its acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tap.command_held"]
reason = "loaded only at the update that raises a request, which waits until the previous request has fallen and its acknowledge has crossed back low, and changed by no reset; the engine reads it only once its request synchronizer shows the request, two clk edges or more after the load, and an RTL assertion checks that it holds while the synchronizer shows the request"

# Fail flags into the TAP's status capture
[[crossing]]
scheme = "static"
from = ["u_ledger.g_bank[*].u_bank.u_sram.mbist_fail", "u_part*.mbist_fail", "mbist_fail_any"]
to = ["u_tap.dr_shift"]
reason = "sticky fail flags change only while the memory test runs and at rst_n, and the status capture takes them with done through its synchronizer; while a test runs done is low, and the specification has the result read before the rst_n that follows a test; a capture within two tck edges after an rst_n that follows a finished test can read done from the synchronizer with the flags already cleared, which the integration notes list"

# Supply bumps as the IR sources (specification, section Power grid and IR
# drop): a 50 um checkerboard of VDD and VSS pads on M9, on the grid of the
# project's own IR run. Each pad feeds the M9 straps of its net under it.
[power]
# bumps: generated by flow/bump_points.py from the routed top's DEF; do not edit by hand
# 50 um checkerboard, 10 um pads on M9: VDD 144 points, VSS 144 points
sources.VDD = [
  ["M9", 48.000, 31.105],
  ["M9", 48.000, 33.105],
  ["M9", 48.000, 35.105],
  ["M9", 48.000, 37.105],
  ["M9", 48.000, 39.105],
  ["M9", 48.000, 41.105],
  ["M9", 42.000, 31.105],
  ["M9", 42.000, 33.105],
  ["M9", 42.000, 35.105],
  ["M9", 42.000, 37.105],
  ["M9", 42.000, 39.105],
  ["M9", 42.000, 41.105],
  ["M9", 48.000, 131.105],
  ["M9", 48.000, 133.105],
  ["M9", 48.000, 135.105],
  ["M9", 48.000, 137.105],
  ["M9", 48.000, 139.105],
  ["M9", 48.000, 141.105],
  ["M9", 42.000, 131.105],
  ["M9", 42.000, 133.105],
  ["M9", 42.000, 135.105],
  ["M9", 42.000, 137.105],
  ["M9", 42.000, 139.105],
  ["M9", 42.000, 141.105],
  ["M9", 96.000, 81.105],
  ["M9", 96.000, 83.105],
  ["M9", 96.000, 85.105],
  ["M9", 96.000, 87.105],
  ["M9", 96.000, 89.105],
  ["M9", 96.000, 91.105],
  ["M9", 90.000, 81.105],
  ["M9", 90.000, 83.105],
  ["M9", 90.000, 85.105],
  ["M9", 90.000, 87.105],
  ["M9", 90.000, 89.105],
  ["M9", 90.000, 91.105],
  ["M9", 96.000, 181.105],
  ["M9", 96.000, 183.105],
  ["M9", 96.000, 185.105],
  ["M9", 96.000, 187.105],
  ["M9", 96.000, 189.105],
  ["M9", 96.000, 191.105],
  ["M9", 90.000, 181.105],
  ["M9", 90.000, 183.105],
  ["M9", 90.000, 185.105],
  ["M9", 90.000, 187.105],
  ["M9", 90.000, 189.105],
  ["M9", 90.000, 191.105],
  ["M9", 150.000, 31.105],
  ["M9", 150.000, 33.105],
  ["M9", 150.000, 35.105],
  ["M9", 150.000, 37.105],
  ["M9", 150.000, 39.105],
  ["M9", 150.000, 41.105],
  ["M9", 144.000, 31.105],
  ["M9", 144.000, 33.105],
  ["M9", 144.000, 35.105],
  ["M9", 144.000, 37.105],
  ["M9", 144.000, 39.105],
  ["M9", 144.000, 41.105],
  ["M9", 150.000, 131.105],
  ["M9", 150.000, 133.105],
  ["M9", 150.000, 135.105],
  ["M9", 150.000, 137.105],
  ["M9", 150.000, 139.105],
  ["M9", 150.000, 141.105],
  ["M9", 144.000, 131.105],
  ["M9", 144.000, 133.105],
  ["M9", 144.000, 135.105],
  ["M9", 144.000, 137.105],
  ["M9", 144.000, 139.105],
  ["M9", 144.000, 141.105],
  ["M9", 198.000, 81.105],
  ["M9", 198.000, 83.105],
  ["M9", 198.000, 85.105],
  ["M9", 198.000, 87.105],
  ["M9", 198.000, 89.105],
  ["M9", 198.000, 91.105],
  ["M9", 192.000, 81.105],
  ["M9", 192.000, 83.105],
  ["M9", 192.000, 85.105],
  ["M9", 192.000, 87.105],
  ["M9", 192.000, 89.105],
  ["M9", 192.000, 91.105],
  ["M9", 198.000, 181.105],
  ["M9", 198.000, 183.105],
  ["M9", 198.000, 185.105],
  ["M9", 198.000, 187.105],
  ["M9", 198.000, 189.105],
  ["M9", 198.000, 191.105],
  ["M9", 192.000, 181.105],
  ["M9", 192.000, 183.105],
  ["M9", 192.000, 185.105],
  ["M9", 192.000, 187.105],
  ["M9", 192.000, 189.105],
  ["M9", 192.000, 191.105],
  ["M9", 246.000, 31.105],
  ["M9", 246.000, 33.105],
  ["M9", 246.000, 35.105],
  ["M9", 246.000, 37.105],
  ["M9", 246.000, 39.105],
  ["M9", 246.000, 41.105],
  ["M9", 240.000, 31.105],
  ["M9", 240.000, 33.105],
  ["M9", 240.000, 35.105],
  ["M9", 240.000, 37.105],
  ["M9", 240.000, 39.105],
  ["M9", 240.000, 41.105],
  ["M9", 246.000, 131.105],
  ["M9", 246.000, 133.105],
  ["M9", 246.000, 135.105],
  ["M9", 246.000, 137.105],
  ["M9", 246.000, 139.105],
  ["M9", 246.000, 141.105],
  ["M9", 240.000, 131.105],
  ["M9", 240.000, 133.105],
  ["M9", 240.000, 135.105],
  ["M9", 240.000, 137.105],
  ["M9", 240.000, 139.105],
  ["M9", 240.000, 141.105],
  ["M9", 300.000, 81.105],
  ["M9", 300.000, 83.105],
  ["M9", 300.000, 85.105],
  ["M9", 300.000, 87.105],
  ["M9", 300.000, 89.105],
  ["M9", 300.000, 91.105],
  ["M9", 294.000, 81.105],
  ["M9", 294.000, 83.105],
  ["M9", 294.000, 85.105],
  ["M9", 294.000, 87.105],
  ["M9", 294.000, 89.105],
  ["M9", 294.000, 91.105],
  ["M9", 300.000, 181.105],
  ["M9", 300.000, 183.105],
  ["M9", 300.000, 185.105],
  ["M9", 300.000, 187.105],
  ["M9", 300.000, 189.105],
  ["M9", 300.000, 191.105],
  ["M9", 294.000, 181.105],
  ["M9", 294.000, 183.105],
  ["M9", 294.000, 185.105],
  ["M9", 294.000, 187.105],
  ["M9", 294.000, 189.105],
  ["M9", 294.000, 191.105],
]
sources.VSS = [
  ["M9", 51.000, 81.105],
  ["M9", 51.000, 83.105],
  ["M9", 51.000, 85.105],
  ["M9", 51.000, 87.105],
  ["M9", 51.000, 89.105],
  ["M9", 51.000, 91.105],
  ["M9", 45.000, 81.105],
  ["M9", 45.000, 83.105],
  ["M9", 45.000, 85.105],
  ["M9", 45.000, 87.105],
  ["M9", 45.000, 89.105],
  ["M9", 45.000, 91.105],
  ["M9", 51.000, 181.105],
  ["M9", 51.000, 183.105],
  ["M9", 51.000, 185.105],
  ["M9", 51.000, 187.105],
  ["M9", 51.000, 189.105],
  ["M9", 51.000, 191.105],
  ["M9", 45.000, 181.105],
  ["M9", 45.000, 183.105],
  ["M9", 45.000, 185.105],
  ["M9", 45.000, 187.105],
  ["M9", 45.000, 189.105],
  ["M9", 45.000, 191.105],
  ["M9", 99.000, 31.105],
  ["M9", 99.000, 33.105],
  ["M9", 99.000, 35.105],
  ["M9", 99.000, 37.105],
  ["M9", 99.000, 39.105],
  ["M9", 99.000, 41.105],
  ["M9", 93.000, 31.105],
  ["M9", 93.000, 33.105],
  ["M9", 93.000, 35.105],
  ["M9", 93.000, 37.105],
  ["M9", 93.000, 39.105],
  ["M9", 93.000, 41.105],
  ["M9", 99.000, 131.105],
  ["M9", 99.000, 133.105],
  ["M9", 99.000, 135.105],
  ["M9", 99.000, 137.105],
  ["M9", 99.000, 139.105],
  ["M9", 99.000, 141.105],
  ["M9", 93.000, 131.105],
  ["M9", 93.000, 133.105],
  ["M9", 93.000, 135.105],
  ["M9", 93.000, 137.105],
  ["M9", 93.000, 139.105],
  ["M9", 93.000, 141.105],
  ["M9", 147.000, 81.105],
  ["M9", 147.000, 83.105],
  ["M9", 147.000, 85.105],
  ["M9", 147.000, 87.105],
  ["M9", 147.000, 89.105],
  ["M9", 147.000, 91.105],
  ["M9", 141.000, 81.105],
  ["M9", 141.000, 83.105],
  ["M9", 141.000, 85.105],
  ["M9", 141.000, 87.105],
  ["M9", 141.000, 89.105],
  ["M9", 141.000, 91.105],
  ["M9", 147.000, 181.105],
  ["M9", 147.000, 183.105],
  ["M9", 147.000, 185.105],
  ["M9", 147.000, 187.105],
  ["M9", 147.000, 189.105],
  ["M9", 147.000, 191.105],
  ["M9", 141.000, 181.105],
  ["M9", 141.000, 183.105],
  ["M9", 141.000, 185.105],
  ["M9", 141.000, 187.105],
  ["M9", 141.000, 189.105],
  ["M9", 141.000, 191.105],
  ["M9", 201.000, 31.105],
  ["M9", 201.000, 33.105],
  ["M9", 201.000, 35.105],
  ["M9", 201.000, 37.105],
  ["M9", 201.000, 39.105],
  ["M9", 201.000, 41.105],
  ["M9", 195.000, 31.105],
  ["M9", 195.000, 33.105],
  ["M9", 195.000, 35.105],
  ["M9", 195.000, 37.105],
  ["M9", 195.000, 39.105],
  ["M9", 195.000, 41.105],
  ["M9", 201.000, 131.105],
  ["M9", 201.000, 133.105],
  ["M9", 201.000, 135.105],
  ["M9", 201.000, 137.105],
  ["M9", 201.000, 139.105],
  ["M9", 201.000, 141.105],
  ["M9", 195.000, 131.105],
  ["M9", 195.000, 133.105],
  ["M9", 195.000, 135.105],
  ["M9", 195.000, 137.105],
  ["M9", 195.000, 139.105],
  ["M9", 195.000, 141.105],
  ["M9", 249.000, 81.105],
  ["M9", 249.000, 83.105],
  ["M9", 249.000, 85.105],
  ["M9", 249.000, 87.105],
  ["M9", 249.000, 89.105],
  ["M9", 249.000, 91.105],
  ["M9", 243.000, 81.105],
  ["M9", 243.000, 83.105],
  ["M9", 243.000, 85.105],
  ["M9", 243.000, 87.105],
  ["M9", 243.000, 89.105],
  ["M9", 243.000, 91.105],
  ["M9", 249.000, 181.105],
  ["M9", 249.000, 183.105],
  ["M9", 249.000, 185.105],
  ["M9", 249.000, 187.105],
  ["M9", 249.000, 189.105],
  ["M9", 249.000, 191.105],
  ["M9", 243.000, 181.105],
  ["M9", 243.000, 183.105],
  ["M9", 243.000, 185.105],
  ["M9", 243.000, 187.105],
  ["M9", 243.000, 189.105],
  ["M9", 243.000, 191.105],
  ["M9", 297.000, 31.105],
  ["M9", 297.000, 33.105],
  ["M9", 297.000, 35.105],
  ["M9", 297.000, 37.105],
  ["M9", 297.000, 39.105],
  ["M9", 297.000, 41.105],
  ["M9", 291.000, 31.105],
  ["M9", 291.000, 33.105],
  ["M9", 291.000, 35.105],
  ["M9", 291.000, 37.105],
  ["M9", 291.000, 39.105],
  ["M9", 291.000, 41.105],
  ["M9", 297.000, 131.105],
  ["M9", 297.000, 133.105],
  ["M9", 297.000, 135.105],
  ["M9", 297.000, 137.105],
  ["M9", 297.000, 139.105],
  ["M9", 297.000, 141.105],
  ["M9", 291.000, 131.105],
  ["M9", 291.000, 133.105],
  ["M9", 291.000, 135.105],
  ["M9", 291.000, 137.105],
  ["M9", 291.000, 139.105],
  ["M9", 291.000, 141.105],
]
# end of bumps
