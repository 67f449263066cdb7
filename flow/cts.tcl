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

# Find the port registers
# A register on a port path is judged against the mean clock arrival of all registers, so the
# port registers get trees of their own and are padded to that mean. A register is a port
# register when combinational logic alone joins it to a data port. The search stops at registers,
# macros and clock gates.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach port [$block getBTerms] {
    if {[regexp {^(clk|scan_|rst_n$|s_axi_aresetn$)} [$port getName]]} continue
    if {[$port getSigType] in {POWER GROUND} || [$port getNet] eq "NULL"} continue
    set input [expr {[$port getIoType] eq "INPUT"}]
    set pending [list [$port getNet]]
    set seen [dict create]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          dict set found $inst 1
          continue
        }
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] eq "CLOCK"} continue
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend pending $next
          }
        }
      }
    }
  }
  return [dict keys $found]
}

set port_flops [dict create]
foreach inst [port_registers] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  dict set port_flops $clock_pin 1
}

# Return the point that is nearest, in the Manhattan sense, to the farthest of some pins, and that
# distance, in um
# In the rotated coordinates u = x + y and v = x - y a Manhattan circle is a square, so the point
# is the middle of the pins' bounding box there.
proc minimax_point {iterms} {
  set us {}
  set vs {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend us [expr {[um $x] + [um $y]}]
    lappend vs [expr {[um $x] - [um $y]}]
  }
  set us [lsort -real $us]
  set vs [lsort -real $vs]
  set u [expr {([lindex $us 0] + [lindex $us end]) / 2.0}]
  set v [expr {([lindex $vs 0] + [lindex $vs end]) / 2.0}]
  set radius [expr {max([lindex $us end] - [lindex $us 0], [lindex $vs end] - [lindex $vs 0]) / 2.0}]
  return [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}] $radius]
}

# Split an engine's flops into subtrees
# A subtree's delay grows much faster with its radius than the trunk's does with its length: on
# run route-2's placement, 786 flops within 65 um took up to 101 ps from their root, 2,007 within
# 82 um 115 ps and 3,577 within 130 um 159 ps, against 35 ps for 100 um of trunk. Each engine's
# flops are therefore cut into squares of the rotated coordinates, so that no flop lies more than
# 60 um from its subtree's tap, starting from the engine's farthest flops so that their tap stands
# as near the corner as they allow. The trunk reaches every tap.
set tree_radius 60.0
proc split_by_radius {iterms radius} {
  set us {}
  set vs {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend us [expr {[um $x] + [um $y]}]
    lappend vs [expr {[um $x] - [um $y]}]
  }
  set u_far [tcl::mathfunc::max {*}$us]
  set v_far [tcl::mathfunc::max {*}$vs]
  set side [expr {2.0 * $radius}]
  set cells [dict create]
  foreach iterm $iterms u $us v $vs {
    dict lappend cells [list [expr {int(($u_far - $u) / $side)}] [expr {int(($v_far - $v) / $side)}]] $iterm
  }
  return [dict values $cells]
}

set engine_subtrees {}
set engine_gate_points {}
set engine_ports {}
foreach gate [list $engine0_gate $engine1_gate] engine {0 1} {
  set flops {}
  set ports {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $gate} continue
    if {[dict exists $port_flops $iterm]} {
      lappend ports $iterm
    } else {
      lappend flops $iterm
    }
  }
  set subtrees {}
  foreach group [split_by_radius $flops $tree_radius] {
    lassign [minimax_point $group] x y radius
    lappend subtrees [list [free_point [list $x $y]] $group]
    puts [format "Engine %d subtree of %d flops at %.1f %.1f um, radius %.0f um, %.0f um from the corner" \
      $engine [llength $group] $x $y $radius [expr {$x + $y}]]
  }

  # Stand the gate where the latest tap is reached earliest
  # The points of a 5 um grid over the taps are tried. A branch costs about 0.48 ps/um, more than
  # the trunk's 0.345, because its nets fan out to further branches.
  set taps [lmap subtree $subtrees {lindex $subtree 0}]
  set xs [lsort -real [lmap tap $taps {lindex $tap 0}]]
  set ys [lsort -real [lmap tap $taps {lindex $tap 1}]]
  set best {}
  for {set x [lindex $xs 0]} {$x <= [lindex $xs end] + 0.1} {set x [expr {$x + 5.0}]} {
    for {set y [lindex $ys 0]} {$y <= [lindex $ys end] + 0.1} {set y [expr {$y + 5.0}]} {
      set latest 0.0
      foreach tap $taps {
        lassign $tap tap_x tap_y
        set cost [expr {0.345 * ($x + $y) + 0.48 * (abs($tap_x - $x) + abs($tap_y - $y))}]
        set latest [expr {max($latest, $cost)}]
      }
      if {$best eq "" || $latest < [lindex $best 0]} {
        set best [list $latest $x $y]
      }
    }
  }
  lappend engine_gate_points [free_point [lrange $best 1 2]]
  lappend engine_subtrees $subtrees
  lappend engine_ports $ports
  puts [format "Engine %d gate at %.1f %.1f um, %d subtrees, %d port registers" \
    $engine {*}[lindex $engine_gate_points end] [llength $subtrees] [llength $ports]]
}

