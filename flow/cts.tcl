# ULBP clock tree

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Repair again at one corner
# With both corners in one session, OpenSTA gives reg_clk the latency of one corner at the other,
# which misjudges the crossings between core_clk and reg_clk by about 100 ps and leaves hold that
# it cannot see. After the repair on both corners, hold is repaired at FF alone, then setup and
# hold at SS alone.
if {[info exists ::env(REPAIR_CORNER)]} {
  set corner $::env(REPAIR_CORNER)
  lassign [dict get {BC {4_1_cts 4_2_cts} WC {4_2_cts 4_cts}} $corner] input output
  set corners [list $corner]
  source $::env(FLOW_DIR)/corners.tcl
  read_db $results/$input.odb
  set_design_rules
  source $::env(FLOW_DIR)/wire_rc.tcl
  set_wire_rc -clock -layers {M6 M7}
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::env(FLOW_DIR)/release_scan_en.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts "Before repair at $corner"
  report_worst_slack -max
  report_worst_slack -min

  set setup_share [expr {[info exists ::env(SETUP_REPAIR_TNS)] ? $::env(SETUP_REPAIR_TNS) : 100}]
  if {$corner eq "WC" && $setup_share > 0} {
    repair_timing -setup -repair_tns $setup_share -skip_buffer_removal
  }
  repair_timing -hold -hold_margin 10 -max_buffer_percent 30
  detailed_placement -max_displacement {50 50}
  check_placement -verbose
  estimate_parasitics -placement
  write_db $results/$output.odb

  # Report functional timing with scan_en held low, as sign-off does
  set_case_analysis 0 [get_ports scan_en]

  puts "After repair at $corner"
  report_design_area
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${output}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > $reports/${output}_${corner}_hold.rpt
  exit
}

set corners {WC BC}
source $::env(FLOW_DIR)/corners.tcl
read_db $results/4_place.odb
set_design_rules

# Estimate clock wires with the corrected layer values
# The corrected values of M6 and M7 average 15.2 ohm/um and 0.145 fF/um, against the platform's
# 12.2 ohm/um and 0.161 fF/um, and they are what the trunk and trees were measured with.
source $::env(FLOW_DIR)/wire_rc.tcl
set_wire_rc -clock -layers {M6 M7}
read_sdc $::env(SDC_FILE)

# Release scan_en as in placement
source $::env(FLOW_DIR)/release_scan_en.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# Convert database units to um
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Return a box in um, grown by a margin
proc box_um {box {margin 0.0}} {
  return [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
               [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
}

# Create a clock buffer from one net to a new one at a point in um
# The new net is named apart from its buffer, because a SPEF reader takes a node NAME:N of a net
# that shares an instance's name for a pin of that instance.
proc add_clock_buffer {name master input_net point} {
  set block [ord::get_db_block]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  move_to $inst $point
  return $output_net
}

# Place an instance at a point in um, pushed off macros and blockages
proc move_to {inst point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [free_point $point] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Return the nearest point inside the core and outside every macro halo and placement blockage
# Points are tried on squares of growing size around the wanted one, 1 um apart.
proc free_point {point} {
  global obstacles
  lassign [box_um [[ord::get_db_block] getCoreArea] -1.0] core_left core_bottom core_right core_top
  lassign $point x0 y0
  for {set size 0} {$size <= 100} {incr size} {
    set found {}
    for {set dx -$size} {$dx <= $size} {incr dx} {
      set steps [expr {abs($dx) == $size ? 1 : max(2 * $size, 1)}]
      for {set dy -$size} {$dy <= $size} {incr dy $steps} {
        set x [expr {$x0 + $dx}]
        set y [expr {$y0 + $dy}]
        if {$x < $core_left || $x > $core_right || $y < $core_bottom || $y > $core_top} continue
        set free 1
        foreach box $obstacles {
          lassign $box left bottom right top
          if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set free 0
            break
          }
        }
        if {$free} {
          lappend found [list [expr {abs($dx) + abs($dy)}] $x $y]
        }
      }
    }
    if {[llength $found]} {
      return [lrange [lindex [lsort -real -index 0 $found] 0] 1 2]
    }
  }
  error "no free point within 100 um of $point"
}

# Return the median point of some instance pins, in um
proc median_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  return [list [um $x] [um $y]]
}

# Return the middle of the bounding box of some instance pins, in um
proc middle_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "no clock sinks to place a tap for"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [um [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]] \
               [um [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]]]
}

