# Element names for unpacked-array registers

# List the elements of every flop-driven unpacked array
set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args --liberty $lib
}
set listing [exec $::env(PYTHON_EXE) $::env(FLOW_ROOT)/flow/unpacked_arrays.py \
  --top $::env(DESIGN_NAME) {*}$liberty_args -- {*}$::env(SYNTH_SLANG_ARGS) {*}$::env(VERILOG_FILES)]
set element_count 0

# Move each element's drivers onto a wire named after the element
# The frontend flattens an unpacked array into one vector, so the flop naming before dfflibmap
# would name its flops by flat bit (out_count[10]) rather than by element (out_count[0][3]).
# Only wires change. The array's own wire stays as an alias of the element wires, and the
# opt_clean that follows removes it unless it is a port.
foreach line [split $listing "\n"] {
  lassign [split $line "\t"] module wire element msb lsb
  yosys cd $module
  set slice "$wire\[$msb:$lsb\]"
  yosys connect -unset $slice

  # Find the wire that connect -unset made for the drivers
  set created [tee -q -s result.string select -list {w:$auto$connect.cc*}]
  set created [split [string trim $created] "\n"]
  if { [llength $created] != 1 } {
    error "array_names: expected one new wire for $module $element, found [llength $created]"
  }
  set created [string range [lindex $created 0] [expr { [string length $module] + 1 }] end]

  # Drive the array's slice from it, and give it the element's name
  yosys connect -nounset -set $slice $created
  yosys rename $created $element
  incr element_count
}
yosys cd
puts "array_names: $element_count elements of unpacked-array registers named"
