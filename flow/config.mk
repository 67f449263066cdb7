# ULBP synthesis settings

export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = ulbp
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_ROOT)/constraints/ulbp_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Time synthesis at the slow corner, because the platform's default is the fast one
export CORNER = WC

# Offer all three Vt flavors with LVT first
# The first flavor gives the flops, ties and clock buffers. RVT alone misses 800 MHz on long
# adder paths, and SLVT is left for the paths that need it, since at most 35% of cells may be SLVT.
export ASAP7_USE_VT = LVT RVT SLVT

# Leave adders to ABC and skip the early ABC pass inside synth
# The kit's full and half adder cells are slow, and ABC's timing-driven pass maps them better.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flatten the units inside each engine and at the top level, joining levels with /
# Kept apart, every unit saw its inputs as free, and run synth-7 measured the cells that only a
# flat netlist removes (constant fields, equal registers and shared terms across units). The
# engines, reset stages, clock gates, divider, UCI port and SRAM wrappers stay modules
# (flow/canonicalize.tcl), so every engine cell is still named under u_engine0/ or u_engine1/.
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = /
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Carry constants, unused outputs and joined inputs across the kept modules' ports
# Each engine otherwise kept logic for outputs that the top never reads and inputs that it ties,
# and the mended RTL of route-15 came to 150,263 cells without buffers and ties against the
# 150,000 that sign-off allows. With this setting the same RTL gives 149,774 (run synth-9).
export SYNTH_OPT_HIER = 1

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Keep unpacked arrays as registers
# Inferred memories were widened and took their address registers into the read ports, so the
# netlist's registers no longer paired with the RTL's in sign-off's rtl check.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Name the flops of unpacked-array registers by element (out_count[0][3]), and recode no state
# register (flow/canonicalize.tcl)
# The frontend flattens each array into one vector, and the flops would otherwise be named by the
# flat bit (out_count[10]), which pairs with no RTL register in sign-off's rtl check; a recoded
# state register pairs with none either.
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/canonicalize.tcl