# Split the shared sinks between the corner branch and the engine taps
# Most shared registers sit in the west third, but a few others sit among the engines, hundreds
# of um from the corner. Each shared sink goes to the nearest tap, the median of the shared sinks
# in the west or an engine tap, and the far ones get a tree of their own from the trunk at the
# nearer engine tap. Port registers are left to their own branch.
set shared_sinks {}
set port_sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] in [list $engine0_gate $engine1_gate]} continue
  if {[dict exists $port_flops $iterm]} {
    lappend port_sinks $iterm
  } else {
    lappend shared_sinks $iterm
  }
}

# Return the Manhattan distance from an instance to a point in um
proc distance_to {inst point} {
  lassign [$inst getLocation] x y
  lassign $point tap_x tap_y
  return [expr {abs([um $x] - $tap_x) + abs([um $y] - $tap_y)}]
}

set shared_tap [median_of $shared_sinks]
foreach pass {1 2} {
  set west_sinks {}
  set east_sinks {0 {} 1 {}}
  foreach iterm $shared_sinks {
    set inst [$iterm getInst]
    set to_west [distance_to $inst $shared_tap]
    set to_engines [lmap tap $engine_gate_points {distance_to $inst $tap}]
    set nearer [expr {[lindex $to_engines 1] < [lindex $to_engines 0]}]
    if {[lindex $to_engines $nearer] < $to_west && $inst ne $divider_gate} {
      dict lappend east_sinks $nearer $iterm
    } else {
      lappend west_sinks $iterm
    }
  }
  set shared_tap [median_of $west_sinks]
}
set shared_tap [free_point $shared_tap]
puts [format "Shared tap at %.1f %.1f um over %d sinks, %d and %d shared sinks at the engine taps" \
  {*}$shared_tap [llength $west_sinks] [llength [dict get $east_sinks 0]] \
  [llength [dict get $east_sinks 1]]]
set port_tap [free_point [middle_of $port_sinks]]
puts [format "Port register tap at %.1f %.1f um over %d registers" {*}$port_tap [llength $port_sinks]]

# Place the root buffer at the clock port
# The port lies at the southwest corner, so the root sits in the first row beside it.
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
lassign [box_um $core] core_left core_bottom
set root_point [list [expr {max([um $port_x], $core_left + 1.0)}] [expr {$core_bottom + 0.5}]]
set root_net [add_clock_buffer clock_root BUFx16f_ASAP7_75t_SL $port_net $root_point]

# Build a buffered branch from a net at one point to another point, and return its nets
# Buffers stand at most 130 um apart along the line between the points. Each stage of a BUFx16f
# costs about 27 ps at SS whatever its wire, so fewer, longer segments on the wide M6 and M7 rule
# are faster. The last buffer stands at the end point.
proc add_branch {name net from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set segments [expr {max(1, int(ceil($length / 130.0)))}]
  set nets {}
  for {set i 1} {$i <= $segments} {incr i} {
    set point [list [expr {$from_x + ($to_x - $from_x) * $i / $segments}] \
                    [expr {$from_y + ($to_y - $from_y) * $i / $segments}]]
    set net [add_clock_buffer ${name}_$i BUFx16f_ASAP7_75t_SL $net $point]
    lappend nets $net
  }
  puts [format "Branch %s of %.0f um in %d segments" $name $length $segments]
  return $nets
}

# Build the trunk through the engine gates, nearer gate first
lassign $root_point root_x root_y
set order {}
foreach engine {0 1} {
  lassign [lindex $engine_gate_points $engine] gate_x gate_y
  lappend order [list $engine [expr {abs($gate_x - $root_x) + abs($gate_y - $root_y)}]]
}
set order [lmap entry [lsort -real -index 1 $order] {lindex $entry 0}]
set trunk_nets {}
set tap_nets {}
set net $root_net
set from $root_point
foreach engine $order {
  lassign [lindex $engine_gate_points $engine] gate_x gate_y

  # Start again from the root when the trunk would have to turn back
  lassign $from from_x from_y
  if {$gate_x < $from_x || $gate_y < $from_y} {
    set net $root_net
    set from $root_point
  }
  set nets [add_branch clock_trunk_$engine $net $from [lindex $engine_gate_points $engine]]
  lappend trunk_nets {*}$nets
  set net [lindex $nets end]
  dict set tap_nets $engine $net
  set from [lindex $engine_gate_points $engine]
}

