# =============================================================================
# nmc_top.toml : sign-off configuration of the top level
# =============================================================================

include = ["signoff/nmc_top.limits.toml", "flow/nmc_top/bumps.toml"]
design  = "designs/nmc_top.json"

# The five shift clocks are copies of one tester clock, 0.5 ns apart
related_clocks = [["shift_clk_b0", "shift_clk_b1", "shift_clk_b2", "shift_clk_b3", "shift_clk_top"]]

# -----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# -----------------------------------------------------------------------------

# Clocks, resets and static test controls come from the same drivers as the
# data ports
[[timing.port]]
name   = ["clk", "ring_clk", "rst_n", "ring_rst_n", "test_mode", "scan_en", "shift_clk_*"]
driver = "BUFx2_ASAP7_75t_R"

# Outside shift scan_out keeps 40% of the clk period. scan_in is held there
# and bounded as a static input.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 0.40]
load_ff   = 10

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func", "capture", "mbist"]
driver    = "BUFx2_ASAP7_75t_R"

# In shift the tester holds the functional inputs, which are bounded as
# static inputs, and ignores the outputs, which keep the scan budget
[[timing.port]]
name      = ["req_ready*", "bc_*", "spill_ready*", "spill_rvalid*", "spill_rdata*", "spill_rerror*",
             "fill_ready", "ring_out_*"]
modes     = ["shift"]
output_ns = [0.0, 2.0]
load_ff   = 10

[[timing.port]]
name      = ["req_valid*", "req_node*", "req_unit*", "spill_valid*", "spill_pop*", "spill_wdata*",
             "fill_valid", "fill_node*", "fill_data*", "ring_in_*"]
modes     = ["shift"]
driver    = "BUFx2_ASAP7_75t_R"

[files]
synth = "build/synth/nmc_top/synth.v"
def   = "build/nmc_top/9_eco.def"
gds   = "build/nmc_top/nmc_top.gds"

# -----------------------------------------------------------------------------
# Runs beyond the design bench
# -----------------------------------------------------------------------------

# The spill BIST's runs and the runs of the reset and register transfer
# cases, in the patched testbench beside its twelve design runs
[[extra_bench]]
top      = "nmc_tb"
files    = ["build/eco/src/tb/nmc_ref_model.sv", "build/eco/src/tb/nmc_ring_agent.sv", "build/eco/src/tb/nmc_tb.sv"]
plusargs = ["+test=spill_bist", "+test=spill_hash", "+test=spill_start", "+test=spill_reset",
            "+test=block_start_hash", "+test=inject_ring_reset", "+test=reset_overlap"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = "model/sram/fakeram7_256x32.v"

# The bank's own SRAMs, which its RTL names
[[macro]]
name  = "fakeram_256x128"
model = "model/sram/fakeram_256x128.v"

[[macro]]
name  = "fakeram_256x64"
model = "model/sram/fakeram_256x64.v"

# The bank's abstract covers its edge pins with its obstructions. The top is
# routed to a copy with each signal pin cut out of them, which stands here too.
[[macro]]
name = "nmc_bank"
lef  = "build/nmc_top/nmc_bank.route.lef"
gds  = "build/nmc_bank/nmc_bank.gds"
lib  = { slow = "build/nmc_bank/nmc_bank_slow.lib", typical = "build/nmc_bank/nmc_bank_typical.lib", fast = "build/nmc_bank/nmc_bank_fast.lib" }

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nmc_top/func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/nmc_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/nmc_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nmc_top/shift.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chain segment is stitched after global placement, between bank 0 and scan_out"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_bank*.rst_n", "u_bank*.ring_rst_n"]
reason = "each bank synchronizes both resets in both of its clock domains inside, which the bank's own sign-off checks with the reset scheme"

[[crossing]]
scheme = "static"
from   = ["scan_in", "u_bank3.scan_out", "u_bank2.scan_out", "u_bank1.scan_out"]
modes  = ["func", "capture", "mbist"]
reason = "scan links between the banks' clk and ring_clk stages: outside shift the tester holds scan_in, and scan_en low deselects every flop's scan input, so no data moves on them"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous resets from outside, each synchronized in both clock domains"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["capture", "shift"]
reason = "in test modes the reset synchronizers are scan flops on the test clocks, and the tester holds both resets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_command.request", "u_ring.u_command.acknowledge"]
reason = "request and acknowledge toggles of the ring to clk command transfer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_resets.por_request", "u_resets.por_ack"]
reason = "request and acknowledge of the power-up reset, which the clk domain decides and the ring side follows"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_command.held_data"]
reason = "held command data, read on the clk side only after the synchronized request toggle changes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.busy", "u_bist.done", "u_bist.fail", "u_bist.fail_mask"]
reason = "BIST status levels returned to the ring node"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Bump sources come from flow/nmc_top/bumps.toml. The sign-off power report
# of the routed top at the workload (typical corner) gives each spill SRAM
# 2.83 mW, 2.70 mW of it internal, which is above the 2 mW that the
# specification gives a 256x32 SRAM, so none is added:
# macro_mw.fakeram7_256x32 = 0.0
