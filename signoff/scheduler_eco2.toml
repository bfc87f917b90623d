# ============================================================================
# scheduler_eco2.toml : sign-off of release 1.5's metal-only ECO on the spare base
# ============================================================================

include = "signoff/scheduler_lp.limits.toml"
design  = "eco/scheduler_eco2.json"

# The patched RTL's netlist, and the layout that the ECO made from the routed
# database of the spare base by wiring spare cells alone
[files]
synth = "build/eco2/synth/scheduler.v"
def   = "build/flowlp/results/asap7/scheduler/eco2/6_final.def"
gds   = "build/flowlp/results/asap7/scheduler/eco2/6_final.gds"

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

# The base layers of the spare base are the ECO's mask set: no cell is added,
# removed, moved or resized, and only the layers that the rewired nets need
# may change.
[frozen]
start  = "build/flowlp/results/asap7/scheduler/spare/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M8", "V8", "M9", "V7"]
reason = "a metal-only ECO: the base's cells, fill and placement are fixed, and the grid above M7 is not touched"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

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
# Handed-off views
# ============================================================================

# The ECO part's abstract, models and constraints, in a folder of their own,
# equal those that make handoff writes from its routed layout.
[[rebuilt]]
committed = "views/scheduler_eco2/*.lef"
built     = "build/eco2/handoff/*.lef"

[[rebuilt]]
committed = "views/scheduler_eco2/*.lib"
built     = "build/eco2/handoff/*.lib"

[[rebuilt]]
committed = "views/scheduler_eco2/*.sdc"
built     = "build/eco2/handoff/*.sdc"

# ============================================================================
# Part's own goals
# ============================================================================

# The power goal of the limits counts the SRAMs at their typical-only model.
# The part's aim is the standard cells' share, and its cell area is the spare
# base's, which may exceed release 1.2's 9,636.3 um2 by the spare set's
# 83.981 um2 alone.
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 17.38

[[goal]]
figure = "cell_area_um2"
max    = 9720.281