# Collect what new cells must stay off
set halo 2.5
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [box_um [$inst getBBox] $halo]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [box_um [$blockage getBBox]]
}

# Find the clock gates
set gates {}
foreach name {u_engine0_gate/u_icg u_engine1_gate/u_icg u_clock_divider/u_gate/u_icg} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock gate $name is missing from the netlist"
  }
  lappend gates $inst
}
lassign $gates engine0_gate engine1_gate divider_gate

# Swap the clock gates for the SLVT gate of twice the drive
# The netlist's ICGx1 RVT takes 37.4 ps at SS to drive the first tree buffer and ICGx2 SLVT
# 19.7 ps (make measure-trunk). The cell and its pins do the same, so only the master changes.
foreach gate $gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
}
set port_net [[$block findBTerm clk] getNet]

# Detach the macro clock pins
# The tree builder would give the macros a tree of their own. They are hung on their engine's
# register tree once that is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "macro [$inst getName] has no clock"
  }
  lappend macro_pins [list $pin $net]
  $pin disconnect
}
puts "Detached [llength $macro_pins] macro clock pins"

# Find the engine tap
# The tap is the middle of both engines' sinks, flops and macros, so that each engine subtree is
# balanced from it.
set engine_sinks {}
foreach gate [list $engine0_gate $engine1_gate] {
  set engine_net [[$gate findITerm GCLK] getNet]
  foreach iterm [$engine_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend engine_sinks $iterm
    }
  }
}
foreach entry $macro_pins {
  lappend engine_sinks [lindex $entry 0]
}
set engine_tap [free_point [middle_of $engine_sinks]]
puts [format "Engine tap at %.1f %.1f um over %d sinks" {*}$engine_tap [llength $engine_sinks]]

# Split the shared sinks between the corner branch and the engine tap
# Most shared registers sit in the west third, but port stages and a few others sit among the
# engines, hundreds of um from the corner. Each shared sink goes to the nearer of the two taps, the
# median of the shared sinks in the west and the engine tap, and the far ones get a tree of their
# own from the end of the trunk, ahead of the gates.
set shared_sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ni [list $engine0_gate $engine1_gate]} {
    lappend shared_sinks $iterm
  }
}
set shared_tap [median_of $shared_sinks]
foreach pass {1 2} {
  set west_sinks {}
  set east_sinks {}
  foreach iterm $shared_sinks {
    lassign [[$iterm getInst] getLocation] x y
    lassign $shared_tap west_x west_y
    lassign $engine_tap east_x east_y
    set to_west [expr {abs([um $x] - $west_x) + abs([um $y] - $west_y)}]
    set to_east [expr {abs([um $x] - $east_x) + abs([um $y] - $east_y)}]
    if {$to_east < $to_west && [$iterm getInst] ne $divider_gate} {
      lappend east_sinks $iterm
    } else {
      lappend west_sinks $iterm
    }
  }
  set shared_tap [median_of $west_sinks]
}
set shared_tap [free_point $shared_tap]
puts [format "Shared tap at %.1f %.1f um over %d sinks, %d shared sinks at the engine tap" \
  {*}$shared_tap [llength $west_sinks] [llength $east_sinks]]

# Place the root buffer at the clock port
# The port lies at the southwest corner, so the root sits in the first row beside it.
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
lassign [box_um $core] core_left core_bottom
set root_point [list [expr {max([um $port_x], $core_left + 1.0)}] [expr {$core_bottom + 0.5}]]
set root_net [add_clock_buffer clock_root BUFx16f_ASAP7_75t_SL $port_net $root_point]

