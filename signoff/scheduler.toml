# ============================================================================
# scheduler.toml : sign-off configuration of the scheduler block
# ============================================================================

include = "signoff/scheduler.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/scheduler/base/1_synth.v"
def   = "build/flow/results/asap7/scheduler/base/6_final.def"
gds   = "build/flow/results/asap7/scheduler/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/scheduler_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scheduler_shift.sdc"]

# The functional ports keep their budgets while shifting
[[timing.port]]
name      = "req_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "grant_*"
modes     = ["shift"]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = "credit_*"
modes     = ["shift"]
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = "cell_bus_*"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = "apb_p*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ============================================================================
# Counter-bank SRAM
# ============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.access_request*"]
reason = "access request of the APB bridge, two stages on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control_registers.access_acknowledge*"]
reason = "access acknowledge of the register file, two stages on apb_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage[2]*"]
reason = "core reset status, two stages on apb_clk that reset to the in-reset value"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.access_write*", "u_apb_bridge.access_address*"]
reason = "write flag, address and write data, held while the request is high and used after its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control_registers.access_read_data*", "u_control_registers.access_error*"]
reason = "read data and error, held while the acknowledge is high and used after its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "raw resets, three stages on core_clk and two on apb_clk"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ============================================================================
# Power
# ============================================================================

# Bumps on a 54 um pitch in two rows, VDD and VSS in alternate columns, each
# centred on an M9 strap of its net (straps every 5.4 um, VDD at 5.78 um and
# VSS at 3.08 um from the die's west edge)
[power]
sources.VDD = [["M9",  27.38, 28.0], ["M9",  81.38, 28.0], ["M9", 135.38, 28.0], ["M9", 189.38, 28.0],
               ["M9",  27.38, 84.0], ["M9",  81.38, 84.0], ["M9", 135.38, 84.0], ["M9", 189.38, 84.0]]
sources.VSS = [["M9",  57.08, 28.0], ["M9", 111.08, 28.0], ["M9", 165.08, 28.0],
               ["M9",  57.08, 84.0], ["M9", 111.08, 84.0], ["M9", 165.08, 84.0]]
