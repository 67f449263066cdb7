# ULBP placement repair and legalization

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/4_1_global.odb
source $::env(FLOW_DIR)/platform.tcl
set_design_rules

# Replace logic with a constant output by tie cells, before the constraints' case analysis is read
source $::env(FLOW_DIR)/tie_constants.tcl

read_sdc $::env(SDC_FILE)

# Release scan_en as in global placement
source $::env(FLOW_DIR)/release_scan_en.tcl

# Buffer the scan inputs, which had no load before stitching
buffer_ports -inputs

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Buffer every net again for timing
# Global placement keeps none of its own repair, so repair_design buffers the high-fanout enables
# here, and alone it strung up to 30 buffers in a row on the multiplexers' enables (-1,039 ps,
# run place-12). The resizer's full rebuffering, the step that follows repair_design inside timing-
# driven global placement, builds trees for timing instead. It is reached only through a test
# command of the resizer, given no pin so that it takes every net.
rsz::fully_rebuffer NULL
global_connect

# Record the engine fences and remove them
# The legalizer swaps the cells of a group at random, a hundred times their number, and copies the
# group's list of cells at every swap, so on groups of 78,000 cells it had not finished after 17
# minutes (run place-12). Global placement has put every engine cell in its fence, so the cells
# are legalized without the fences, and the boxes are kept as block properties for the checks.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  odb::dbStringProperty_create $block fence_[$region getName] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Legalize
# Cells drawn to the pins at the end of a blocked channel may have to move 40 um to a row, beyond
# the legalizer's default reach of 27 um.
detailed_placement -max_displacement {80 80}
optimize_mirroring
check_placement -verbose

write_db $results/4_place.odb

# Report functional timing at the slow corner with ideal clocks
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 \
  -format summary > $reports/4_place_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
