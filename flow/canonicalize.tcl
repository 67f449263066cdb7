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

# Keep the modules whose boundary is part of the design
# Each engine stays one module, so that every cell of it is named under u_engine0/ or u_engine1/
# and the floorplan can fence it. Each unit's reset stage stays a register of its own beside the
# unit, which a flat netlist would merge into one. The clock gates and the divider keep the ICG
# names that the clock tree and the constraints look up. The UCI port keeps its request registers
# at the port, since the engines' fetch offsets would otherwise tie five port bits. Elaboration
# names each module after its instance (ulbp_reset_stage$ulbp.u_core_reset).
foreach type {ulbp_engine ulbp_reset_stage ulbp_clock_gate ulbp_clock_divider ulbp_uci_port
              ulbp_sram_128x64 ulbp_sram_256x128 ulbp_sram_64x256} {
  yosys select -assert-min 1 "${type}\$*"
  yosys setattr -mod -set keep_hierarchy 1 "${type}\$*"
}
puts "canonicalize: engines, reset stages, clock gates, divider, UCI port and SRAM wrappers kept"
