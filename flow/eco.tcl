# ULBP timing ECO on the routed database
#
# ECO_STEP=measure extracts the routed design with the platform's rules and times it at SS and FF.
# ECO_STEP=repair repairs the misses that the extraction shows (slew, capacitance and fanout, then
# setup and hold), in a session whose copy of the design has its wires taken off, and writes the
# changes as a script of database edits.
# ECO_STEP=apply makes those edits on the routed database, removes the wires of every net whose
# pins changed or moved, routes the design globally again and lets the detailed router route those
# nets, keeping every other wire. With no miss the routed database is kept as it is. The final
# stage's extraction and timing report give the slack that the ECO leaves.
#
# The repair runs without wires because OpenROAD's repair stopped with signal 11 in the global
# router's change tracking on a routed database (pin swaps, resizing and buffering alike), while
# the same edits made directly on the database route cleanly.
#
# Both corners are loaded in one session, which gives the divided register clock the slow
# corner's latency at the fast corner too; hold repair may then add a few buffers on crossings
# between core_clk and reg_clk that a one-corner analysis does not need.

set corners {WC BC}
source $::env(FLOW_DIR)/corners.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set step $::env(ECO_STEP)

# Name the databases of this round
# The first round reads the detailed router's database. The slew round (ECO_ELECTRICAL=1) reads the
# first round's, and repairs only slew and capacitance, so that setup is left to the swap stage.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_eco"}]
set electrical_only [expr {[info exists ::env(ECO_ELECTRICAL)] && $::env(ECO_ELECTRICAL)}]
read_db $results/$input.odb
set_design_rules
set block [ord::get_db_block]
set db [ord::get_db]

# Apply: edit the routed database and route what changed
if {$step eq "apply"} {
  if {![file exists $results/${output}_changes.tcl]} {
    puts "No timing miss: the routed database is kept as it is"
    file copy -force $results/$input.odb $results/$output.odb
    exit
  }
  set touched_nets {}
  source $results/${output}_changes.tcl
  # With ECO_REROUTE_ALL=1 every signal and clock wire goes, and the router routes the whole
  # design again. The make rule falls back to that when the router stops on an untouched net, as
  # it can with DRT-1231 (a pin without an access point) after an ECO.
  if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
    set touched_nets {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        lappend touched_nets [$net getName]
      }
    }
    puts "ECO: every signal and clock net is routed again"
  }
  # ECO_RETRY_PINS names pins that the router found without an access point in an earlier
  # attempt (DRT-1231); their nets are routed again with the touched ones.
  if {[info exists ::env(ECO_RETRY_PINS)]} {
    # The names keep the database's backslashes, so they are split on spaces, not as a list.
    foreach pin_name [regexp -all -inline {\S+} $::env(ECO_RETRY_PINS)] {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      set iterm NULL
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      }
      if {$iterm eq "NULL"} {
        error "ECO: no pin $pin_name to route again"
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend touched_nets [$net getName]
        puts "ECO: [$net getName] on $pin_name is routed again"
      }
    }
  }
  set destroyed 0
  foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_connect
  check_placement -verbose
  puts "ECO: [llength $touched_nets] nets touched, $destroyed wires removed"

  # Cover the kept clock-rule wires with patches of their full width
  # The detailed router reads a kept wire back at its layer's default width, 32 nm on M6 and M7,
  # and not at the rule's 160 nm. In run route-7 it therefore put 21 signal nets 32 nm beside the
  # engine clock branches, where the LEF asks 72 nm, and its own check found nothing. A patch
  # rectangle is read at its drawn size, and covers exactly the metal that is there already.
  set patches 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getNonDefaultRule] eq "NULL" || $wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set rectangles {}
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous {}
      } elseif {$opcode == $odb::dbWireDecoder_RULE} {
        set width [[$decoder getRule] getWidth]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
        set half [expr {$width / 2}]
        if {[llength $point] == 2} {
          lappend point $half
        }
        if {[llength $previous] && $width > [$layer getWidth]} {
          lassign [lsort -integer -index 0 [lsort -integer -index 1 [list $previous $point]]] start end
          lassign $start x1 y1 extension1
          lassign $end x2 y2 extension2
          if {$y1 == $y2 && $x1 != $x2} {
            lappend rectangles [list $layer $x1 $y1 -$extension1 -$half [expr {$x2 - $x1 + $extension2}] $half]
          } elseif {$x1 == $x2 && $y1 != $y2} {
            lappend rectangles [list $layer $x1 $y1 -$half -$extension1 $half [expr {$y2 - $y1 + $extension2}]]
          }
        }
        set previous $point
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [$via getBottomLayer]
        set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
        set width [$layer getWidth]
      }
    }
    if {![llength $rectangles]} continue
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    foreach rectangle $rectangles {
      lassign $rectangle layer x y left bottom right top
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y
      $encoder addRect $left $bottom $right $top
      incr patches
    }
    $encoder end
  }
  puts "ECO: $patches patches over the kept wires of clock-rule nets"

  # Route globally again for new guides, with the global-route stage's layer reserves
  # The router starts afresh here, and the full design needed 49 extra iterations and the removal
  # of a clock rule to end without overflow in the global-route stage (run route-3), while this
  # session only wants guides for the touched nets. A few tracks of overflow are therefore
  # accepted, and the detailed router keeps every untouched wire.
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.10
  global_route -allow_congestion -congestion_report_file $reports/${output}_congestion.rpt
  detailed_route -output_drc $reports/${output}_drc.rpt -droute_end_iter 8 -verbose 1
  puts "ECO detailed route left [detailed_route_num_drvs] violations"

  # Route the signal nets of the violations left again, up to three times, around the markers
  # No later stage routes, so a violation left here reaches sign-off. In run route-17 this routing
  # left one M3 short between a context-store net of engine 1 and the M3 pad of a VDD via stack,
  # and routing that net again alone gave the same short, since the router repeats its solution
  # for the same input. Each retry therefore also blocks the marker's layer over the marker, grown
  # by one track pitch more each time, while the nets that the markers name are routed again with
  # guides from a new global route. The blockages are removed before the database is written.
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  for {set retry 1} {$retry <= 3 && [detailed_route_num_drvs] > 0} {incr retry} {
    set report [open $reports/${output}_drc.rpt]
    set markers [read $report]
    close $report
    set marker_nets {}
    foreach {- sources} [regexp -all -inline {srcs:([^\n]*)} $markers] {
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && $name ni $marker_nets} {
          lappend marker_nets $name
        }
      }
    }
    if {![llength $marker_nets]} {
      puts "ECO: the violations left name no signal net, so none is routed again"
      break
    }
    set blockages {}
    foreach {- x1 y1 x2 y2 layer_name} [regexp -all -inline \
        {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $markers] {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "ECO: marker on unknown layer $layer_name"
      }
      set grow [expr {$retry * [$layer getPitch]}]
      lappend blockages [odb::dbObstruction_create $block $layer \
        [expr {round($x1 * $units) - $grow}] [expr {round($y1 * $units) - $grow}] \
        [expr {round($x2 * $units) + $grow}] [expr {round($y2 * $units) + $grow}]]
    }
    foreach name $marker_nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "ECO: retry $retry routes again the [llength $marker_nets] nets of the violations left,\
      with [llength $blockages] blockages: $marker_nets"
    global_route -allow_congestion -congestion_report_file $reports/${output}_congestion_$retry.rpt
    detailed_route -output_drc $reports/${output}_drc.rpt -droute_end_iter 8 -verbose 1
    puts "ECO detailed route left [detailed_route_num_drvs] violations"
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
  }
  write_db $results/$output.odb
  exit
}

