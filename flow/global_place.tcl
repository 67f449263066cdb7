# ULBP global placement

set results $::env(RESULTS_DIR)
read_db $results/3_pdn.odb
source $::env(FLOW_DIR)/platform.tcl
set_design_rules
read_sdc $::env(SDC_FILE)

# Release scan_en
source $::env(FLOW_DIR)/release_scan_en.tcl

# Put cells that stand in a fence and belong to no group into the fence's group
# Port buffers, ties and repair buffers are created outside the engines' groups, and the placers
# would push every one of them out of the fences.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence left bottom right top group
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "Joined $joined cells to the fences that they stand in"
}

# Buffer the ports and spread the constants
buffer_ports
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
global_connect
join_fences

# Place the cells
# The placer's timing repair would keep its buffers, and every one of them belongs to no group, so
# they were placed outside the fences and doubled the wire length (run place-12). Its repair only
# weights the nets here, and placement repair buffers the nets afterwards.
global_placement -timing_driven -density 0.60 -overflow 0.05 -keep_resize_below_overflow 0
join_fences

# Stitch the scan chains by location
source $::env(FLOW_DIR)/scan_chains.tcl

write_db $results/4_1_global.odb
