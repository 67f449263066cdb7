# ULBP clock report

set corner $::env(CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(CLOCK_DB)
set_design_rules

# Return a limit of the specification, or the tighter one given in the environment
proc limit {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set insertion_limit [limit MAX_INSERTION_PS 350]
set divided_limit [limit MAX_DIVIDED_INSERTION_PS 420]
set skew_limit [limit MAX_SKEW_PS 80]
set hold_area_limit [limit MAX_HOLD_AREA_PCT 10]
set slvt_limit [limit MAX_SLVT_PCT 35]

# Load the parasitics
# PARASITICS is placement, global_routing or a SPEF file of this corner.
set parasitics $::env(PARASITICS)
if {$parasitics in {placement global_routing}} {
  source $::env(FLOW_DIR)/wire_rc.tcl
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}

# Read the constraints after the parasitics, since the SDC picks its port budgets' reference
# register from the timing of the moment (at_mean_arrival), as sign-off does
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "Clock report at $corner on [file tail $::env(CLOCK_DB)] with $parasitics parasitics"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Return the clock pins below a net, through buffers and inverters
proc clock_pins_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend pins $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}

# Return the mean of the early and late rising arrival at a pin, in ps
proc arrival_of {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

# Return the latest, earliest and mean arrival over some pins
proc spread_of {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    lappend arrivals [arrival_of $iterm]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [lindex $arrivals end] [lindex $arrivals 0] $mean]
}

# Find the clock domains from their gates
set domains {}
foreach {domain gate_name} {engine0 u_engine0_gate/u_icg engine1 u_engine1_gate/u_icg
                            register u_clock_divider/u_gate/u_icg} {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "clock gate $gate_name is missing"
  }
  dict set domains $domain [clock_pins_below [[$gate findITerm GCLK] getNet]]
}
set shared {}
foreach pin [clock_pins_below [[$block findBTerm clk] getNet]] {
  if {![string match ICG* [[[$pin getInst] getMaster] getName]]} {
    lappend shared $pin
  }
}
dict set domains shared $shared

# Sort the sinks into groups
set groups [dict create]
foreach engine {0 1} {
  foreach kind {slots banks context_store flops} {
    dict set groups engine${engine}_$kind {}
  }
}
dict set groups shared_flops {}
dict set groups register_flops {}
set group_of [dict create]
dict for {domain pins} $domains {
  foreach pin $pins {
    set name [[$pin getInst] getName]
    if {[[[$pin getInst] getMaster] isBlock]} {
      if {![regexp {^u_engine([01])/u_(slot|bank|context_store)} $name -> engine kind]} {
        error "macro $name belongs to no group"
      }
      set group engine${engine}_[dict get {slot slots bank banks context_store context_store} $kind]
    } else {
      set group ${domain}_flops
    }
    dict lappend groups $group $pin
    dict set group_of $name $group
  }
}

# Measure insertion by group
set table {}
dict for {group pins} $groups {
  if {![llength $pins]} {
    lappend failures "group $group has no clock pins"
    continue
  }
  lassign [spread_of $pins] latest earliest mean
  set limit [expr {$group eq "register_flops" ? $divided_limit : $insertion_limit}]
  if {$latest > $limit} {
    lappend failures [format "%s insertion %.1f ps over %s ps" $group $latest $limit]
  }
  dict set table $group [list [llength $pins] $latest $earliest $mean]
}

# Measure skew across the flops of each clock
set skews {}
foreach {clock members} {core_clk {engine0_flops engine1_flops shared_flops}
                         reg_clk {register_flops}} {
  set pins {}
  foreach group $members {
    lappend pins {*}[dict get $groups $group]
  }
  if {![llength $pins]} {
    lappend failures "clock $clock reaches no flop"
    continue
  }
  lassign [spread_of $pins] latest earliest mean
  set skew [expr {$latest - $earliest}]
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %s ps" $clock $skew $skew_limit]
  }
  dict set skews $clock [list [llength $pins] $latest $earliest $mean $skew]
}

# Find the port registers
# A port register here samples an input port at its D pin or drives an output port, directly or
# through buffers and inverters only; registers behind logic are not counted. They also stand in
# the groups above, and this line shows them apart, with the hold buffers that stand between an
# input port and its register. Their insertion is printed for the record, and sign-off judges
# their distance from the mean arrival.
set port_clock_pins [dict create]
set port_hold_count 0
set port_hold_area 0.0
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[$master isSequential] && ![$master isBlock]} {
          # Only a data input makes a port register: scan_en and scan_in reach the scan pins.
          if {[[$iterm getMTerm] getName] ne "D"} continue
          set clock [$inst findITerm CLK]
          if {$clock ne "NULL"} {
            dict set port_clock_pins [$inst getName] $clock
          }
        } elseif {[is_repeater $master]} {
          if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
            incr port_hold_count
            set port_hold_area [expr {$port_hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
          }
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    while {1} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} break
      set master [$driver getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        set clock [$driver findITerm CLK]
        if {$clock ne "NULL"} {
          dict set port_clock_pins [$driver getName] $clock
        }
        break
      }
      if {![is_repeater $master]} break
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} break
    }
  }
}
if {![dict size $port_clock_pins]} {
  lappend failures "no port register found"
}

