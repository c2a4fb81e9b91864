ame_pkg.sv
pass_sequencer.sv
vector_store.sv
clock_gate.sv
icg_model.sv
stubs.sv
queue_harness.sv
queue_properties.sv
