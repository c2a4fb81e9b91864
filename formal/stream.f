ame_pkg.sv
clock_gate.sv
icg_model.sv
stubs.sv
pass_sequencer.sv
subblock_vectors.sv
stream_harness.sv
stream_properties.sv
stream_helpers.sv
cu_tracker.sv
order_properties.sv
order_helpers.sv
