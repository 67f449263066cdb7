# ULBP limits
kind = "block"
kit = "asap7"

# Planned 50,000 cells; a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_128x64 = 1.2
fakeram7_64x256 = 2.5

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Functional port budgets by interface
[[timing.port]]
name = ["tb_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
load_ff = 10

[[timing.port]]
name = ["cb_*", "cw_*", "uci_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["mod0_*", "mod1_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["grant_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["reg_clk_phase"]
modes = ["func"]
output_ns = [0.0, 0.55]

# Reset and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput: one 64-bit word per cycle per engine at 64 lanes, scaled by lanes
[[goal]]
figure = "bench_lanes"
min = 32
max = 64

[[goal]]
figure = "throughput_per_lane"
value = "bench_engine_words_per_cycle * 64 / bench_lanes"
min = 1.0

# Outline fixed at RTL freeze (commit 79b7013): die 368.28 x 184.14 um, 674 rows
[[goal]]
figure = "die_width_um"
min = 368.27
max = 368.29

[[goal]]
figure = "die_height_um"
min = 184.13
max = 184.15
