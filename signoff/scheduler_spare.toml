# ============================================================================
# scheduler_spare.toml : sign-off of release 1.5's spare-cell base
# ============================================================================

include = "signoff/scheduler_lp.limits.toml"
design  = "design_lp.json"

# Release 1.4's routed part with the spare set placed into its filler sites
# and the set's tie nets routed, every other wire held (flow/spare.mk). The
# netlist that the layout is compared with is the part's, as the spare
# cells have no load.
[vars]
layout = "build/flowlp/results/asap7/scheduler/spare"

[files]
synth = "build/lp/synth/scheduler.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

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
# Frozen
# ============================================================================

# Release 1.4's signed-off layout is the start. Its pins, outline and grid
# stay as they are, and every start cell stays in its place. The fillers
# that the spare cells replaced need no entry under except: the placement
# item does not count filler cells, and an except name that matches no
# change fails the check (run with FILLER_0_0 listed: 0 cells removed, the
# name reported as matching no change).
[frozen]
start  = "build/flowlp/results/asap7/scheduler/closure/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9", "V7"]
reason = "the spare base is release 1.4's part to the chip and to its timing: the same pins, outline and grid above M7, and every start cell in its place; the spare cells stand on sites that fillers held, and those fillers (build/flowlp/reports/asap7/scheduler/spare/5_1_spare_removed.txt) are not start cells to the placement item"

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

# scan_en is free in the shift mode, so the capture paths between shifts are
# searched there too. The tester holds both resets high while shifting.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "raw resets, held high by the tester, into the same synchronizers as in the func mode"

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

# Bumps of 16 um on a 26.25 um pitch in two rows 53.1 um apart, eight to a
# row, with VDD and VSS staggered. Each bump feeds the M9 straps of its net
# under its pad, at four points a strap. The straps repeat every 6 um, VSS
# centred 3.08 um and VDD 6.08 um from the die's west edge.
[power]
sources.VDD = [["M9", 6.08, 20.50], ["M9", 6.08, 24.50], ["M9", 6.08, 28.50], ["M9", 6.08, 32.50], ["M9", 12.08, 20.50], ["M9", 12.08, 24.50], ["M9", 12.08, 28.50], ["M9", 12.08, 32.50], ["M9", 18.08, 20.50], ["M9", 18.08, 24.50], ["M9", 18.08, 28.50], ["M9", 18.08, 32.50],
               ["M9", 60.08, 20.50], ["M9", 60.08, 24.50], ["M9", 60.08, 28.50], ["M9", 60.08, 32.50], ["M9", 66.08, 20.50], ["M9", 66.08, 24.50], ["M9", 66.08, 28.50], ["M9", 66.08, 32.50], ["M9", 72.08, 20.50], ["M9", 72.08, 24.50], ["M9", 72.08, 28.50], ["M9", 72.08, 32.50],
               ["M9", 114.08, 20.50], ["M9", 114.08, 24.50], ["M9", 114.08, 28.50], ["M9", 114.08, 32.50], ["M9", 120.08, 20.50], ["M9", 120.08, 24.50], ["M9", 120.08, 28.50], ["M9", 120.08, 32.50], ["M9", 126.08, 20.50], ["M9", 126.08, 24.50], ["M9", 126.08, 28.50], ["M9", 126.08, 32.50],
               ["M9", 168.08, 20.50], ["M9", 168.08, 24.50], ["M9", 168.08, 28.50], ["M9", 168.08, 32.50], ["M9", 174.08, 20.50], ["M9", 174.08, 24.50], ["M9", 174.08, 28.50], ["M9", 174.08, 32.50],
               ["M9", 36.08, 73.60], ["M9", 36.08, 77.60], ["M9", 36.08, 81.60], ["M9", 36.08, 85.60], ["M9", 42.08, 73.60], ["M9", 42.08, 77.60], ["M9", 42.08, 81.60], ["M9", 42.08, 85.60],
               ["M9", 84.08, 73.60], ["M9", 84.08, 77.60], ["M9", 84.08, 81.60], ["M9", 84.08, 85.60], ["M9", 90.08, 73.60], ["M9", 90.08, 77.60], ["M9", 90.08, 81.60], ["M9", 90.08, 85.60], ["M9", 96.08, 73.60], ["M9", 96.08, 77.60], ["M9", 96.08, 81.60], ["M9", 96.08, 85.60],
               ["M9", 138.08, 73.60], ["M9", 138.08, 77.60], ["M9", 138.08, 81.60], ["M9", 138.08, 85.60], ["M9", 144.08, 73.60], ["M9", 144.08, 77.60], ["M9", 144.08, 81.60], ["M9", 144.08, 85.60], ["M9", 150.08, 73.60], ["M9", 150.08, 77.60], ["M9", 150.08, 81.60], ["M9", 150.08, 85.60],
               ["M9", 192.08, 73.60], ["M9", 192.08, 77.60], ["M9", 192.08, 81.60], ["M9", 192.08, 85.60], ["M9", 198.08, 73.60], ["M9", 198.08, 77.60], ["M9", 198.08, 81.60], ["M9", 198.08, 85.60], ["M9", 204.08, 73.60], ["M9", 204.08, 77.60], ["M9", 204.08, 81.60], ["M9", 204.08, 85.60]]
