# ULBP global routing and repair

set corners {WC BC}
source $::env(FLOW_DIR)/corners.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/4_cts.odb
set_design_rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/release_scan_en.tcl
set_propagated_clock [all_clocks]

# Correlate the global-route estimate with extraction
source $::env(FLOW_DIR)/wire_rc.tcl

# Reserve routing resources
# With the platform's 0.25 on every layer, global routing overflowed along the macro edges by
# the context stores and the codeword slots, on every layer, while no layer was 30% used. Those
# edges are short of capacity because of the pins and halos there, so the upper layers keep less
# in reserve, and M2 and M3 keep the platform's share for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# Route globally
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# Read the constraints again on the routed estimate
# The SDC sets the port budgets against the register at the mean clock arrival, picked from the
# timing of the moment; read before the global-route parasitics, it picks one by arrivals without
# wires. In route-4 the project's final report, which read the SDC before the parasitics,
# counted from a register that arrived 20.2 ps later than the one that sign-off picks.
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/release_scan_en.tcl
set_propagated_clock [all_clocks]
puts "After global route"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on global-route parasitics at both corners
# SETUP_REPAIR_TNS works as in the clock tree stage.
# Detailed routing loads some nets more than this estimate: in run route-6 global route read setup
# +6.97 ps, and extraction of the routed design -97.20 ps on the bank reader chains, whose routed
# nets carried 18 to 21 fF at 150 to 230 ps of slew. Slew, capacitance and setup are therefore
# repaired here with the ECO stage's 10% and 10 ps of margin.
set setup_share [expr {[info exists ::env(SETUP_REPAIR_TNS)] ? $::env(SETUP_REPAIR_TNS) : 100}]
repair_design -slew_margin 10 -cap_margin 10
if {$setup_share > 0} {
  repair_timing -setup -setup_margin 10 -repair_tns $setup_share -skip_buffer_removal
}
# Hold at the macros' inputs is left out of this repair and kept to the clock-tree stage's and the
# ECO stage's. The global-route estimate of a macro's clock follows the jogs of its routing
# guides: in run route-13 it put engine 0's bank 6 clock at 434.4 ps where extraction of the
# routed design read 329.9 ps, and the six hold buffers that this repair then put on each of the
# bank's address and enable pins made a setup miss of -305.5 ps there once routed. The exception
# lives only around this repair; the reports below time those pins again.
set macro_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -quiet [$inst getName]/*] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
        lappend macro_inputs $pin
      }
    }
  }
}
if {[llength $macro_inputs] == 0} {
  error "no macro input pins found"
}
puts "Hold repair leaves out [llength $macro_inputs] macro input pins"
set_false_path -hold -to $macro_inputs
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
unset_path_exceptions -hold -to $macro_inputs
global_route -start_incremental
detailed_placement -max_displacement {50 50}
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
check_placement -verbose

# Check antennas
# The kit's technology LEF states no antenna rule, so this is expected to find nothing, and a
# finding would stop here.
estimate_parasitics -global_routing
if {[check_antennas -report_file $reports/5_1_antennas.rpt]} {
  error "antenna violations after global route"
}

write_db $results/5_1_grt.odb

# Report functional timing with scan_en held low, as sign-off does
set_case_analysis 0 [get_ports scan_en]
puts "After repair"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $reports/5_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/5_1_electrical.rpt
