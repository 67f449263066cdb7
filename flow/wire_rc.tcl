# ULBP layer values for the global-route estimate
#
# The platform's layer values come from other designs. On the databases of run route-1
# (make wire-correlation: flow/sample_wires.tcl, flow/compare_wires.py), extraction with the
# platform's rules gave wire delays 1.11 to 1.18 times the global-route estimate's (medians in
# bands from 2 to 50 ps, 172 nets) and 0.87 times its wire capacitance (median, 304 nets). With
# resistance raised by 25% and capacitance lowered by 10% on M2 to M7, the ratios were 0.96 to
# 1.03 (186 nets) and 1.00 (281 nets). The final stage's extraction is unchanged.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set scaled 0
foreach {line layer resistance capacitance} [regexp -all -inline -line \
    {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)$} $rc_text] {
  set_layer_rc -layer $layer -resistance [expr {$resistance * 1.25}] \
    -capacitance [expr {$capacitance * 0.9}]
  incr scaled
}
if {$scaled != 6} {
  error "found $scaled of the 6 layer values for M2 to M7 in the platform's setRC.tcl"
}