# Build the trunk to the engine tap
# Buffers stand at most 100 um apart along the line from the root to the tap. A BUFx12f SLVT every
# 100 um costs 37.4 ps/100um at SS with 48 ps of slew, against 39.6 ps for a BUFx16f and 44.2 ps
# for a BUFx24, because a larger buffer loads the stage before it more than it speeds its own.
# Spacings of 150 um save 1 ps/100um more at 84 ps of slew, which leaves no room for a segment
# routed round a macro (make measure-trunk). The last buffer stands at the tap and drives both
# gates.
set trunk_step 100.0
set trunk_master BUFx12f_ASAP7_75t_SL
lassign $root_point root_x root_y
lassign $engine_tap tap_x tap_y
set trunk_length [expr {abs($tap_x - $root_x) + abs($tap_y - $root_y)}]
set segments [expr {int(ceil($trunk_length / $trunk_step))}]
set trunk_nets {}
set net $root_net
for {set i 1} {$i <= $segments} {incr i} {
  set point [list [expr {$root_x + ($tap_x - $root_x) * $i / $segments}] \
                  [expr {$root_y + ($tap_y - $root_y) * $i / $segments}]]
  set net [add_clock_buffer clock_trunk_$i $trunk_master $net $point]
  lappend trunk_nets $net
}
puts [format "Trunk of %.0f um in %d segments" $trunk_length $segments]

# Move both engine gates to the tap
foreach gate [list $engine0_gate $engine1_gate] offset {1.0 -1.0} {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  move_to $gate [list $tap_x [expr {$tap_y + $offset}]]
}

# Hang the far shared sinks on the trunk end
set east_net [add_clock_buffer clock_shared_east BUFx12f_ASAP7_75t_SL $net [list $tap_x $tap_y]]
foreach iterm $east_sinks {
  $iterm disconnect
  $iterm connect $east_net
}

# Build the shared branch
# The branch leaves the root near the corner and ends at the middle of the shared sinks.
lassign $shared_tap shared_x shared_y
set branch_length [expr {abs($shared_x - $root_x) + abs($shared_y - $root_y)}]
set segments [expr {int(ceil($branch_length / $trunk_step))}]
set branch_nets {}
set net $root_net
for {set i 1} {$i <= $segments} {incr i} {
  set point [list [expr {$root_x + ($shared_x - $root_x) * $i / $segments}] \
                  [expr {$root_y + ($shared_y - $root_y) * $i / $segments}]]
  set net [add_clock_buffer clock_branch_$i $trunk_master $net $point]
  lappend branch_nets $net
}
set branch_end $net

# Move the shared sinks to the shared tree root and the divider gate to the branch end
# The gate and the register tree add their own delay, so the gate is fed ahead of the shared
# tree root and padded on its own.
set shared_net [add_clock_buffer clock_shared BUFx12f_ASAP7_75t_SL $branch_end $shared_tap]
foreach iterm $west_sinks {
  $iterm disconnect
  $iterm connect [expr {[$iterm getInst] eq $divider_gate ? $branch_end : $shared_net}]
}
puts "Port net [$port_net getName] now drives [llength [$port_net getITerms]] pin"

# Build each engine's tree as a split tree
# The tool's own builder gave the engine trees seven and eight levels, 232 ps from the gate
# outputs. This tree is the split tree of the insertion budget: a buffer beside the gate, then a
# buffer at the middle of each half of the engine's flops, then of each quarter of a box, until a
# box holds 64 flops or fewer on average, with a repeater on every branch longer than 100 um. Every
# branch gets the same number of levels, whatever its flop count, so that the leaves arrive
# together. A last box with more than leaf_load flops gets as many leaf buffers side by side, each
# at the middle of its share of the flops, so that no leaf drives more than leaf_load.
# Boxes of 32 flops took one level more, and the latest engine 0 flop was 351.5 ps from the clock
# port at SS after the tree (run route-4, placement parasitics), against 350 ps.
# Each flop moves to the leaf buffer of its box, and the tool builds nothing below the gates.
# A leaf drives at most 32 flops. Leaves of up to 40 left 13 clock pins at 60.6 to 69.1 ps of slew at
# TT on one 41-sink leaf beside engine 0's bank reader in run route-14 (limit 60 ps), where the
# leaf buffer's own output read 23.6 ps and its wire on M1 to M4 added the rest.
set leaf_flops 64
set leaf_load 32

