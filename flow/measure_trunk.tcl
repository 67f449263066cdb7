# ULBP clock trunk measurement

set corners {WC}
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(MEASURE_DB)
set_design_rules
source $::env(FLOW_DIR)/wire_rc.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
puts [format "Measuring on %s, core %.2f x %.2f um, at SS" \
  [file tail $::env(MEASURE_DB)] $core_width $core_height]

# Count the engine flops and the mean cell area
# Every tree below carries the flops of the larger engine, so a smaller netlist measures faster.
# A scan flop counts at the size of the flop that it replaced, as the outline is sized from the
# synthesized netlist.
set engine_flops {0 0}
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cell_count
  if {[regexp {^SDFHx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isSequential] && [regexp {^u_engine([01])/} [$inst getName] -> engine]} {
    lset engine_flops $engine [expr {[lindex $engine_flops $engine] + 1}]
  }
}
set flops [expr {max([lindex $engine_flops 0], [lindex $engine_flops 1])}]
set area_per_cell [expr {$cell_area / $cell_count}]
puts [format "Engine flops %d and %d, %d cells of %.4f um2 on average" \
  {*}$engine_flops $cell_count $area_per_cell]

# Extract pieces of M6 and M7 wire
# Each piece is 100 um long with neighbours on both sides at the spacing of its rule, once at the
# minimum width and once at the trunk's rule of 0.16 um at 0.072 um spacing. The nets get no
# pins, so the extractor's warning that they start nowhere is silenced, as is the rule's for the
# layers that it leaves at their defaults.
suppress_message RCX 114
suppress_message ODB 1003
create_ndr -name probe_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
set trunk_rule [$block findNonDefaultRule probe_trunk]
set pieces {}
set offset [expr {[$core yMin] + 20 * $dbu}]
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  foreach rule_name {minimum trunk} {
    set width [expr {$rule_name eq "trunk" ? 160 : [$layer getWidth]}]
    set pitch [expr {$rule_name eq "trunk" ? $width / 2 + 64 + [$layer getWidth] / 2 : [$layer getPitch]}]
    foreach side {0 1 -1} {
      set net [odb::dbNet_create $block probe_${layer_name}_${rule_name}_$side]
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      if {$side == 0 && $rule_name eq "trunk"} {
        $encoder newPath $layer ROUTED [$trunk_rule getLayerRule $layer]
      } else {
        $encoder newPath $layer ROUTED
      }
      set track [expr {$offset + $side * $pitch}]
      if {$layer_name eq "M6"} {
        $encoder addPoint [expr {[$core xMin] + 20 * $dbu}] $track
        $encoder addPoint [expr {[$core xMin] + 120 * $dbu}] $track
      } else {
        $encoder addPoint $track [expr {[$core yMin] + 40 * $dbu}]
        $encoder addPoint $track [expr {[$core yMin] + 140 * $dbu}]
      }
      $encoder end
      if {$side == 0} {
        lappend pieces [list $layer_name $rule_name $net]
      }
    }
    set offset [expr {$offset + 10 * $dbu}]
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Sum each piece's resistance and capacitance per um
set piece_rc {}
foreach piece $pieces {
  lassign $piece layer_name rule_name net
  set r_per_um [expr {[$net getTotalResistance] / 100.0}]
  set c_per_um [expr {([$net getTotalCapacitance] + [$net getTotalCouplingCap]) / 100.0}]
  if {$r_per_um <= 0.0 || $c_per_um <= 0.0} {
    error "no extracted wire on [$net getName]"
  }
  dict set piece_rc $layer_name $rule_name [list $r_per_um $c_per_um]
  puts [format "Extracted %s at the %s rule: %.2f ohm/um, %.4f fF/um" \
    $layer_name $rule_name $r_per_um $c_per_um]
}

# Free the clock port
# The design's own clock pins are detached, so the port drives only the probe cells. The database
# is never written.
set port_net [[$block findBTerm clk] getNet]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}

# Add a probe cell at a point in um, fed from a net, and return its output net
proc add_probe {name master input_net point {input A} {output Y}} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "no cell $master"
  }
  set output_net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm $input] connect $input_net
  [$inst findITerm $output] connect $output_net
  lassign $point x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output_net
}

# Return the latest rising arrival or the slew at a pin, in ps
proc pin_figure {pin_name property} {
  set value [get_property [get_pins $pin_name] $property]
  if {![string is double -strict $value]} {
    error "no $property at $pin_name"
  }
  return $value
}

# Return the point at a Manhattan distance along the line from one point to another
proc along {from to distance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set fraction [expr {$distance / $length}]
  return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
}

