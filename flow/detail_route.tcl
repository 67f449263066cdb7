# ULBP detailed routing
#
# The router follows the global route's guides and needs no timing, so the constraints are not read.

set corners {WC BC}
source $::env(FLOW_DIR)/corners.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_1_grt.odb
set_design_rules

# Route in detail
# At this size the router's first pass took 42 minutes on 7 threads and left 75,757 violations,
# and the second had 78,022 left at 30% (trial on the netlist of run place-7). The router
# therefore stops after pass 8, the ninth pass since they count from 0, so that the whole flow
# ends within a working session; what violations remain are reported here and fail sign-off's
# routing check.
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 8 -verbose 1
puts "Detailed route left [detailed_route_num_drvs] violations"

write_db $results/5_route.odb

# Report antennas on the routed wires
# The kit's technology LEF states no antenna rule, so this is expected to find nothing. Sign-off's
# antenna check judges the final database.
check_antennas -report_file $reports/5_route_antennas.rpt
