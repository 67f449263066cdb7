# ULBP floorplan

source $::env(FLOW_DIR)/platform.tcl
set results $::env(RESULTS_DIR)

# Read the netlist
read_verilog $results/1_synth.v
link_design ulbp
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Synthesized cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Outline
# The outline was fixed at RTL freeze (commit 79b7013): 674 rows of 0.27 um, with the core 1.08 um
# inside a 2:1 die of 368.28 x 184.14 um. A netlist that needs more rows at 53% starting
# utilization does not fit it and stops here, and a smaller one keeps it.
set target_utilization 0.53
set row_height 0.27
set margin 1.08
set rows 674
set needed_area [expr {($cell_area + $macro_area) / $target_utilization}]
set needed_rows [expr {int(ceil((-0.5832 + sqrt(0.5832 * 0.5832 + 4 * 0.1458 * $needed_area)) / (2 * 0.1458)))}]
puts "Rows for 53% starting utilization: $needed_rows, frozen outline: $rows"
if {$needed_rows > $rows} {
  error "the netlist needs $needed_rows rows, more than the frozen outline's $rows"
}
set die_height [expr {$rows * $row_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_design_rules

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Core %.2f x %.2f um, starting utilization %.1f%%" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] [expr {100 * $utilization}]]
odb::dbDoubleProperty_create $block starting_utilization $utilization

# Swap flops for scan flops
# The kit's scan flop has an inverting output like the flop that synthesis maps to, so each
# register keeps its function and only the chain inverts. The scan input is stitched after
# placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Remove synthesis buffers
remove_buffers

# Engine macro rows
# The engines take the east two thirds of the core, with engine 0's macros along the north edge
# and engine 1's along the south edge. Pins are on the west edge, so a column at MY faces east,
# pairs stand back to back, and pin channels are at most 15 um. A row ends at the east edge with
# the context macro. A row holds the four interleave stacks of two banks and the context macro,
# and the engine's codeword pair stands at the west edge of its fence (below), because the 84 um
# pair fills all but 8 um of the fence's height. Standing inside a fence, a pair splits the
# engine's logic in two: global route overflowed by 4,436 tracks around engine 0's pair in run
# cts-7, and by 252 around engine 1's, which stood between its banks and its context macro, in
# run place-15. Positions are in database units. A macro's lower edge lies on the 48 nm grid of
# the M4 tracks that its pins use.
set pin_grid 48
set engine_left [expr {[$core xMin] + ([$core xMax] - [$core xMin]) / 3}]
set columns(0) {channel {u_bank0 u_bank1} {u_bank2 u_bank3} channel {u_bank4 u_bank5}
                {u_bank6 u_bank7} channel {u_context_store}}
set columns(1) $columns(0)

# Return a wrapper's macro
proc engine_macro {engine wrapper} {
  set name u_engine$engine/$wrapper/u_macro
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name is missing from the netlist"
  }
  return $inst
}

# Return the width of a row's macros and its number of channels
proc row_span {engine} {
  global columns
  set width 0
  set channels 0
  foreach column $columns($engine) {
    if {$column eq "channel"} {
      incr channels
    } else {
      incr width [[[engine_macro $engine [lindex $column 0]] getMaster] getWidth]
    }
  }
  return [list $width $channels]
}

lassign [row_span 1] macro_widths channel_count
set channel [expr {min(15 * $dbu, ([$core xMax] - $engine_left - $macro_widths) / $channel_count)}]
foreach engine {0 1} {
  lassign [row_span $engine] macro_widths channel_count
  set row_left($engine) [expr {[$core xMax] - $macro_widths - $channel_count * $channel}]
}
puts [format "Engine area from x = %.3f um, macro rows from x = %.3f and %.3f um, pin channels %.3f um" \
  [expr {double($engine_left) / $dbu}] [expr {double($row_left(0)) / $dbu}] \
  [expr {double($row_left(1)) / $dbu}] [expr {double($channel) / $dbu}]]

# Stack a column of macros from the core edge inwards
# Stacked banks stand stack_gap apart. Abutted, the wire from the upper bank's lowest read-data
# pin ran too close to the lower bank's M4 obstruction, 8 M4 spacing violations that detailed
# routing could not remove in runs route-1, route-3 and route-4.
set stack_gap [expr {10 * $pin_grid}]
proc place_column {engine column x orientation} {
  global core pin_grid dbu stack_gap
  set offset 0
  foreach wrapper $column {
    set inst [engine_macro $engine $wrapper]
    set height [[$inst getMaster] getHeight]
    if {$engine == 0} {
      set y [expr {([$core yMax] - $height - $offset) / $pin_grid * $pin_grid}]
    } else {
      set y [expr {([$core yMin] + $offset + $pin_grid - 1) / $pin_grid * $pin_grid}]
    }
    place_macro -macro_name [$inst getName] -orientation $orientation \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr offset [expr {$height + $stack_gap}]
  }
  return [[[engine_macro $engine [lindex $column 0]] getMaster] getWidth]
}

set channels {}
foreach engine {0 1} {
  set x $row_left($engine)
  set pins_west 1
  foreach column $columns($engine) {
    if {$column eq "channel"} {
      lappend channels [list $engine $x [expr {$x + $channel}]]
      incr x $channel
      set pins_west 1
      continue
    }
    incr x [place_column $engine $column $x [expr {$pins_west ? "R0" : "MY"}]]
    set pins_west [expr {!$pins_west}]
  }
}

# Block the channels between macro pairs, and their mouths
# Cells in a channel would take the tracks that the macro pins need. A channel between two macro
# columns is blocked from the core edge to the inner edge of the deeper macro beside it, which is
# the context macro's for the channel next to it. The westmost channel of a row opens onto the
# engine logic and stays open.
# A blocked channel carries the wires of up to four banks, or two banks and the context macro,
# about 550 to 800 nets, out through its 15 um mouth. Run route-3 placed the readers' cells at up
# to 100% in the rows just outside the mouths (cell area over row area, 2.5 um bins), where global
# placement had left 40 to 60%, and detailed routing left 3,192 violations there and nowhere else.
# A blockage over the mouth keeps cells out of the rows where the bundle turns onto the
# horizontal layers: it spans the channel and the macros' halos beside it and reaches mouth_depth
# beyond the deeper macro's inner edge.
set halo 2.0
set mouth_depth 8.0
set stack_height [expr {2 * [[[ord::get_db] findMaster fakeram7_128x64] getHeight] + $stack_gap}]
foreach entry $channels {
  lassign $entry engine left right
  if {$left == $row_left($engine)} continue
  set depth $stack_height
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_engine$engine/* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] != $left && [$box xMin] != $right} continue
    set inner [expr {$engine == 0 ? [$core yMax] - [$box yMin] : [$box yMax] - [$core yMin]}]
    set depth [expr {max($depth, $inner)}]
  }
  set depth [expr {double($depth) / $dbu}]
  set edge [expr {double($engine == 0 ? [$core yMax] : [$core yMin]) / $dbu}]
  set sign [expr {$engine == 0 ? -1 : 1}]
  set channel_end [expr {$edge + $sign * $depth}]
  set mouth_end [expr {$channel_end + $sign * $mouth_depth}]
  set left_um [expr {double($left) / $dbu}]
  set right_um [expr {double($right) / $dbu}]
  create_blockage -region [list [expr {$left_um + $halo}] [expr {min($edge, $channel_end)}] \
    [expr {$right_um - $halo}] [expr {max($edge, $channel_end)}]]
  create_blockage -region [list [expr {$left_um - $halo}] [expr {min($channel_end, $mouth_end)}] \
    [expr {$right_um + $halo}] [expr {max($channel_end, $mouth_end)}]]
  puts [format "Channel of engine%d at x %.3f to %.3f um blocked to %.2f um deep, mouth to %.2f um" \
    $engine $left_um $right_um $depth [expr {$depth + $mouth_depth}]]
}

# Size the fences
# Each engine's cells and macros form a group in a fence that runs from the core's east edge to
# the fence's west edge, between the core edge along the engine's macro row and a channel at the
# middle of the core. The channel holds the trunk end, the engine clock gates and buffers on nets
# that join no group. The east two thirds hold fewer free sites than the engines need, so the
# west edge starts at the engine area and moves west until the rows in each fence hold that
# engine's cells at the fill below, which leaves room for repair, the clock tree and hold buffers.
# The free rows are counted around the macros' halos and the channel blockages, and the codeword
# pairs, which go in after, are counted with their halos wherever they stand.
set fence_fill 0.55
set channel_rows 8
set row_pitch [expr {round($row_height * $dbu)}]
set middle [expr {[$core yMin] + ([$core dy] / $row_pitch / 2) * $row_pitch}]
set fence_bottom(0) [expr {$middle + $channel_rows / 2 * $row_pitch}]
set fence_top(0) [$core yMax]
set fence_bottom(1) [$core yMin]
set fence_top(1) [expr {$middle - $channel_rows / 2 * $row_pitch}]

set engine_area(0) 0.0
set engine_area(1) 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^u_engine([01])/} [$inst getName] -> engine]} continue
  set engine_area($engine) [expr {$engine_area($engine) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set halo_dbu [expr {round($halo * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                          [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set slot_master [[engine_macro 0 u_slot0] getMaster]
set slot_keep_out [expr {(2.0 * [$slot_master getWidth] + 2 * $halo_dbu) * ([$slot_master getHeight] + $halo_dbu) / $dbu / $dbu}]

# List each row's box and the spans of it that the keep-outs cover, merged
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach keep_out $keep_outs {
    lassign $keep_out keep_left keep_bottom keep_right keep_top
    if {$keep_top <= [$box yMin] || $keep_bottom >= [$box yMax]} continue
    lappend spans [list [expr {max($keep_left, [$box xMin])}] [expr {min($keep_right, [$box xMax])}]]
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span span_left span_right
    if {[llength $merged] && $span_left <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($span_right, [lindex $merged end 1])}]
    } else {
      lappend merged [list $span_left $span_right]
    }
  }
  lappend row_spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $merged]
}

# Return the free row area in um2 inside a box, around the keep-outs
proc free_area {left bottom right top} {
  global row_spans dbu
  set area 0
  foreach entry $row_spans {
    lassign $entry row_left row_bottom row_right row_top spans
    if {$row_bottom < $bottom || $row_top > $top} continue
    set row_left [expr {max($row_left, $left)}]
    set row_right [expr {min($row_right, $right)}]
    if {$row_right <= $row_left} continue
    set free [expr {$row_right - $row_left}]
    foreach span $spans {
      lassign $span span_left span_right
      set covered [expr {min($span_right, $row_right) - max($span_left, $row_left)}]
      if {$covered > 0} {
        set free [expr {$free - $covered}]
      }
    }
    incr area [expr {$free * ($row_top - $row_bottom)}]
  }
  return [expr {double($area) / $dbu / $dbu}]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fence_west [expr {[$core xMin] + ($engine_left - [$core xMin]) / $site_width * $site_width}]
while 1 {
  set short 0
  foreach engine {0 1} {
    set free($engine) [free_area $fence_west $fence_bottom($engine) [$core xMax] $fence_top($engine)]
    set free($engine) [expr {$free($engine) - $slot_keep_out}]
    if {$free($engine) * $fence_fill < $engine_area($engine)} {
      set short 1
    }
  }
  if {!$short} break
  incr fence_west [expr {-10 * $site_width}]
  if {$fence_west <= [$core xMin]} {
    error "the core holds the engines' cells at no fence"
  }
}

# Place each codeword pair at the west edge of its fence
# A pair stands back to back behind a pin channel inside the fence, with slot 0's pins facing
# the channel and slot 1's facing the rest of the engine's logic. Engine 1's fence reaches
# one pair and channel further west than engine 0's, so that the two pairs, 84 um tall in a core
# of 181 um, never stand above each other and leave no wall across the core.
set pair_step [expr {(2 * [$slot_master getWidth] + $channel + $site_width - 1) / $site_width * $site_width}]
set fence_left(0) $fence_west
set fence_left(1) [expr {$fence_west - $pair_step}]
foreach engine {0 1} {
  set x [expr {$fence_left($engine) + $channel}]
  incr x [place_column $engine {u_slot0} $x R0]
  place_column $engine {u_slot1} $x MY
}

# Check that every macro was placed by name
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
  }
}

# Cut the rows under the channel blockages
# The tap inserter cuts rows only around macros, and a row left under a blockage fails the
# placement check.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set y [$row_box yMin]
    set left_sites [expr {([$box xMin] - [$row_box xMin]) / $site_width}]
    set right_start [expr {[$row_box xMin] + (([$box xMax] - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {([$row_box xMax] - $right_start) / $site_width}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$row_box xMin] $y $orientation HORIZONTAL $left_sites $site_width
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $y $orientation HORIZONTAL $right_sites $site_width
    }
  }
}

# Insert taps and end caps
# Rows are cut 2 um around every macro. Macros sit flush with the core edge, so no short row is
# left between a macro and the edge without a tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# Constrain pins to their sides
# Modulator pins stay clear of the context macros at the east edge, and the south pins stay west
# of engine 1's macros.
set middle_x [expr {$die_width / 2.0}]
set middle_y [expr {$die_height / 2.0}]
set context_height [expr {[[[ord::get_db] findMaster fakeram7_64x256] getHeight] / double($dbu)}]
set upper_clear [expr {$core_top - $context_height - $halo}]
set lower_clear [expr {$core_bottom + $context_height + $halo}]
set south_end [expr {double($row_left(1) + $channel) / $dbu}]
set grant_end [expr {$south_end / 2.0}]
set_io_pin_constraint -pin_names [get_ports tb_*] -region left:*
set_io_pin_constraint -pin_names [get_ports {cb_* cw_*}] -region top:0-$middle_x
set_io_pin_constraint -pin_names [get_ports uci_*] -region top:$middle_x-$die_width
set_io_pin_constraint -pin_names [get_ports mod0_*] -region right:$middle_y-$upper_clear
set_io_pin_constraint -pin_names [get_ports mod1_*] -region right:$lower_clear-$middle_y
set_io_pin_constraint -pin_names [get_ports grant_*] -region bottom:4-$grant_end
set_io_pin_constraint -pin_names [get_ports {s_axi_* rst_n reg_clk_phase scan_*}] \
  -region bottom:$grant_end-$south_end

# Place the clock at the southwest corner
place_pin -pin_name clk -layer M5 -location {2.0 0.3} -pin_size {0.024 0.6} -force_to_die_boundary

# Place the other pins
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Check the fences on the rows that the taps and blockages left
# Return the row area in um2 inside a box
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc row_area {left bottom right top} {
  global row_boxes dbu
  set area 0
  foreach box $row_boxes {
    lassign $box row_left row_bottom row_right row_top
    if {$row_bottom < $bottom || $row_top > $top} continue
    set width [expr {min($row_right, $right) - max($row_left, $left)}]
    if {$width > 0} {
      incr area [expr {$width * ($row_top - $row_bottom)}]
    }
  }
  return [expr {double($area) / $dbu / $dbu}]
}

foreach engine {0 1} {
  set free($engine) [row_area $fence_left($engine) $fence_bottom($engine) [$core xMax] $fence_top($engine)]
  if {$free($engine) * $fence_fill < $engine_area($engine) * 0.99} {
    error [format "engine%d's fence holds %.0f um2 of rows for %.0f um2 of cells" \
      $engine $free($engine) $engine_area($engine)]
  }
}

# Create the fences and their groups
foreach engine {0 1} {
  set region [odb::dbRegion_create $block engine$engine]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $fence_left($engine) $fence_bottom($engine) [$core xMax] $fence_top($engine)
  set fence_group($engine) [odb::dbGroup_create $region engine$engine]
  puts [format "Fence engine%d: x %.3f to %.3f um, y %.3f to %.3f um, %.0f um2 of cells in %.0f um2 of rows, %.1f%%" \
    $engine [expr {double($fence_left($engine)) / $dbu}] [expr {double([$core xMax]) / $dbu}] \
    [expr {double($fence_bottom($engine)) / $dbu}] [expr {double($fence_top($engine)) / $dbu}] \
    $engine_area($engine) $free($engine) [expr {100.0 * $engine_area($engine) / $free($engine)}]]
}
set members {0 0}
foreach inst [$block getInsts] {
  if {[regexp {^u_engine([01])/} [$inst getName] -> engine]} {
    $fence_group($engine) addInst $inst
    lset members $engine [expr {[lindex $members $engine] + 1}]
  }
}
puts "Fenced [lindex $members 0] and [lindex $members 1] instances of engine0 and engine1"

write_db $results/2_floorplan.odb