# Read the constraints once the parasitics are loaded
# The SDC sets each port budget against the register whose clock arrives at the mean
# (at_mean_arrival), and it picks that register from the timing of the moment. Read before the
# parasitics, it picked a register that arrives 20.2 ps later at SS on route-4's final parasitics
# than the one that sign-off picks, which read port paths 20 ps apart from sign-off's: setup
# -4.4 ps from mod1_ready where sign-off passed, and hold +5.0 ps from mod0_ready where sign-off
# read -0.5 ps.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::env(FLOW_DIR)/release_scan_en.tcl
  set_propagated_clock [all_clocks]
}

# Report functional timing with scan_en held low, as sign-off does, then release it again
proc report_slack {label} {
  set_case_analysis 0 [get_ports scan_en]
  puts "$label, functional"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  unset_case_analysis [get_ports scan_en]
}

# Measure: extract the routed wires in a session of their own
# Extraction rewrites the wires in memory and drops the router's patches, so a session that
# extracts never writes the database.
if {$step eq "measure"} {
  file delete $results/${output}_changes.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/$input.spef
  read_spef $results/$input.spef
  read_constraints
  report_slack "Routed"
  puts [format "Routed worst slack with scan_en released: setup %.2f, hold %.2f" \
    [worst_slack -max] [worst_slack -min]]
  exit
}

# Repair: nets that repair changes are estimated from their placement, and every other net keeps
# its extracted parasitics
estimate_parasitics -placement
read_spef $results/$input.spef
read_constraints
set setup_miss [expr {[worst_slack -max] < 0.0}]
set hold_miss [expr {[worst_slack -min] < 0.0}]
# The fanout count is left out: sta::max_fanout_violation_count stopped OpenROAD with signal 11
# on this design.
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical_only} {
  puts "Slew round: setup miss $setup_miss and hold miss $hold_miss are left to the swap stage"
  set setup_miss 0
  set hold_miss 0
}
puts "Setup miss $setup_miss, hold miss $hold_miss, with scan_en released;\
  $electrical_misses slew and capacitance violations"
