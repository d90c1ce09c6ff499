# =============================================================================
# nmc_bank.toml : sign-off configuration of the bank partition
# =============================================================================

include = "signoff/nmc_bank.limits.toml"
design  = "designs/nmc_bank.json"

[files]
synth = "build/synth/nmc_bank/synth.v"
def   = "build/nmc_bank/8_final.def"
gds   = "build/nmc_bank/nmc_bank.gds"

# -----------------------------------------------------------------------------
# Port budgets, from the top's floorplan (run record nmc_bank-01)
# -----------------------------------------------------------------------------

# Clocks, resets and test controls come from the top's buffers
[[timing.port]]
name   = ["clk", "ring_clk", "rst_n", "ring_rst_n", "test_mode", "scan_en", "shift_clk"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["lane_valid*", "lane_node*", "lane_unit*", "bist_start"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.52]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["fill_valid", "fill_addr*", "fill_data*"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["bc_*", "lane_credit*", "bist_busy", "fill_ready"]
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 0.50]
load_ff   = 10

[[timing.port]]
name      = ["ring_in_*", "ring_out_*", "bank_id*"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Outside shift the scan ports keep 20% of the clk period each way, since
# the lockup latches pass scan_out half a cycle late
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.20]
output_ns = [0.0, 0.20]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# In shift the tester holds the functional ports, which keep the scan budget
[[timing.port]]
name      = ["lane_*", "bc_*", "fill_*", "ring_in_*", "ring_out_*", "bank_id*", "bist_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = "model/sram/fakeram_256x128.v"

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = "model/sram/fakeram_256x64.v"

# The top's SRAM, which the workload bench builds around the bank
[[macro]]
name  = "fakeram7_256x32"
model = "model/sram/fakeram7_256x32.v"

# -----------------------------------------------------------------------------
# Bank testbench
# -----------------------------------------------------------------------------

# Drives the bank's ports directly. The top's bench sees them only through
# the top, which keeps its own ports closed while a bank is in reset or BIST.
[[extra_bench]]
top      = "nmc_bank_tb"
files    = ["build/eco/src/tb/nmc_ref_model.sv", "build/eco/src/tb/nmc_ring_agent.sv", "build/eco/src/tb/nmc_bank_tb.sv"]
plusargs = ["+test=reset", "+test=traffic", "+test=ecc", "+test=mbist"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nmc_bank/func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/nmc_bank/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/nmc_bank/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nmc_bank/shift.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["g_lockup*u_latch"]
reason = "each scan chain ends in a lockup latch that opens while clk is low"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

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
from   = ["u_registers.u_command.request", "u_registers.u_command.acknowledge"]
reason = "request and acknowledge toggles of the ring to clk command transfer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_resets.por_request", "u_resets.por_ack"]
reason = "request and acknowledge of the power-up reset, which the clk domain decides and the ring side follows"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_command.held_data", "u_registers.u_command.held_answer"]
reason = "held command and answer words, read only after the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.u_march.busy", "u_bist.u_march.done", "u_bist.g_data_check*.u_check.fail", "u_bist.u_check_bits.fail"]
reason = "BIST status levels returned to the ring node"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Added to each SRAM so that it reaches the specification's figure at the
# workload. The Liberty views alone gave 2.89 to 2.97 mW for each 256x128
# and 2.92 mW for the 256x64 (typical corner, internal, switching and
# leakage), against 5 mW and 3 mW.
[power]
macro_mw.fakeram_256x128 = 2.11
macro_mw.fakeram_256x64  = 0.08