# Build the trunk chains
# Each chain runs 600 um along the core's diagonal from the corner, and is measured from its
# second buffer on, where the slew no longer depends on the port.
set root_point [list [expr {$core_left + 1.0}] [expr {$core_bottom + 0.5}]]
set far_point [list [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
set sizes {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set spacings {50 75 100 150}
set chains {}
foreach master $sizes {
  foreach spacing $spacings {
    set name chain_[string map {_ASAP7_75t_SL ""} $master]_$spacing
    set net $port_net
    set count [expr {int(600 / $spacing)}]
    for {set i 0} {$i <= $count} {incr i} {
      set net [add_probe ${name}_$i $master $net [along $root_point $far_point [expr {$i * $spacing}]]]
    }
    lappend chains [list $master $spacing $name $count]
  }
}
puts "Built [llength $chains] trunk chains"

# Return the delay per 100 um and the worst input slew of each chain
proc measure_chains {} {
  global chains
  set figures {}
  foreach chain $chains {
    lassign $chain master spacing name count
    set first [pin_figure ${name}_1/A arrival_max_rise]
    set last [pin_figure ${name}_$count/A arrival_max_rise]
    set slew 0.0
    for {set i 1} {$i <= $count} {incr i} {
      set slew [expr {max($slew, [pin_figure ${name}_$i/A slew_max_rise])}]
    }
    lappend figures [list $master $spacing [expr {100.0 * ($last - $first) / (($count - 1) * $spacing)}] $slew]
  }
  return $figures
}

set_propagated_clock [all_clocks]

# Measure with the flow's values and with the extracted trunk rule
# The flow's values are those of flow/wire_rc.tcl on M6 and M7. The extracted values are the
# mean of the M6 and M7 pieces at the trunk rule.
set_wire_rc -layers {M6 M7}
estimate_parasitics -placement
set flow_figures [measure_chains]
lassign [dict get $piece_rc M6 trunk] m6_resistance m6_capacitance
lassign [dict get $piece_rc M7 trunk] m7_resistance m7_capacitance
set_wire_rc -resistance [expr {($m6_resistance + $m7_resistance) / 2000.0}] \
  -capacitance [expr {($m6_capacitance + $m7_capacitance) / 2.0}]
estimate_parasitics -placement
set rule_figures [measure_chains]

# Choose the fastest chain whose slew stays within 60 ps
# A trunk segment that runs round a macro is longer than its spacing, and its slew and delay
# grow with the square of the length, so the trunk keeps room for that.
set max_trunk_slew 60.0
puts ""
puts [format "%-22s %8s %14s %14s %10s" Buffer "Spacing" "Flow ps/100um" "Rule ps/100um" "Slew ps"]
set fastest {}
set chosen {}
foreach flow $flow_figures rule $rule_figures {
  lassign $flow master spacing flow_delay slew
  lassign $rule - - rule_delay rule_slew
  set slew [expr {max($slew, $rule_slew)}]
  puts [format "%-22s %6d um %14.1f %14.1f %10.1f" $master $spacing $flow_delay $rule_delay $slew]
  if {$fastest eq "" || $flow_delay < [lindex $fastest 2]} {
    set fastest [list $master $spacing $flow_delay $slew]
  }
  if {$slew <= $max_trunk_slew && ($chosen eq "" || $flow_delay < [lindex $chosen 2])} {
    set chosen [list $master $spacing $flow_delay $slew]
  }
}
if {$chosen eq ""} {
  error "no trunk chain keeps its slew within $max_trunk_slew ps"
}
lassign $chosen trunk_master trunk_spacing trunk_delay
puts [format "Fastest: %s every %d um, %.1f ps/100um with %.1f ps of slew" {*}$fastest]
puts [format "Chosen: %s every %d um, %.1f ps/100um with %.1f ps of slew" {*}$chosen]

# Detach the chains from the port, so that it drives the root buffer alone
foreach chain $chains {
  [[$block findInst [lindex $chain 2]_0] findITerm A] disconnect
}

# Build the trunk from the root to the engine tap
# The tap is the middle of the engine area, the east two thirds of the core.
set_wire_rc -layers {M6 M7}
set tap [list [expr {$core_left + 2.0 * $core_width / 3.0}] [expr {$core_bottom + $core_height / 2.0}]]
set trunk_length [expr {abs([lindex $tap 0] - [lindex $root_point 0]) + abs([lindex $tap 1] - [lindex $root_point 1])}]
set segments [expr {int(ceil($trunk_length / $trunk_spacing))}]
set tap_net [add_probe path_root BUFx16f_ASAP7_75t_SL $port_net $root_point]
for {set i 1} {$i <= $segments} {incr i} {
  set tap_net [add_probe path_trunk_$i $trunk_master $tap_net \
    [along $root_point $tap [expr {$trunk_length * $i / $segments}]]]
}
puts [format "Trunk of %.1f um in %d segments to the tap at %.1f %.1f um" \
  $trunk_length $segments {*}$tap]

# Find the engines' usual flop
set flop_counts {}
foreach inst [$block getInsts] {
  if {[regexp {^u_engine0/} [$inst getName]] && [[$inst getMaster] isSequential]} {
    dict incr flop_counts [[$inst getMaster] getName]
  }
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]
set leaf_flops [expr {int(ceil($flops / 64.0))}]
puts "Leaf flop $flop_master, $leaf_flops flops on each of 64 leaf buffers"

# Return the centres of a grid of 4 by 2 cells over a box, and the cell size
proc grid_of {left bottom width height} {
  set cell_width [expr {$width / 4.0}]
  set cell_height [expr {$height / 2.0}]
  set centres {}
  for {set column 0} {$column < 4} {incr column} {
    for {set row 0} {$row < 2} {incr row} {
      lappend centres [list [expr {$left + ($column + 0.5) * $cell_width}] \
                            [expr {$bottom + ($row + 0.5) * $cell_height}]]
    }
  }
  return [list $centres $cell_width $cell_height]
}

# Return the index of the point farthest from another
proc farthest {points from} {
  lassign $from x0 y0
  set best 0
  set best_distance -1.0
  foreach point $points index [lsearch -all $points *] {
    lassign $point x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

# Build a gate and a tree of three levels over a box north of the tap
# The first buffer stands beside the gate, the second level at the middle of each cell of a 4 by
# 2 grid over the box, and the third level likewise in each of those cells. Only the branch to the
# farthest corner is built to its flops, because the other branches load only their own nets.
proc build_tree {name gate_master box_width box_height} {
  global tap tap_net flop_master leaf_flops
  lassign $tap tap_x tap_y
  set left [expr {$tap_x - $box_width / 2.0}]
  set gate_net [add_probe ${name}_gate $gate_master $tap_net $tap CLK GCLK]
  set level_net [add_probe ${name}_level1 BUFx16f_ASAP7_75t_SL $gate_net [list [expr {$tap_x + 1.0}] $tap_y]]
  lassign [grid_of $left $tap_y $box_width $box_height] centres cell_width cell_height
  set far [farthest $centres $tap]
  foreach centre $centres index [lsearch -all $centres *] {
    set net [add_probe ${name}_level2_$index BUFx16f_ASAP7_75t_SL $level_net $centre]
    if {$index == $far} {
      set far_net $net
      set far_centre $centre
    }
  }
  lassign $far_centre x y
  lassign [grid_of [expr {$x - $cell_width / 2.0}] [expr {$y - $cell_height / 2.0}] \
             $cell_width $cell_height] centres leaf_width leaf_height
  set far [farthest $centres $tap]
  foreach centre $centres index [lsearch -all $centres *] {
    set net [add_probe ${name}_level3_$index BUFx16f_ASAP7_75t_SL $far_net $centre]
    if {$index == $far} {
      set leaf_net $net
      set leaf_centre $centre
    }
  }

  # Spread the flops evenly over the leaf cell
  lassign $leaf_centre x y
  set columns [expr {max(1, int(ceil(sqrt($leaf_flops * $leaf_width / $leaf_height))))}]
  set rows [expr {int(ceil(double($leaf_flops) / $columns))}]
  set pins {}
  for {set i 0} {$i < $leaf_flops} {incr i} {
    set point [list [expr {$x - $leaf_width / 2.0 + ($i % $columns + 0.5) * $leaf_width / $columns}] \
                    [expr {$y - $leaf_height / 2.0 + ($i / $columns + 0.5) * $leaf_height / $rows}]]
    add_probe ${name}_flop_$i $flop_master $leaf_net $point CLK QN
    lappend pins ${name}_flop_$i/CLK
  }
  return [list $name [expr {$box_width / 2.0 + $box_height}] $pins]
}

# Build a gate and a balanced tree that splits a box north of the tap in two, then in four
# Each branch point is a buffer at the middle of its box, and a branch longer than the trunk's
# spacing gets a buffer at its middle. Splitting stops once a leaf buffer drives at most 32
# flops. As above, only the branch to the farthest corner is built to its flops.
proc build_split_tree {name gate_master box_width box_height} {
  global tap tap_net flop_master flops trunk_spacing trunk_master
  lassign $tap tap_x tap_y
  set gate_net [add_probe ${name}_gate $gate_master $tap_net $tap CLK GCLK]
  set net [add_probe ${name}_level1 BUFx16f_ASAP7_75t_SL $gate_net [list [expr {$tap_x + 1.0}] $tap_y]]
  set from [list [expr {$tap_x + 1.0}] $tap_y]
  set boxes [list [list [expr {$tap_x - $box_width / 2.0}] $tap_y $box_width $box_height]]
  set leaf_flops $flops
  set level 1
  set split 2
  while {$leaf_flops > 32} {
    set leaf_flops [expr {int(ceil(double($leaf_flops) / $split))}]
    incr level
    set centres {}
    foreach box $boxes {
      lassign $box left bottom width height
      lappend centres [list [expr {$left + $width / 2.0}] [expr {$bottom + $height / 2.0}]]
    }
    set far [farthest $centres $tap]
    foreach box $boxes centre $centres index [lsearch -all $boxes *] {
      set distance [expr {abs([lindex $centre 0] - [lindex $from 0]) + abs([lindex $centre 1] - [lindex $from 1])}]
      set input $net
      set repeaters [expr {int(ceil($distance / $trunk_spacing)) - 1}]
      for {set i 1} {$i <= $repeaters} {incr i} {
        set input [add_probe ${name}_repeat${level}_${index}_$i $trunk_master $input \
          [along $from $centre [expr {$distance * $i / ($repeaters + 1)}]]]
      }
      set output [add_probe ${name}_level${level}_$index $trunk_master $input $centre]
      if {$index == $far} {
        set far_net $output
        set far_box $box
        set far_centre $centre
      }
    }
    set net $far_net
    set from $far_centre
    lassign $far_box left bottom width height
    if {$split == 2} {
      set boxes [list [list $left $bottom [expr {$width / 2.0}] $height] \
                      [list [expr {$left + $width / 2.0}] $bottom [expr {$width / 2.0}] $height]]
      set split 4
    } else {
      set half_width [expr {$width / 2.0}]
      set half_height [expr {$height / 2.0}]
      set boxes {}
      foreach dx {0 1} {
        foreach dy {0 1} {
          lappend boxes [list [expr {$left + $dx * $half_width}] [expr {$bottom + $dy * $half_height}] \
                              $half_width $half_height]
        }
      }
    }
  }

  # Spread the leaf's flops evenly over its box
  lassign $far_box left bottom width height
  set columns [expr {max(1, int(ceil(sqrt($leaf_flops * $width / $height))))}]
  set rows [expr {int(ceil(double($leaf_flops) / $columns))}]
  set pins {}
  for {set i 0} {$i < $leaf_flops} {incr i} {
    set point [list [expr {$left + ($i % $columns + 0.5) * $width / $columns}] \
                    [expr {$bottom + ($i / $columns + 0.5) * $height / $rows}]]
    add_probe ${name}_flop_$i $flop_master $net $point CLK QN
    lappend pins ${name}_flop_$i/CLK
  }
  puts [format "Balanced tree %s: %d buffer levels, %d flops on each leaf" $name [expr {$level - 1}] $leaf_flops]
  return [list $name [expr {$box_width / 2.0 + $box_height}] $pins]
}

# Build the trees
# The full box is one engine's half of the engine area, and the smaller ones give the delay
# against the span from the tap to the farthest flop.
set trees {}
foreach scale {1.0 0.75 0.5} {
  lappend trees [build_tree plan_[string map {. _} $scale] ICGx1_ASAP7_75t_R \
    [expr {$scale * 2.0 * $core_width / 3.0}] [expr {$scale * $core_height / 2.0}]]
}
foreach scale {1.0 0.75 0.5} {
  lappend trees [build_split_tree split_[string map {. _} $scale] ICGx1_ASAP7_75t_R \
    [expr {$scale * 2.0 * $core_width / 3.0}] [expr {$scale * $core_height / 2.0}]]
}
set gates {}
foreach gate_master {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_SL ICGx4_ASAP7_75t_SL} {
  set net [add_probe gate_[string map {_ASAP7_75t ""} $gate_master] $gate_master $tap_net $tap CLK GCLK]
  add_probe gate_[string map {_ASAP7_75t ""} $gate_master]_load BUFx16f_ASAP7_75t_SL $net \
    [list [expr {[lindex $tap 0] + 1.0}] [lindex $tap 1]]
  lappend gates $gate_master
}
puts "Built [llength $trees] trees and [llength $gates] gates"
estimate_parasitics -placement

# Measure the stages
set root_delay [pin_figure path_root/Y arrival_max_rise]
set tap_arrival [pin_figure plan_1_0_gate/CLK arrival_max_rise]
set path_delay [expr {100.0 * ($tap_arrival - $root_delay) / $trunk_length}]
puts ""
puts [format "Port and root buffer %.1f ps" $root_delay]
puts [format "Trunk %.1f ps over %.1f um, %.1f ps/100um, slew at the tap %.1f ps" \
  [expr {$tap_arrival - $root_delay}] $trunk_length $path_delay \
  [pin_figure plan_1_0_gate/CLK slew_max_rise]]
set gate_ps {}
foreach gate_master $gates {
  set name gate_[string map {_ASAP7_75t ""} $gate_master]
  set delay [expr {[pin_figure ${name}_load/A arrival_max_rise] - [pin_figure $name/CLK arrival_max_rise]}]
  puts [format "Gate %-20s %.1f ps into one BUFx16f" $gate_master $delay]
  if {$gate_ps eq "" || $delay < $gate_ps} {
    set gate_ps $delay
    set gate_master_chosen $gate_master
  }
}
set fits {}
puts [format "%-12s %8s %8s %8s %10s %12s" Tree "Span um" "Gate ps" "Tree ps" "Leaf ps" "Slew ps"]
foreach tree $trees {
  lassign $tree name span pins
  set start [pin_figure ${name}_level1/A arrival_max_rise]
  set arrivals [lsort -real [lmap pin $pins {pin_figure $pin arrival_max_rise}]]
  set slew [tcl::mathfunc::max {*}[lmap pin $pins {pin_figure $pin slew_max_rise}]]
  set gate_delay [expr {$start - [pin_figure ${name}_gate/CLK arrival_max_rise]}]
  set tree_delay [expr {[lindex $arrivals end] - $start}]
  puts [format "%-12s %8.1f %8.1f %8.1f %10.1f %12.1f" $name $span $gate_delay $tree_delay \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $slew]
  dict lappend fits [lindex [split $name _] 0] [list $span $tree_delay]
  if {[string match *_1_0 $name]} {
    puts [format "Insertion to the farthest flop of %s %.1f ps" $name [lindex $arrivals end]]
  }
}

# Fit each tree's delay to its span, and keep the faster tree at the full span
set tree_offset {}
dict for {kind points} $fits {
  set count [llength $points]
  set mean_span [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set mean_delay [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  set covariance 0.0
  set variance 0.0
  foreach point $points {
    lassign $point span delay
    set covariance [expr {$covariance + ($span - $mean_span) * ($delay - $mean_delay)}]
    set variance [expr {$variance + ($span - $mean_span) ** 2}]
  }
  set slope [expr {$covariance / $variance}]
  set offset [expr {$mean_delay - $slope * $mean_span}]
  set full [lindex $points 0 1]
  puts [format "Tree %s: %.1f ps + %.1f ps/100um of span" $kind $offset [expr {100.0 * $slope}]]
  if {$tree_offset eq "" || $full < $best_full} {
    set tree_kind $kind
    set tree_offset $offset
    set tree_slope $slope
    set best_full $full
  }
}
puts "Reach taken with tree $tree_kind and gate $gate_master_chosen"

# Find the largest 2:1 core within the insertion limit
# With the tap in the middle of the engine area, a core W wide has a trunk of 11W/12 and a span
# of 7W/12 from the tap to the farthest flop. The trunk is taken at the delay per length of the
# built trunk, which its first segment and its shorter segments make slower than a long chain.
set limit 350.0
set fixed [expr {$root_delay + $gate_ps + $tree_offset}]
set per_width [expr {$path_delay / 100.0 * 11.0 / 12.0 + $tree_slope * 7.0 / 12.0}]
set width [expr {($limit - $fixed) / $per_width}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {$width * $width / 2.0}]
set cells [expr {(0.53 * $core_area - $macro_area) / $area_per_cell}]
puts [format "Insertion model: %.1f ps + %.3f ps/um of core width, %.1f ps at this core's width" \
  $fixed $per_width [expr {$fixed + $per_width * $core_width}]]
puts [format "Largest core within %.0f ps: %.1f x %.1f um, farthest flop %.1f um from the port" \
  $limit $width [expr {$width / 2.0}] [expr {1.5 * $width}]]
puts [format "At 53%%: %.0f um2 of cells and %.0f um2 of macros, %.0f cells of %.4f um2" \
  [expr {0.53 * $core_area - $macro_area}] $macro_area $cells $area_per_cell]
