ame_pkg.sv
clock_gate.sv
icg_model.sv
stubs.sv
cost_compare.sv
cu_tracker.sv
compare_harness.sv
compare_helpers.sv
