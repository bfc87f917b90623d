# Request-grant scheduler, 800 MHz part with recovered power: limits from the specification
# Same block, clocks, pins and outline as the 800 MHz part of release 1.2, with
# its standard-cell power on the workload 10% under that part's.
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 2.0                   # static drop per rail
clock_slew_ps = 40                  # maximum transition on clock nets

[timing]
max_slew_ns = 0.070                 # maximum transition on data nets
max_delay_ns = 1.25                 # crossings and asynchronous inputs: one core_clk period

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets by interface
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "grant_*"
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "credit_*"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "cell_bus_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"                    # signals and clocks on M1 to M7
top_supply_layer = "M9"             # power grid on M8 and M9

[power]
macro_mw.fakeregfile_64x64 = 3.0    # assumed power of each counter-bank SRAM

# Throughput and latency
[[goal]]
figure = "bench_grants_per_slot"
min = 32

[[goal]]
figure = "bench_updates_per_slot"
min = 32

[[goal]]
figure = "bench_uncontended_latency_cycles"
max = 30

# Outline fixed at RTL freeze: 210.06 x 106.11 um for 47% starting utilization
[[goal]]
figure = "die_area_um2"
min = 22285
max = 22295

# Power on the sustained workload: standard cells at most 17.38 mW (10% under
# 19.31 mW), with the eight SRAMs at their 59.49 mW
[[goal]]
figure = "power_mw"
max = 76.87
