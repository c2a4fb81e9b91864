ame_pkg.sv
pass_sequencer.sv
reference_fetch.sv
clock_gate.sv
icg_model.sv
stubs.sv
fill_harness.sv
fill_reads.sv
