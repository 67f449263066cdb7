# ULBP timing report at one corner

set corner $::env(CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(TIMING_DB)
set_design_rules

# Load the parasitics
# PARASITICS is placement, global_routing or a SPEF file of this corner.
set parasitics $::env(PARASITICS)
if {$parasitics in {placement global_routing}} {
  source $::env(FLOW_DIR)/wire_rc.tcl
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}

# Read the constraints after the parasitics, since the SDC picks its port budgets' reference
# register from the timing of the moment (at_mean_arrival), as sign-off does
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set name [file rootname [file tail $::env(TIMING_DB)]]_$corner
puts "Timing at $corner on [file tail $::env(TIMING_DB)] with $parasitics parasitics, scan_en held low"

# Report the worst paths and the endpoint list
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${name}_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $::env(REPORTS_DIR)/${name}_hold.rpt
report_check_types -max_delay -violators -format end -digits 1 > $::env(REPORTS_DIR)/${name}_endpoints.rpt
report_check_types -min_delay -violators -format end -digits 1 > $::env(REPORTS_DIR)/${name}_hold_endpoints.rpt
puts "Reports in $::env(REPORTS_DIR)/${name}_*.rpt"
