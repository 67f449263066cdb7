# ULBP wire sample for correlating parasitic estimates with extraction
#
# Prints, for every 100th signal net with a timed driver, the worst wire delay from the driver to
# a load (rising arrivals, slow corner), and for every 300th signal net the report_net summary
# with its wire capacitance. SAMPLE_DB is the database; SAMPLE_PARASITICS is global_routing or a
# SPEF file; with global_routing, SAMPLE_RC=project applies the layer values of the global-route
# stage (flow/wire_rc.tcl) and SAMPLE_RC=platform keeps the platform's. flow/compare_wires.py
# compares two such logs of the same netlist.

set corners {WC}
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(SAMPLE_DB)
set_design_rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
if {$::env(SAMPLE_PARASITICS) eq "global_routing"} {
  if {$::env(SAMPLE_RC) eq "project"} {
    source $::env(FLOW_DIR)/wire_rc.tcl
  } elseif {$::env(SAMPLE_RC) ne "platform"} {
    error "SAMPLE_RC is $::env(SAMPLE_RC), not project or platform"
  }
  estimate_parasitics -global_routing
} else {
  read_spef $::env(SAMPLE_PARASITICS)
}

# Return a pin's latest rising arrival, or an empty string where it has none
proc rise_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Names with escapes or brackets are left out, since get_pins would read them as patterns
proc plain {name} {
  return [expr {[string first "\\" $name] < 0 && [string first "\[" $name] < 0}]
}

set index 0
foreach net [[ord::get_db_block] getNets] {
  incr index
  if {[$net getSigType] ne "SIGNAL" || ![plain [$net getName]]} continue
  if {$index % 300 == 0 && [llength [$net getITerms]] >= 2} {
    puts "CAPACITANCE [$net getName]"
    report_net -digits 4 [$net getName]
  }
  if {$index % 100} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
  if {![plain $driver_name]} continue
  set driver_arrival [rise_arrival $driver_name]
  if {$driver_arrival eq ""} continue
  set worst ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {![plain $load_name]} continue
    set load_arrival [rise_arrival $load_name]
    if {$load_arrival eq ""} continue
    set delay [expr {$load_arrival - $driver_arrival}]
    if {$worst eq "" || $delay > $worst} {
      set worst $delay
    }
  }
  if {$worst ne ""} {
    puts [format "WIRE %s %.4f" [$net getName] $worst]
  }
}
puts "SAMPLE FINISHED"