# Return the group of the nearest clocked sink that a cell feeds, or other
# The search runs forward through the logic and stops at 500 cells, so a buffer that reaches only
# ports is charged to other.
proc sink_group {inst} {
  global group_of
  set pending [list $inst]
  set seen [dict create $inst 1]
  while {[llength $pending] && [dict size $seen] < 500} {
    set pending [lassign $pending cell]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $group_of [$load getName]]} {
          return [dict get $group_of [$load getName]]
        }
        if {![dict exists $seen $load]} {
          dict set seen $load 1
          lappend pending $load
        }
      }
    }
  }
  return other
}

# Count cells, SLVT cells and hold buffers
# Hold repair names its buffers hold<N> inside the module of their sink. Each is charged to the
# group of the nearest clocked sink that it feeds. Cell area counts the standard cells that carry
# logic, so macros, taps and fill are left out.
set cell_area 0.0
set cell_count 0
set slvt_count 0
set hold_area [dict create]
set hold_count [dict create]
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in $physical} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
  set group [sink_group $inst]
  dict incr hold_count $group
  if {![dict exists $hold_area $group]} {
    dict set hold_area $group 0.0
  }
  dict set hold_area $group [expr {[dict get $hold_area $group] + $area}]
}
if {$cell_count == 0} {
  error "the database holds no standard cells"
}

# Sum the hold buffers and the SLVT cells
set hold_total [tcl::mathop::+ 0.0 {*}[dict values $hold_area]]
set hold_pct [expr {100.0 * $hold_total / $cell_area}]
set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
if {$hold_pct >= $hold_area_limit} {
  lappend failures [format "hold buffers take %.2f%% of cell area, limit under %s%%" \
    $hold_pct $hold_area_limit]
}
if {$slvt_pct > $slvt_limit} {
  lappend failures [format "SLVT cells are %.2f%% of cells, limit %s%%" $slvt_pct $slvt_limit]
}

# Print the tables
set row "%-22s %6s %9s %9s %9s %7s %9s"
puts ""
puts [format $row Group Sinks "Max ps" "Min ps" "Mean ps" Hold "Hold um2"]
dict set table other {"" "" "" ""}
dict for {group figures} $table {
  lassign $figures count latest earliest mean
  set buffers [expr {[dict exists $hold_count $group] ? [dict get $hold_count $group] : 0}]
  set area [expr {[dict exists $hold_area $group] ? [dict get $hold_area $group] : 0.0}]
  if {$count ne ""} {
    lassign [lmap value [list $latest $earliest $mean] {format %.1f $value}] latest earliest mean
  }
  puts [format $row $group $count $latest $earliest $mean $buffers [format %.2f $area]]
}
puts ""
puts [format "%-22s %6s %9s %9s %9s %9s" Clock Flops "Max ps" "Min ps" "Mean ps" "Skew ps"]
dict for {clock figures} $skews {
  puts [format "%-22s %6d %9.1f %9.1f %9.1f %9.1f" $clock {*}$figures]
}
puts ""
puts [format "Hold buffers %d, %.2f um2 of %.2f um2 cell area (%.2f%%)" \
  [tcl::mathop::+ 0 {*}[dict values $hold_count]] $hold_total $cell_area $hold_pct]
puts [format "SLVT cells %d of %d (%.2f%%)" $slvt_count $cell_count $slvt_pct]
if {[dict size $port_clock_pins]} {
  lassign [spread_of [dict values $port_clock_pins]] latest earliest mean
  set core_mean [lindex [dict get $skews core_clk] 3]
  set farthest 0.0
  foreach pin [dict values $port_clock_pins] {
    set farthest [expr {max($farthest, abs([arrival_of $pin] - $core_mean))}]
  }
  puts ""
  puts [format "Port registers (through buffers only) %d: insertion %.1f to %.1f ps, mean %.1f ps, at most %.1f ps from the core_clk flops' mean %.1f ps" \
    [dict size $port_clock_pins] $earliest $latest $mean $farthest $core_mean]
  puts [format "Hold buffers between input ports and their registers %d, %.2f um2" $port_hold_count $port_hold_area]
}

# Report timing at this corner
# These figures are printed for the record and judged by sign-off, not here.
puts ""
puts "Timing in functional mode at $corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Fail on any missed limit or missing figure
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "CLOCK REPORT FAIL at $corner"
  exit 1
}
puts "CLOCK REPORT PASS at $corner"