# Repeat an engine branch only beyond 140 um
# The first branches run 103 to 131 um from the buffer beside the gate to the middle of each half.
# At the trunk's 100 um spacing each took a repeater of 32 to 34 ps, and the latest flop was
# 347.7 ps from the clock port at SS (run route-5, placement parasitics). Unrepeated, the wire
# costs less than the repeater, and the branches keep the same count of stages.
set branch_step 140.0

# Return the parts of a box in um, halves across its width at the first level and quarters below
proc split_box {box level} {
  lassign $box left bottom right top
  set middle_x [expr {($left + $right) / 2.0}]
  set middle_y [expr {($bottom + $top) / 2.0}]
  if {$level == 0} {
    return [list [list $left $bottom $middle_x $top] [list $middle_x $bottom $right $top]]
  }
  return [list [list $left $bottom $middle_x $middle_y] [list $middle_x $bottom $right $middle_y] \
               [list $left $middle_y $middle_x $top] [list $middle_x $middle_y $right $top]]
}

# Return the sinks whose cells stand in a box in um
proc sinks_in {sinks box} {
  lassign $box left bottom right top
  set inside {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set x [um $x]
    set y [um $y]
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      lappend inside $iterm
    }
  }
  return $inside
}

# Build a branch from a point to the middle of a box, and the branches below it to the last level
# The nets of the first level and their repeaters run tens of um and take the trunk's rule.
proc build_branch {name input_net from box sinks level last_level} {
  global branch_step trunk_master split_nets split_cells leaf_load
  lassign $box left bottom right top
  lassign $from from_x from_y
  set centre_x [expr {($left + $right) / 2.0}]
  set centre_y [expr {($bottom + $top) / 2.0}]
  set distance [expr {abs($centre_x - $from_x) + abs($centre_y - $from_y)}]
  set repeaters [expr {int(ceil($distance / $branch_step)) - 1}]
  set net $input_net
  for {set i 1} {$i <= $repeaters} {incr i} {
    set fraction [expr {double($i) / ($repeaters + 1)}]
    set net [add_clock_buffer ${name}_repeat_$i $trunk_master $net \
      [list [expr {$from_x + ($centre_x - $from_x) * $fraction}] [expr {$from_y + ($centre_y - $from_y) * $fraction}]]]
    lappend split_nets $net
    lappend split_cells [[$net getFirstOutput] getInst]
  }
  if {$level == $last_level} {
    set count [expr {int(ceil([llength $sinks] / double($leaf_load)))}]
    set wide [expr {$right - $left >= $top - $bottom}]
    set ordered [lsort -real -index 0 [lmap iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      list [um [expr {$wide ? $x : $y}]] $iterm
    }]]
    set share [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
      set members [lmap entry [lrange $ordered [expr {$part * $share}] [expr {($part + 1) * $share - 1}]] {
        lindex $entry 1
      }]
      if {![llength $members]} continue
      set leaf_name [expr {$count == 1 ? $name : "${name}_leaf_$part"}]
      set leaf_net [add_clock_buffer $leaf_name $trunk_master $net [middle_of $members]]
      lappend split_cells [[$leaf_net getFirstOutput] getInst]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
    return $count
  }
  set net [add_clock_buffer $name $trunk_master $net [list $centre_x $centre_y]]
  set buffer [[$net getFirstOutput] getInst]
  lappend split_cells $buffer
  if {$level == 1} {
    lappend split_nets $net
  }
  lassign [$buffer getLocation] x y
  set point [list [um $x] [um $y]]
  set leaves 0
  set index 0
  foreach part [split_box $box $level] {
    set part_sinks [sinks_in $sinks $part]
    if {[llength $part_sinks]} {
      incr leaves [build_branch ${name}_$index $net $point $part $part_sinks [expr {$level + 1}] $last_level]
    }
    incr index
  }
  return $leaves
}