sources.VSS = [["M9", 33.08, 20.50], ["M9", 33.08, 24.50], ["M9", 33.08, 28.50], ["M9", 33.08, 32.50], ["M9", 39.08, 20.50], ["M9", 39.08, 24.50], ["M9", 39.08, 28.50], ["M9", 39.08, 32.50], ["M9", 45.08, 20.50], ["M9", 45.08, 24.50], ["M9", 45.08, 28.50], ["M9", 45.08, 32.50],
               ["M9", 87.08, 20.50], ["M9", 87.08, 24.50], ["M9", 87.08, 28.50], ["M9", 87.08, 32.50], ["M9", 93.08, 20.50], ["M9", 93.08, 24.50], ["M9", 93.08, 28.50], ["M9", 93.08, 32.50], ["M9", 99.08, 20.50], ["M9", 99.08, 24.50], ["M9", 99.08, 28.50], ["M9", 99.08, 32.50],
               ["M9", 141.08, 20.50], ["M9", 141.08, 24.50], ["M9", 141.08, 28.50], ["M9", 141.08, 32.50], ["M9", 147.08, 20.50], ["M9", 147.08, 24.50], ["M9", 147.08, 28.50], ["M9", 147.08, 32.50],
               ["M9", 189.08, 20.50], ["M9", 189.08, 24.50], ["M9", 189.08, 28.50], ["M9", 189.08, 32.50], ["M9", 195.08, 20.50], ["M9", 195.08, 24.50], ["M9", 195.08, 28.50], ["M9", 195.08, 32.50], ["M9", 201.08, 20.50], ["M9", 201.08, 24.50], ["M9", 201.08, 28.50], ["M9", 201.08, 32.50],
               ["M9", 9.08, 73.60], ["M9", 9.08, 77.60], ["M9", 9.08, 81.60], ["M9", 9.08, 85.60], ["M9", 15.08, 73.60], ["M9", 15.08, 77.60], ["M9", 15.08, 81.60], ["M9", 15.08, 85.60], ["M9", 21.08, 73.60], ["M9", 21.08, 77.60], ["M9", 21.08, 81.60], ["M9", 21.08, 85.60],
               ["M9", 63.08, 73.60], ["M9", 63.08, 77.60], ["M9", 63.08, 81.60], ["M9", 63.08, 85.60], ["M9", 69.08, 73.60], ["M9", 69.08, 77.60], ["M9", 69.08, 81.60], ["M9", 69.08, 85.60],
               ["M9", 111.08, 73.60], ["M9", 111.08, 77.60], ["M9", 111.08, 81.60], ["M9", 111.08, 85.60], ["M9", 117.08, 73.60], ["M9", 117.08, 77.60], ["M9", 117.08, 81.60], ["M9", 117.08, 85.60], ["M9", 123.08, 73.60], ["M9", 123.08, 77.60], ["M9", 123.08, 81.60], ["M9", 123.08, 85.60],
               ["M9", 165.08, 73.60], ["M9", 165.08, 77.60], ["M9", 165.08, 81.60], ["M9", 165.08, 85.60], ["M9", 171.08, 73.60], ["M9", 171.08, 77.60], ["M9", 171.08, 81.60], ["M9", 171.08, 85.60], ["M9", 177.08, 73.60], ["M9", 177.08, 77.60], ["M9", 177.08, 81.60], ["M9", 177.08, 85.60]]

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits 1:0 are ignored"

# ============================================================================
# Part's own goals
# ============================================================================

# The power goal of the limits counts the SRAMs at their typical-only model.
# The part's aim is the standard cells' share. The cell area may grow by the
# spare set alone: 32 modules of 180 sites of 0.054 by 0.27 um in the LEF,
# 83.981 um2, on release 1.2's 9,636.3 um2, so 9,720.281 um2.
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 17.38

[[goal]]
figure = "cell_area_um2"
max    = 9720.281
