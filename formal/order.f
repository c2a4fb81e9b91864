ame_pkg.sv
clock_gate.sv
icg_model.sv
stubs.sv
pass_sequencer.sv
order_harness.sv
cu_tracker.sv
order_properties.sv
order_helpers.sv