if {!$setup_miss && !$hold_miss && $electrical_misses == 0} {
  exit
}

# Take the wires and guides off this session's copy
foreach net [$block getNets] {
  $net clearGuides
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Return an instance's cell, place and the nets on its pins
proc inst_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [inst_state $inst]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# Repair slew, capacitance and fanout first: the routed wires load some drivers more than the
# global-route estimate did (run route-1: 428 pins over the slew limit at SS after extraction,
# none on the estimate). Clock nets are left to the clock-tree stage.
# The repaired nets are estimated from their placement, and routed they load their drivers more:
# in run route-4 sign-off still found 5 pins up to 334 ps against 320 ps after this repair, so it
# keeps a 10% margin on slew and capacitance.
if {$electrical_misses > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}
# Setup is repaired to a 10 ps margin for the same reason: in run route-6 this session estimated
# +2.02 ps after repair and the final extraction read -12.4 ps (after the whole design's routing).
if {$setup_miss} {
  repair_timing -setup -setup_margin 10 -skip_buffer_removal
}
# In run route-4 this session estimated +5.0 ps of hold after the repair where sign-off read
# -0.5 ps at FF (mod0_ready to mod_valid). Reading the constraints after the parasitics removes
# the port paths' part of that difference, but the nets that the ECO reroutes are judged on
# placement estimates, so hold is repaired to a 10 ps margin. Run route-7 still read -4.0 ps at FF
# at sign-off where this session estimated +10.0 ps. A 20 ps margin found 11,968 endpoints in
# run route-8 and stopped at the buffer limit (RSZ-0060) after 9,048 buffers.
if {!$electrical_only} {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5
}

# Legalize only the new and resized cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    $inst setPlacementStatus PLACED
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    $inst setPlacementStatus PLACED
  } elseif {[dict get $status $name] ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
set locked_ok [expr {![catch {detailed_placement -max_displacement {50 50}} message]}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
# Where new cells find no room among fixed neighbours, the neighbours may move too; the nets of
# every moved cell are then rerouted.
if {!$locked_ok} {
  puts "Legalizing the new cells alone failed ($message), so other cells may move"
  detailed_placement -max_displacement {50 50}
}
check_placement -verbose

# Write the changes as database edits
set script {}
set touched [dict create]
set new_nets {}
foreach net [$block getNets] {
  lappend new_nets [$net getName]
}
set old_nets [dict create]
dict for {name state} $before {
  foreach {pin net} [lindex $state 3] {
    if {$net ne ""} {
      dict set old_nets $net 1
    }
  }
}
foreach name $new_nets {
  if {![dict exists $old_nets $name] && [$block findNet $name] ne "NULL" &&
      [[$block findNet $name] getSigType] eq "SIGNAL"} {
    lappend script [list eco_net $name]
  }
}
set current [dict create]
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [inst_state $inst]
  dict set current $name 1
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  incr changed_insts
  lassign $state master location orient pins
  lappend script [list eco_inst $name $master {*}$location $orient $pins]
  foreach {pin net} $pins {
    if {$net ne ""} {
      dict set touched $net 1
    }
  }
  if {[dict exists $before $name]} {
    foreach {pin net} [lindex [dict get $before $name] 3] {
      if {$net ne ""} {
        dict set touched $net 1
      }
    }
  }
}
dict for {name state} $before {
  if {![dict exists $current $name]} {
    lappend script [list eco_remove $name]
    incr changed_insts
    foreach {pin net} [lindex $state 3] {
      if {$net ne ""} {
        dict set touched $net 1
      }
    }
  }
}

set out [open $results/${output}_changes.tcl w]
puts $out "# ECO edits written by flow/eco.tcl (ECO_STEP=repair); do not edit"
puts $out {
proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] eq "NULL"} {
    odb::dbNet_create [ord::get_db_block] $name
  }
}
proc eco_inst {name master x y orient pins} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $block $cell $name]
  } elseif {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster $cell
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    $inst setPlacementStatus PLACED
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    if {$net ne ""} {
      $iterm connect [$block findNet $net]
    }
  }
}
proc eco_remove {name} {
  odb::dbInst_destroy [[ord::get_db_block] findInst $name]
}
}
foreach line $script {
  puts $out $line
}
puts $out [list set touched_nets [dict keys $touched]]
close $out
puts "ECO repair: $changed_insts cells new, changed or removed, [dict size $touched] nets touched"
report_slack "After repair, placement estimates on changed nets"
