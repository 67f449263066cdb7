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

# Bring the port buffers to their ports
# Global placement draws each port buffer towards its loads, and the wire from the port to the
# buffer is then driven from outside through the port's driving cell: in run route-3 the buffers of
# s_axi_awaddr[10] and [11] stood 156 um from their ports, and their inputs reached 439 ps of slew
# at SS against 320 ps. Each buffer on a port's net moves to the nearest free point 1 um inside the
# core from its pin, so that repair buffers the long wire from the buffer's own output or input.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {round(1.0 * $dbu)}]
set moved_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    error "port [$bterm getName] has no placed pin"
  }
  set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] || [$inst isFixed]} continue
    $inst setLocation $x $y
    incr moved_ports
  }
}
puts "Moved $moved_ports port buffers to their ports"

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

# Pad the cells beside the bank stacks
# In run route-3 legalization packed the rows just outside the channel mouths to 85 to 100% of
# their area, where global placement had left 40 to 60%, and detailed routing then found no room
# for pin access there. Cells within pad_reach of the channel and mouth blockages' bounding box of
# each engine, towards the core's middle and west, get one site of padding on each side for
# legalization, which keeps a row there at about three quarters of its sites at most. The padding
# lives only in this session: later stages legalize their new cells around the placed ones.
# The bank macros' boxes count too, so that the band reaches pad_reach into the open channel in
# front of the westmost bank column's pins. Without them, run route-13 placed cells there at 78 to
# 90% of the row area (5 um bins at x = 230 to 235 um, beside bank 0 of engine 0), and all 202
# violations that detailed routing left lay at x = 228.4 to 234.4 um, within 9 um of those pins.
set pad_reach 10.0
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach engine {0 1} {
  set band($engine) {}
}
set seeds {}
foreach blockage [$block getBlockages] {
  lappend seeds [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_engine?/u_bank*/u_macro [$inst getName]]} {
    lappend seeds [$inst getBBox]
  }
}
foreach box $seeds {
  set engine [expr {[$box yMin] > $middle_y ? 0 : 1}]
  set reach [expr {round($pad_reach * $dbu)}]
  set grown [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [$core xMax] [expr {[$box yMax] + $reach}]]
  if {$band($engine) eq {}} {
    set band($engine) $grown
  } else {
    lassign $band($engine) x0 y0 x1 y1
    lassign $grown g0 h0 g1 h1
    set band($engine) [list [expr {min($x0, $g0)}] [expr {min($y0, $h0)}] [expr {max($x1, $g1)}] [expr {max($y1, $h1)}]]
  }
}
set padded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach engine {0 1} {
    if {$band($engine) eq {}} continue
    lassign $band($engine) x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dpl::set_padding_inst $inst 1 1
      incr padded
      break
    }
  }
}
foreach engine {0 1} {
  if {$band($engine) eq {}} {
    error "no channel blockage found in engine$engine's half"
  }
  lassign [lmap v $band($engine) {expr {double($v) / $dbu}}] x0 y0 x1 y1
  puts [format "Padding band of engine%d: x %.2f to %.2f um, y %.2f to %.2f um" $engine $x0 $x1 $y0 $y1]
}
puts "Padded $padded cells beside the bank stacks"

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
