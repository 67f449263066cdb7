# ULBP threshold-voltage swap on the routed database

# The ECO repairs the nets that it changes on placement estimates, and extraction of its routing
# reads them slower (run route-8). A cell of another threshold voltage has the same footprint and
# pins, so this stage speeds up the setup paths that extraction shows without any new wire: each
# cell on a failing path, flops included, takes its SLVT twin, and a swap that loses hold at FF is
# undone.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set step $::env(SWAP_STEP)
set setup_target 10.0
set hold_floor 5.0

# Extract the ECO's routing in a session of its own
# Extraction rewrites the wires in memory, so this session never writes the database.
if {$step eq "measure"} {
  set corners {WC}
  source $::env(FLOW_DIR)/corners.tcl
  read_db $results/5_slew.odb
  set_design_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/5_slew.spef
  exit
}

set corners {WC BC}
source $::env(FLOW_DIR)/corners.tcl
read_db $results/5_slew.odb
set_design_rules
read_spef -corner WC $results/5_slew.spef
read_spef -corner BC $results/5_slew.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Report the worst setup at SS and hold at FF
proc worst {} {
  list [worst_slack -corner WC -max] [worst_slack -corner BC -min]
}

# Name the SLVT twin of a cell, or nothing
proc twin {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base vt]} {
    return ""
  }
  if {[regexp {^(ICG|DHL|DLL|TIE|FILLER|DECAP|TAP)} $base]} {
    return ""
  }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$other eq "NULL"} {
    return ""
  }
  return $other
}

lassign [worst] setup hold
puts [format "Before the swap: setup %.2f ps at SS, hold %.2f ps at FF" $setup $hold]
set block [ord::get_db_block]
set swapped 0
set undone 0

# Swap the cells of the worst paths, a round at a time, until setup meets its target
for {set round 1} {$round <= 20 && $setup < $setup_target} {incr round} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -corner WC -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $setup_target] {
    foreach point [get_property $path points] {
      set iterm [$block findITerm [get_full_name [get_property $point pin]]]
      if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
      set inst [$iterm getInst]
      set other [twin [$inst getMaster]]
      if {$other ne ""} {
        dict set candidates [$inst getName] [list $inst $other]
      }
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }
  set round_swaps {}
  dict for {name entry} $candidates {
    lassign $entry inst other
    lappend round_swaps [list $inst [$inst getMaster]]
    $inst swapMaster $other
  }
  lassign [worst] new_setup new_hold

  # Undo the round's swaps one by one from the last while hold at FF is below its floor
  set round_undone 0
  if {$new_hold < $hold_floor && $new_hold < $hold} {
    foreach entry [lreverse $round_swaps] {
      lassign $entry inst master
      $inst swapMaster $master
      incr round_undone
      lassign [worst] new_setup new_hold
      if {$new_hold >= min($hold_floor, $hold)} break
    }
  }
  incr undone $round_undone
  set kept [expr {[llength $round_swaps] - $round_undone}]
  incr swapped $kept
  puts [format "Round %d: %d cells swapped, setup %.2f ps at SS, hold %.2f ps at FF" \
          $round $kept $new_setup $new_hold]
  if {$new_setup <= $setup + 0.01} {
    set setup $new_setup
    set hold $new_hold
    break
  }
  set setup $new_setup
  set hold $new_hold
}
puts [format "After the swap: %d cells to SLVT, %d undone, setup %.2f ps at SS, hold %.2f ps at FF" \
        $swapped $undone $setup $hold]
report_checks -path_delay max -corner WC -fields {slew cap fanout} -digits 1 > $reports/5_3_swap_setup.rpt
report_checks -path_delay min -corner BC -digits 1 > $reports/5_3_swap_hold.rpt
write_db $results/5_swap.odb
