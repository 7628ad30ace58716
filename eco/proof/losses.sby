[tasks]
prove_reset
prove_any
cover_reset
cover_any

[options]
prove_reset: mode prove
prove_reset: aigsmt z3
prove_any: mode prove
prove_any: depth 4
cover_reset: mode cover
cover_reset: depth 12
cover_any: mode cover
cover_any: depth 4
multiclock on
timeout 120

[engines]
prove_reset: abc pdr
prove_any: smtbmc z3
cover_reset: smtbmc z3
cover_any: smtbmc z3

[script]
# The RTL imports its package in the module header, which only the slang
# front end reads. The properties need the Verilog front end's global clock.
plugin -i slang
read_slang --threads 1 --top ed_lane_registers ed_pkg.sv ed_clock_gate.sv ed_lane_registers.sv sg13g2_slgcp_1.sv
expose ed_lane_registers/losses
expose ed_lane_registers/clear_delayed
read_verilog -sv -formal ed_pkg.sv ed_losses_proof.sv
prove_reset: hierarchy -top ed_losses_proof -chparam START_IN_RESET 1
cover_reset: hierarchy -top ed_losses_proof -chparam START_IN_RESET 1
prove_any: hierarchy -top ed_losses_proof -chparam START_IN_RESET 0
cover_any: hierarchy -top ed_losses_proof -chparam START_IN_RESET 0
prep -top ed_losses_proof

[files]
rtl/ed_pkg.sv
rtl/ed_clock_gate.sv
rtl/ed_lane_registers.sv
sg13g2_slgcp_1.sv
ed_losses_proof.sv