set split_nets {}
set split_cells {}
foreach gate [list $engine0_gate $engine1_gate] engine {0 1} {
  set gate_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks $iterm
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [expr {[tcl::mathfunc::max {*}$xs] + 0.01}] [expr {[tcl::mathfunc::max {*}$ys] + 0.01}]]

  # Count the levels: halves, then quarters until a box holds the leaf's share
  set last_level 1
  set share [expr {[llength $sinks] / 2.0}]
  while {$share > $leaf_flops} {
    set share [expr {$share / 4.0}]
    incr last_level
  }

  # Drive both halves from a buffer beside the gate
  set gate_box [box_um [$gate getBBox]]
  set first_net [add_clock_buffer clock_engine$engine BUFx16f_ASAP7_75t_SL $gate_net \
    [list [expr {[lindex $gate_box 2] + 0.5}] [lindex $gate_box 1]]]
  set first [[$first_net getFirstOutput] getInst]
  lappend split_nets $first_net
  lappend split_cells $first
  lassign [$first getLocation] x y
  set index 0
  set leaves 0
  foreach half [split_box $box 0] {
    set half_sinks [sinks_in $sinks $half]
    if {[llength $half_sinks]} {
      incr leaves [build_branch clock_engine${engine}_$index $first_net [list [um $x] [um $y]] \
        $half $half_sinks 1 $last_level]
    }
    incr index
  }
  set loads 0
  foreach iterm [$gate_net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads != 1} {
    error "[$gate getName] drives $loads cells after the split tree, one expected"
  }
  puts [format "Engine %d split tree over %.1f %.1f to %.1f %.1f um: %d flops on %d leaf buffers, %d levels below the gate" \
    $engine {*}$box [llength $sinks] $leaves [expr {$last_level + 1}]]
}

# Legalize the trunk and hold it in place
# The gates and trunk buffers land in dense logic, and a later legalization would push them tens
# of um away from the taps, so they are fixed before the leaf trees are built.
detailed_placement
set trunk_cells [list $engine0_gate $engine1_gate [$block findInst clock_root] \
                       [$block findInst clock_shared] [$block findInst clock_shared_east] {*}$split_cells]
foreach net [concat $trunk_nets $branch_nets] {
  lappend trunk_cells [[$net getFirstOutput] getInst]
}
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Rule for the trunk, the branch and the upper levels of the engine trees
# Twice the minimum width, 64 nm, is an even multiple that the kit's M6.W.3 and M7.W.3 forbid,
# so the trunk takes the next width in the layers' width table, 160 nm. The LEF's spacing table
# asks 72 nm beside any M6 or M7 wire wider than 33 nm, and the detailed router holds a rule's
# nets to the rule's spacing alone: at 64 nm (double spacing) run route-4 left 4 M6 spacing
# violations beside engine 1's branch wires. The rule's spacing is therefore the table's 72 nm.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net [concat [list $root_net] $trunk_nets $branch_nets $split_nets] {
  $net setNonDefaultRule $trunk_rule
}

# Build the shared and register trees from their taps
# Only the listed nets get a tree, so the trunk and the engine trees stay as built.
set engine0_net [[$engine0_gate findITerm GCLK] getNet]
set engine1_net [[$engine1_gate findITerm GCLK] getNet]
set register_net [[$divider_gate findITerm GCLK] getNet]
set leaf_nets {}
foreach net [list $shared_net $east_net $register_net] {
  if {[llength [$net getITerms]] > 1} {
    lappend leaf_nets [$net getName]
  }
}
set leaf_nets [join $leaf_nets]

# Each buffer stage of the tree costs about 30 ps at SS, so the sinks are clustered by 30 within
# 40 um to keep the stages few. Clusters of 10 gave two stages more. Dummy loads are left out,
# because every cell must serve the function.
clock_tree_synthesis -clk_nets $leaf_nets \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

