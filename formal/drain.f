--allow-hierarchical-const
ame_pkg.sv
clock_gate.sv
icg_model.sv
stubs.sv
vector_store.sv
store_harness.sv
store_helpers.sv
