// ============================================================================
// bench.f : sources of the top-level testbench run
// ============================================================================
rtl/sim/fakeregfile_64x64.sv
rtl/sim/ICGx1_ASAP7_75t_L.sv
rtl/synchronizer.sv
rtl/clock_gate.sv
rtl/sram_64x64.sv
rtl/secded_encoder.sv
rtl/secded_decoder.sv
rtl/update_queue.sv
rtl/counter_bank.sv
rtl/slot_timer.sv
rtl/request_ingress.sv
rtl/request_matrix.sv
rtl/round_robin_arbiter.sv
rtl/matcher.sv
rtl/egress_credit.sv
rtl/grant_egress.sv
rtl/cell_bus_stage.sv
rtl/apb_bridge.sv
rtl/control_registers.sv
rtl/scheduler.sv
model/scheduler_model.sv
tb/scheduler_tb.sv
