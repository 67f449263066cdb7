# ULBP scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because their Liberty has a typical view only.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Leave scan_en free, so that its paths to every scan flop and clock gate are timed against
# scan_clk within the port budget below. Every clock gate passes scan_clk as a clock either way.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" tb_*]

# Port budgets
set shift_side [at_mean_arrival scan_clk]
set_input_delay {*}$shift_side -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$shift_side -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift_side -max 4000 [all_outputs]
set_output_delay {*}$shift_side -min 0 [all_outputs]
