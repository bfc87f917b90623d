# ============================================================================
# scheduler_eco1.toml : sign-off of release 1.2, an ECO on release 1.1
# ============================================================================

include = "signoff/scheduler.limits.toml"
design  = "eco/scheduler_eco1.json"

# The patched RTL's netlist, and the layout that the ECO made from the routed
# database of release 1.1
[files]
synth = "build/eco1/synth/scheduler.v"
def   = "build/flow/results/asap7/scheduler/eco1/6_final.def"
gds   = "build/flow/results/asap7/scheduler/eco1/6_final.gds"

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

# Release 1.1's routed layout is the start. The logic and the netlist change
# with the patch, and new cells and their wires need M1 to M7.
[frozen]
start  = "build/flow/results/asap7/scheduler/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9", "V7"]
reason = "the block's abstract, outline, power grid, start cells and clock tree are those of release 1.1; the new registers of UNCORRECTABLE_QUEUE are new clock sinks, and the cells listed after them are the routed cells that the patch left without a load and removed (build/eco1/patch.rpt)"
# The new registers, then the removed cells as the patch reports them
except = ["u_control_registers.queue_*",
          "_061806_", "_062525_", "_062538_", "_062539_", "_062540_", "_062541_",
          "_068055_", "_068056_", "_073357_", "_073362_", "_073363_", "_073380_",
          "_073575_", "_073576_", "_073577_", "_073607_", "_073633_", "_073634_",
          "_073635_", "_073636_", "_073678_", "_073679_", "_073680_", "_073681_",
          "_074902_", "_074903_", "_074904_", "_074905_", "_074907_", "_074914_",
          "_074915_", "_074916_", "_074917_", "_074927_", "_074928_", "_074939_",
          "_074940_", "_074980_", "_074983_", "_074984_", "_074985_", "_074986_",
          "_074987_", "_074988_", "_074989_", "_074990_", "_074991_", "_074992_",
          "_075007_", "_075008_", "_083924_", "_083925_", "_083926_", "_083927_",
          "_083928_", "_083929_", "_083968_", "_083969_", "_083984_", "_084930_",
          "_084962_", "_084963_", "_084964_", "_084968_", "_084969_", "_084973_",
          "_084974_", "_084975_", "_084976_", "_084977_", "_084978_", "_084979_",
          "_084980_", "_084983_", "_084984_", "_084991_", "_084994_", "_085011_",
          "_085065_", "_085105_", "_091771_", "_091772_", "_091912_", "_095014_",
          "_095022_", "_095023_", "_095024_", "_095025_", "_095191_", "_095196_",
          "_095197_", "_095198_", "_095199_", "_095200_", "_095203_", "_096222_",
          "_099352_", "_099353_", "load_slew120053", "load_slew120054", "load_slew121406", "load_slew122419",
          "load_slew122615", "load_slew122616", "load_slew122618", "load_slew122619", "load_slew122661", "load_slew122662",
          "load_slew122663", "load_slew122701", "load_slew122727", "load_slew122728", "load_slew122737", "load_slew126765"]

# Targets of the ECO, from the estimate of the specification's section 19.5
[[goal]]
figure = "cells_added"
max    = 800

[[goal]]
figure = "nets_rerouted"
max    = 2700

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

# The committed abstract, models and constraints equal those that make
# handoff writes from the routed layout.
[[rebuilt]]
committed = "views/*.lef"
built     = "build/eco1/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/eco1/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/eco1/handoff/*.sdc"