# Move stray sinks to the nearest leaf of their tree
# The tree builder's clustering leaves a few sinks on a leaf far from the rest, and its wire repair
# then buffers the long wire: in run route-3 a leaf buffer of the east shared tree drove a flop
# 97 um away (90 ps of clock slew at TT against 60 ps), and in run route-4 a leaf at x = 142 um fed
# a wire buffer with two flops at x = 205 and 307 um, one 377 ps from the clock port at SS. Every
# flop below a leaf, behind such buffers too, that stands more than stray_reach from the leaf
# buffer moves to the nearest leaf buffer of the same tree, if that one is within stray_reach or
# at most half as far. In run route-8 the half rule alone left a flop 76 um from its leaf, with
# another leaf 38.2 um away, and its clock pin read 63.7 ps of slew at TT against 60 ps.
# A wire buffer left without loads is removed with its net.
set stray_reach 40.0
proc flops_below {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend flops $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend flops {*}[flops_below [[$inst findITerm Y] getNet]]
    }
  }
  return $flops
}
set leaves [dict create]
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] x y
  dict lappend leaves $tree [list $net [um $x] [um $y]]
}
set moved_sinks 0
dict for {tree tree_leaves} $leaves {
  foreach leaf $tree_leaves {
    lassign $leaf net x y
    foreach iterm [flops_below $net] {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set sink_x [um $sink_x]
      set sink_y [um $sink_y]
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance <= $stray_reach} continue
      set best {}
      foreach other $tree_leaves {
        lassign $other other_net other_x other_y
        if {$other_net eq $net} continue
        set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
        if {$best eq "" || $other_distance < [lindex $best 1]} {
          set best [list $other_net $other_distance]
        }
      }
      if {$best eq "" || [lindex $best 1] > max($stray_reach, $distance / 2.0)} {
        puts [format "Stray sink %s stays %.1f um from its leaf %s" [[$iterm getInst] getName] $distance [$net getName]]
        continue
      }
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect [lindex $best 0]
      incr moved_sinks
      puts [format "Moved stray sink %s from %s (%.1f um from its leaf) to %s (%.1f um)" \
        [[$iterm getInst] getName] [$old_net getName] $distance [[lindex $best 0] getName] [lindex $best 1]]
    }
  }
}
puts "Moved $moved_sinks stray sinks to nearer leaves"

# Remove the wire buffers that drive nothing now
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set loads 0
    foreach iterm [$output getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads || [llength [$output getBTerms]]} continue
    puts "Removed clock buffer [$inst getName], which drives nothing"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set removed 1
  }
}

# Bring the register tree's first buffer to the divider gate
# The tree builder puts the first buffer at the middle of the sinks, which leaves the small gate to
# drive the wire there. The buffer moves beside the gate and drives that wire itself. The engine
# gates already drive the first buffers of their split trees beside them.
set loads [lsearch -all -inline -not [lmap iterm [$register_net getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}}] {}]
if {[llength $loads] != 1} {
  error "[$divider_gate getName] drives [llength $loads] cells after the tree, one expected"
}
set box [$divider_gate getBBox]
move_to [lindex $loads 0] [list [expr {[um [$box xMax]] + 0.5}] [um [$box yMin]]]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the latest rising clock arrival at an instance pin, in ps
proc arrival_of {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Return the nets of the buffer tree below a net, the net included
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets {*}[tree_nets $output]
    }
  }
  return $nets
}

