--allow-hierarchical-const
ame_pkg.sv
clock_gate.sv
icg_model.sv
stubs.sv
vector_store.sv
cu_tracker.sv
store_harness.sv
store_helpers.sv
readout_properties.sv
readout_helpers.sv
memory_properties.sv
memory_helpers.sv
cu_helpers.sv
