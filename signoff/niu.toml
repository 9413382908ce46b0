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