# Return the clock pins that a tree ends on, buffers and gates aside
proc tree_sinks {nets} {
  set sinks {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} continue
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Return the mean arrival at some pins, in ps
proc mean_arrival {iterms} {
  if {![llength $iterms]} {
    error "no clock pins to measure"
  }
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival_of $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Return the latest arrival at some pins, in ps
proc max_arrival {iterms} {
  set latest 0.0
  foreach iterm $iterms {
    set latest [expr {max($latest, [arrival_of $iterm])}]
  }
  return $latest
}

# Measure the leaf trees
set engine_flops [tree_sinks [concat [tree_nets $engine0_net] [tree_nets $engine1_net]]]
set shared_flops [tree_sinks [tree_nets $shared_net]]
set register_flops [tree_sinks [tree_nets $register_net]]
set engine_mean [mean_arrival $engine_flops]
set shared_mean [mean_arrival $shared_flops]
puts [format "Trunk end %.1f ps, engine gate outputs %.1f and %.1f ps" \
  [arrival_of [$engine0_gate findITerm CLK]] [arrival_of [$engine0_gate findITerm GCLK]] \
  [arrival_of [$engine1_gate findITerm GCLK]]]
puts [format "Mean arrival unpadded: engines %.1f, shared units %.1f, register domain %.1f ps" \
  $engine_mean $shared_mean [mean_arrival $register_flops]]

# Pad a clock input until its sinks arrive with the engine flops
# One buffer goes in ahead of the input and is measured, then as many more as its delay suggests,
# until the sinks arrive within half a buffer's delay of the engine flops.
proc pad_clock {input sinks target point} {
  set name clock_pad_[string map {/ _} [[$input getInst] getName]]
  set count 0
  set step 0.0
  set mean [mean_arrival $sinks]
  while {$target - $mean > $step / 2.0} {
    set wanted [expr {$count == 0 ? 1 : max(1, int(round(($target - $mean) / $step)))}]
    for {set i 0} {$i < $wanted} {incr i} {
      set net [add_clock_buffer ${name}_[incr count] BUFx4_ASAP7_75t_SL [$input getNet] $point]
      $input disconnect
      $input connect $net
    }
    estimate_parasitics -placement
    set padded [mean_arrival $sinks]
    set step [expr {($padded - $mean) / $wanted}]
    set mean $padded
    if {$step <= 0.0} {
      error "padding made [[$input getInst] getName] no later"
    }
  }
  puts [format "Padded %s with %d buffers of %.1f ps to %.1f ps" \
    [[$input getInst] getName] $count $step $mean]
}

# Pad the shared trees and the register tree to the engines' arrival
# The corner branch and the register tree would otherwise clock their flops early, and the far
# shared tree misses the gate delay that the engine trees have. A shared tree is padded so that
# its latest flop meets the latest engine flop, since padded to the engines' mean, its own spread
# above its mean made it the latest tree by 16 ps in run cts-7.
set divider_clock [$divider_gate findITerm CLK]
set engine_latest [max_arrival $engine_flops]
proc shared_target {flops} {
  global engine_mean engine_latest
  set spread [expr {[max_arrival $flops] - [mean_arrival $flops]}]
  return [expr {min($engine_mean, $engine_latest - $spread)}]
}
pad_clock [[$block findInst clock_shared] findITerm A] $shared_flops [shared_target $shared_flops] $shared_tap
if {[llength $east_sinks]} {
  set east_flops [tree_sinks [tree_nets $east_net]]
  pad_clock [[$block findInst clock_shared_east] findITerm A] $east_flops [shared_target $east_flops] $engine_tap
}
lassign [box_um [$divider_gate getBBox]] divider_left divider_bottom
set pad_point [list [expr {$divider_left - 2.0}] $divider_bottom]
pad_clock $divider_clock $register_flops $engine_mean $pad_point

# Hang the macro clock pins on their engine's register tree
# Each macro gets a buffer beside its clock pin, fed from the tree net whose arrival brings the
# macro about 60 ps ahead of its engine's flops. That lead covers the macros' hold at SS without
# hold buffers and gives the read paths the same time. The gate output itself is left out,
# because the gate loses about 15 ps for each further buffer that it drives. A pick predicts
# 0.4 ps/um for the wire to the buffer. The clock pins sit at the macros' corners by the core
# edge and behind blocked channels, so the lead that the tree can give is reported with each
# macro.
# A feed buffer beside the picked net's driver drives the long wire to each macro buffer. Hung
# directly on the tree, nine macro buffers shared engine 0's first tree net over 245 um in run
# route-1, which slowed that whole tree and gave the macro buffers 407 ps of input slew.
set macro_lead 60.0
set engine_trees {}
foreach engine_net [list $engine0_net $engine1_net] {
  set nets [tree_nets $engine_net]
  set candidates {}
  foreach net [lrange $nets 1 end] {
    set driver [$net getFirstOutput]
    lappend candidates [list $net [arrival_of $driver] [[$driver getInst] getLocation]]
  }
  dict set engine_trees [$engine_net getName] [list [mean_arrival [tree_sinks $nets]] $candidates]
}

# Return the tree net that best brings a macro to its target, and the predicted arrival
proc pick_clock_net {buffer target candidates correction} {
  lassign [$buffer getLocation] buffer_x buffer_y
  set best {}
  foreach candidate $candidates {
    lassign $candidate net arrival location
    lassign $location x y
    set distance [um [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
    set predicted [expr {$arrival + 0.4 * $distance + $correction}]
    set cost [expr {abs($predicted - $target) + 0.05 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $predicted]
    }
  }
  return [lrange $best 1 2]
}

set macro_buffers {}
foreach entry $macro_pins {
  lassign $entry pin engine_net
  lassign [dict get $engine_trees [$engine_net getName]] flop_mean candidates
  lassign [$pin getAvgXY] found pin_x pin_y
  set name clock_[string map {/ _} [file dirname [[$pin getInst] getName]]]
  set point [list [um $pin_x] [um $pin_y]]
  set feed_net [add_clock_buffer ${name}_feed BUFx12f_ASAP7_75t_SL $engine_net $point]
  $pin connect [add_clock_buffer $name BUFx12f_ASAP7_75t_SL $feed_net $point]
  set target [expr {$flop_mean - $macro_lead}]
  lappend macro_buffers [list [$block findInst $name] [$block findInst ${name}_feed] $pin $target \
                           $candidates 45.0]
}

# Legalize the macro buffers before picking, so that the picks see where they stand
detailed_placement
foreach entry $macro_buffers {
  [lindex $entry 0] setPlacementStatus FIRM
}

# Pick, measure and pick again
# The buffer and the wire from it to the pin, which may run down a blocked channel, are learned
# from each measurement.
foreach pass {1 2 3} {
  set picked {}
  foreach entry $macro_buffers {
    lassign $entry buffer feed pin target candidates correction
    lassign [pick_clock_net $buffer $target $candidates $correction] net predicted
    set input [$feed findITerm A]
    $input disconnect
    $input connect $net
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    move_to $feed [list [um $driver_x] [expr {[um $driver_y] + 1.0}]]
    lappend picked [list $buffer $feed $pin $target $candidates $correction $predicted]
  }
  estimate_parasitics -placement
  set macro_buffers {}
  foreach entry $picked {
    lassign $entry buffer feed pin target candidates correction predicted
    set correction [expr {$correction + [arrival_of $pin] - $predicted}]
    lappend macro_buffers [list $buffer $feed $pin $target $candidates $correction]
  }
}
foreach entry $macro_buffers {
  lassign $entry buffer feed pin target
  set arrival [arrival_of $pin]
  puts [format "%-34s %6.1f ps, %5.1f ps ahead of its engine's flops" \
    [[$pin getInst] getName] $arrival [expr {$target + $macro_lead - $arrival}]]
}

# Legalize the clock cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $results/4_cts_tree.odb

# Report the tree before repair
report_cts
report_clock_latency -clocks {core_clk reg_clk} > $reports/4_cts_latency.rpt
report_clock_skew -setup > $reports/4_cts_skew.rpt
report_clock_skew -hold >> $reports/4_cts_skew.rpt

# Read the constraints again on the built tree
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/release_scan_en.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup and hold at both corners
# Hold is repaired with 10 ps of margin, because flat timing at the top reads hold inside the
# block a few ps worse than the block alone.
# SETUP_REPAIR_TNS is the share of violating endpoints that setup repair works on, and 0 leaves
# setup repair out. A netlist far from closure can take hours, so such a run may lower it and must
# say so.
set setup_share [expr {[info exists ::env(SETUP_REPAIR_TNS)] ? $::env(SETUP_REPAIR_TNS) : 100}]
repair_design
if {$setup_share > 0} {
  repair_timing -setup -repair_tns $setup_share
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
# Hold buffers crowd the macro pin channels, so legalization may move cells further than usual.
detailed_placement -max_displacement {50 50}
check_placement -verbose
estimate_parasitics -placement

write_db $results/4_1_cts.odb

# Report functional timing with scan_en held low, as sign-off does
set_case_analysis 0 [get_ports scan_en]
puts "After repair"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/4_1_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $reports/4_1_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/4_1_cts_electrical.rpt
