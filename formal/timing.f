ame_pkg.sv
clock_gate.sv
icg_model.sv
stubs.sv
reference_fetch.sv
interpolation_column.sv
residual_hadamard.sv
original_store.sv
search_datapath.sv
cost_compare.sv
timing_harness.sv
timing_properties.sv
residual_properties.sv
column_properties.sv
