# ULBP synthesis hook, run on the elaborated design before synthesis

# Name the flops of unpacked arrays by element
source $::env(FLOW_ROOT)/flow/array_names.tcl

# Keep every state register as the RTL encodes it
# With SYNTH_HIERARCHICAL the flow's first synth pass runs without SYNTH_ARGS, so -nofsm cannot
# reach it, and in run route-6 its FSM pass recoded the UCI planner's 5-bit step register into 18
# one-hot flops, which sign-off's comparison of registers with the RTL could not pair (1,950
# next states differed). The FSM passes skip a wire whose fsm_encoding is "none".
yosys setattr -set fsm_encoding {"none"} w:*
puts "canonicalize: FSM recoding off on every wire"
