#!/usr/bin/env bash
# Quick size of one RTL unit
# Usage: flow/unit_size.sh MODULE [BUILD_DIR]
# With UNIT_TIMING=1 the script also times the unit's netlist at SS without wires.
# A flat yosys synthesis of one module onto the ASAP7 LVT cells at the slow corner. The figure
# tracks a unit between edits, with the SRAM wrappers as black boxes. The flow's hierarchical
# synthesis (make synth) gives the figures
# that the documents quote.
set -euo pipefail
cd "$(dirname "$0")/.."

module="$1"
build_dir="${2:-build/unit_size}/$module"
lib_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
mkdir -p "$build_dir"

# Unpack the liberty files that ABC reads
libs=()
for group in AO INVBUF OA SIMPLE SEQ; do
  source_lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib* | head -n 1)
  target="$build_dir/${group}.lib"
  case "$source_lib" in
    *.gz) gunzip -c "$source_lib" > "$target" ;;
    *) cp "$source_lib" "$target" ;;
  esac
  libs+=("$target")
done
liberty_args=""
for lib in "${libs[@]}"; do liberty_args+=" -liberty $lib"; done

# Synthesize the unit flat
files="rtl/ulbp_pkg.sv $(ls rtl/*.sv | grep -v -e ulbp_pkg.sv -e ulbp_sram_ | tr '\n' ' ')"
stubs="$build_dir/sram_stubs.sv"
sed -n '/^module/,/^);/p' rtl/ulbp_sram_*.sv | sed 's/^);/);\nendmodule/' > "$stubs"
echo "synthesizing $module in $build_dir"
yosys -q -l "$build_dir/yosys.log" -p "
  read_slang --top $module --no-implicit-memories --empty-blackboxes $files $stubs
  hierarchy -top $module
  synth -flatten -top $module -noabc
  dfflibmap $liberty_args -dont_use *x1p* -dont_use DFFHQx4*
  abc -D 1250 $liberty_args -dont_use *x1p* -dont_use *xp*
  opt_clean
  tee -o $build_dir/stat.txt stat $liberty_args
  write_verilog -noattr $build_dir/netlist.v
" > /dev/null

# Report cells, flops and area
python3 - "$build_dir/stat.txt" "$module" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
cells = flops = buffers = 0
area = None
for line in text.splitlines():
    match = re.match(r'\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+)$', line) or re.match(r'\s+(\S+_ASAP7_75t_\S+)\s+(\d+)$', line)
    if not match:
        continue
    if match.group(1).isdigit():
        count, name = int(match.group(1)), match.group(2)
    else:
        name, count = match.group(1), int(match.group(2))
    cells += count
    if name.startswith(('DFF', 'DHL', 'DLL', 'ASYNC')):
        flops += count
    if name.startswith(('BUF', 'TIE', 'HB')):
        buffers += count
area_match = re.search(r'Chip area for (?:top )?module.*?:\s*([\d.]+)', text)
if cells == 0:
    sys.exit(f'no cells parsed from {sys.argv[1]}')
area = area_match.group(1) if area_match else 'unknown'
print(f'{sys.argv[2]}: {cells} cells, {cells - buffers} without buffers and ties, {flops} flops, area {area} um2')
PY

# Time the unit at SS without wires
# Inputs and outputs get no delay, so the figure is the worst register-to-register path, which
# the placed design makes slower by its wires and the clock tree's skew.
if [ "${UNIT_TIMING:-0}" = 1 ]; then
  cat > "$build_dir/timing.tcl" <<TCL
foreach lib [glob $build_dir/*.lib] { read_liberty \$lib }
read_verilog $build_dir/netlist.v
link_design $module
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk]
report_checks -path_delay max -fields {fanout} -digits 1 -group_path_count 3
report_worst_slack -max -digits 1
report_tns -digits 1
TCL
  sta -no_init -exit "$build_dir/timing.tcl" > "$build_dir/timing.txt" 2>&1
  grep -E 'worst slack|^tns' "$build_dir/timing.txt" || { echo "no timing figures in $build_dir/timing.txt"; exit 1; }
fi