# Move each engine gate to its point and branch from it to the subtree taps
# The gate drives one buffer beside it, which drives a branch to each subtree tap and one to the
# middle of the engine's port registers, whose tree is kept apart.
set engine_roots {}
set engine_port_roots {}
set engine_branch_nets {}
foreach gate [list $engine0_gate $engine1_gate] engine {0 1} {
  set gate_point [lindex $engine_gate_points $engine]
  lassign $gate_point gate_x gate_y
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [dict get $tap_nets $engine]
  move_to $gate $gate_point
  set gate_net [[$gate findITerm GCLK] getNet]
  set gate_root_point [list [expr {$gate_x + 2.0}] $gate_y]
  set gate_root_net [add_clock_buffer clock_engine$engine BUFx16f_ASAP7_75t_SL $gate_net $gate_root_point]
  lappend engine_branch_nets $gate_root_net

  # Start each branch from the nearest branch point south-west of its tap, or else from the buffer
  # beside the gate, nearer taps first, so that the branches form a tree and no net drives more
  # than four of them
  set starts [list [list $gate_root_net $gate_root_point 0]]
  set subtrees [lsort -real -index 2 [lmap subtree [lindex $engine_subtrees $engine] {
    lassign $subtree tap group
    list $tap $group [expr {abs([lindex $tap 0] - $gate_x) + abs([lindex $tap 1] - $gate_y)}]
  }]]
  set roots {}
  set index 0
  foreach subtree $subtrees {
    lassign $subtree tap group
    lassign $tap tap_x tap_y
    set best -1
    set best_distance 0.0
    foreach start $starts position [lsearch -all $starts *] {
      lassign $start net point loads
      lassign $point x y
      if {$loads >= 4 || $x > $tap_x + 1.0 || $y > $tap_y + 1.0} continue
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
    }
    if {$best < 0} {
      set best 0
    }
    lassign [lindex $starts $best] start_net start_point loads
    lset starts $best 2 [expr {$loads + 1}]
    set nets [add_branch clock_engine${engine}_tree$index $start_net $start_point $tap]
    foreach net [lrange $nets 0 end-1] {
      lappend engine_branch_nets $net
      set driver [[$net getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      lappend starts [list $net [list [um $x] [um $y]] 1]
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect [lindex $nets end]
    }
    lappend roots [lindex $nets end]
    incr index
  }
  lappend engine_roots $roots
  set ports [lindex $engine_ports $engine]
  if {[llength $ports]} {
    lassign [minimax_point $ports] ports_x ports_y
    set nets [add_branch clock_engine${engine}_ports $gate_root_net $gate_root_point [free_point [list $ports_x $ports_y]]]
    lappend engine_branch_nets {*}[lrange $nets 0 end-1]
    foreach iterm $ports {
      $iterm disconnect
      $iterm connect [lindex $nets end]
    }
    lappend engine_port_roots [lindex $nets end]
  }
}

# Hang the far shared sinks on the trunk at the engine taps
set east_nets {}
foreach engine {0 1} {
  if {![llength [dict get $east_sinks $engine]]} continue
  set east_net [add_clock_buffer clock_shared_east$engine BUFx12f_ASAP7_75t_SL \
    [dict get $tap_nets $engine] [lindex $engine_gate_points $engine]]
  foreach iterm [dict get $east_sinks $engine] {
    $iterm disconnect
    $iterm connect $east_net
  }
  lappend east_nets $east_net
}

# Build the shared branch
# The branch leaves the root near the corner and ends at the middle of the shared sinks.
set branch_nets [add_branch clock_branch $root_net $root_point $shared_tap]
set branch_end [lindex $branch_nets end]

# Move the shared sinks to the shared tree root and the divider gate to the branch end
# The gate and the register tree add their own delay, so the gate is fed ahead of the shared
# tree root and padded on its own.
set shared_net [add_clock_buffer clock_shared BUFx12f_ASAP7_75t_SL $branch_end $shared_tap]
foreach iterm $west_sinks {
  $iterm disconnect
  $iterm connect [expr {[$iterm getInst] eq $divider_gate ? $branch_end : $shared_net}]
}

# Build the port register branch
# The branch leaves the root like the shared branch and ends at the middle of the port registers,
# which stand along all four edges, so that their own tree balances them against each other.
set port_branch_nets [add_branch clock_port_branch $root_net $root_point $port_tap]
set port_tree_net [add_clock_buffer clock_ports BUFx12f_ASAP7_75t_SL [lindex $port_branch_nets end] $port_tap]
foreach iterm $port_sinks {
  $iterm disconnect
  $iterm connect $port_tree_net
}
puts "Port net [$port_net getName] now drives [llength [$port_net getITerms]] pin"

# Legalize the trunk and hold it in place
# The gates and trunk buffers land in dense logic, and a later legalization would push them tens
# of um away from the taps, so they are fixed before the leaf trees are built.
detailed_placement
set trunk_cells [list $engine0_gate $engine1_gate [$block findInst clock_root] \
                       [$block findInst clock_shared] [$block findInst clock_ports]]
foreach net [concat $trunk_nets $branch_nets $port_branch_nets $east_nets $engine_branch_nets {*}$engine_roots $engine_port_roots] {
  lappend trunk_cells [[$net getFirstOutput] getInst]
}
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Rule for the trunk and branches
# Twice the minimum width, 64 nm, is an even multiple that the kit's M6.W.3 and M7.W.3 forbid,
# so the trunk takes the next width in the layers' width table, 160 nm, at double spacing.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.064}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net [concat [list $root_net] $trunk_nets $branch_nets $port_branch_nets $engine_branch_nets] {
  $net setNonDefaultRule $trunk_rule
}

# Build the leaf trees from the taps
# Only the listed nets get a tree, so the trunk stays as built.
set register_net [[$divider_gate findITerm GCLK] getNet]
set leaf_nets {}
foreach net [concat [list $shared_net $port_tree_net $register_net] $east_nets {*}$engine_roots $engine_port_roots] {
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

# Bring the register tree's first buffer to its gate
# The tree builder puts the first buffer at the middle of the sinks, which leaves a weak ICGx1 to
# drive the wire there. The buffer moves beside the gate and drives that wire itself.
set loads [lsearch -all -inline -not [lmap iterm [[[$divider_gate findITerm GCLK] getNet] getITerms] {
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

# Measure the leaf trees
set engine_means {}
set subtree_means {}
foreach roots $engine_roots {
  set flops {}
  foreach net $roots {
    set sinks [tree_sinks [tree_nets $net]]
    lappend flops {*}$sinks
    lappend subtree_means [mean_arrival $sinks]
    set root [[$net getFirstOutput] getInst]
    puts [format "Subtree %s: %d flops, root input %.1f ps, flops %.1f ps" [$root getName] \
      [llength $sinks] [arrival_of [$root findITerm A]] [lindex $subtree_means end]]
  }
  lappend engine_means [mean_arrival $flops]
}
set engine_mean [tcl::mathfunc::max {*}$subtree_means]
set shared_flops [tree_sinks [tree_nets $shared_net]]
set register_flops [tree_sinks [tree_nets $register_net]]
set port_flop_pins [tree_sinks [tree_nets $port_tree_net]]
foreach gate [list $engine0_gate $engine1_gate] engine {0 1} {
  puts [format "Engine %d gate input %.1f ps, output %.1f ps, flops %.1f ps" $engine \
    [arrival_of [$gate findITerm CLK]] [arrival_of [$gate findITerm GCLK]] [lindex $engine_means $engine]]
}
puts [format "Subtree means from %.1f to %.1f ps" [tcl::mathfunc::min {*}$subtree_means] $engine_mean]
puts [format "Mean arrival unpadded: shared units %.1f, port registers %.1f, register domain %.1f ps" \
  [mean_arrival $shared_flops] [mean_arrival $port_flop_pins] [mean_arrival $register_flops]]

# Pad clock inputs until their sinks arrive with the latest engine subtree
# Each entry is a clock input, its sinks and a point for the buffers. The first two rounds put one
# buffer each ahead of every early input, and later rounds add as many as the second buffer's delay
# suggests, until every input's sinks arrive within half a buffer's delay of the target. The first
# buffer is not measured for this, because it also unloads the net ahead of it. All inputs share
# each round's estimate, which takes most of the time at this size.
proc pad_clocks {entries target} {
  set states {}
  foreach entry $entries {
    lassign $entry input sinks point
    lappend states [list $input $sinks $point [mean_arrival $sinks] 0.0 0 0]
  }
  for {set round 1} {$round <= 8} {incr round} {
    set added 0
    set next {}
    foreach state $states {
      lassign $state input sinks point mean step count wanted
      set wanted 0
      if {$target - $mean > $step / 2.0} {
        set wanted [expr {$count < 2 ? 1 : max(1, int(round(($target - $mean) / $step)))}]
        set name clock_pad_[string map {/ _} [[$input getInst] getName]]
        for {set i 0} {$i < $wanted} {incr i} {
          set net [add_clock_buffer ${name}_[incr count] BUFx4_ASAP7_75t_SL [$input getNet] $point]
          $input disconnect
          $input connect $net
        }
        incr added $wanted
      }
      lappend next [list $input $sinks $point $mean $step $count $wanted]
    }
    if {$added == 0} break
    estimate_parasitics -placement
    set states {}
    foreach state $next {
      lassign $state input sinks point mean step count wanted
      if {$wanted > 0} {
        set padded [mean_arrival $sinks]
        set step [expr {($padded - $mean) / $wanted}]
        # A buffer that unloads a long branch net can seem to add little or nothing, so a step
        # under 5 ps is taken as the 21.7 ps that a BUFx4 adds at SS.
        if {$step < 5.0} {
          puts [format "Padding %s measured %.1f ps a buffer, taken as 21.7 ps" \
            [[$input getInst] getName] $step]
          set step 21.7
        }
        set mean $padded
      }
      lappend states [list $input $sinks $point $mean $step $count $wanted]
    }
  }
  foreach state $states {
    lassign $state input sinks point mean step count
    puts [format "Padded %s with %d buffers of %.1f ps to %.1f ps" \
      [[$input getInst] getName] $count $step $mean]
  }
}

# Pad every tree to the latest subtree's arrival
# The nearer subtrees, the corner branch, the port registers and the register tree would otherwise
# clock their flops early, and the far shared trees miss the gate delay that the engine trees
# have. The port register trees are padded to the same mean, against which their budgets count.
set entries {}
foreach net [concat {*}$engine_roots $engine_port_roots $east_nets] {
  set root [[$net getFirstOutput] getInst]
  lassign [box_um [$root getBBox]] root_left root_bottom
  lappend entries [list [$root findITerm A] [tree_sinks [tree_nets $net]] \
    [list [expr {$root_left - 2.0}] $root_bottom]]
}
lappend entries [list [[$block findInst clock_shared] findITerm A] $shared_flops $shared_tap]
lappend entries [list [[$block findInst clock_ports] findITerm A] $port_flop_pins $port_tap]
lassign [box_um [$divider_gate getBBox]] divider_left divider_bottom
lappend entries [list [$divider_gate findITerm CLK] $register_flops \
  [list [expr {$divider_left - 2.0}] $divider_bottom]]
pad_clocks $entries $engine_mean

# Hang the macro clock pins on their engine's register tree
# Each macro gets a buffer beside its clock pin, fed from the tree net whose arrival brings the
# macro about 60 ps ahead of its engine's flops. That lead covers the macros' hold at SS without
# hold buffers and gives the read paths the same time. The candidates are the engine's branch
# nets and every net of its subtrees. A pick predicts 0.4 ps/um for the wire to the buffer. The
# lead that the tree can give is reported with each macro.
# A feed buffer beside the picked net's driver drives the long wire to each macro buffer. Hung
# directly on the tree, nine macro buffers shared engine 0's first tree net over 245 um in run
# route-1, which slowed that whole tree and gave the macro buffers 407 ps of input slew.
set macro_lead 60.0
set engine0_net [[$engine0_gate findITerm GCLK] getNet]
set engine1_net [[$engine1_gate findITerm GCLK] getNet]
set engine_trees {}
foreach gate_net [list $engine0_net $engine1_net] engine {0 1} {
  set nets {}
  set flops {}
  foreach root [lindex $engine_roots $engine] {
    lappend nets {*}[tree_nets $root]
    lappend flops {*}[tree_sinks [tree_nets $root]]
  }
  foreach net $engine_branch_nets {
    if {[string match clock_engine$engine* [[[$net getFirstOutput] getInst] getName]]} {
      lappend nets $net
    }
  }
  set candidates {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    lappend candidates [list $net [arrival_of $driver] [[$driver getInst] getLocation]]
  }
  dict set engine_trees [$gate_net getName] [list [mean_arrival $flops] $candidates]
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
    # An unbuffered feed wire grows slow beyond about 100 um: in run route-2 it took 17 ps over
    # 100 um and 76 to 140 ps over 180 to 235 um.
    set cost [expr {abs($predicted - $target) + 0.05 * $distance + max(0.0, $distance - 100.0)}]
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
