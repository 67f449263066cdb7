#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl_dir=rtl
build_dir="${BUILD_DIR:-build/four_state}"
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir="$2"; shift 2 ;;
    --build) build_dir="$2"; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--build DIR]"; echo "four-state simulation FAIL: bad argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "four-state simulation FAIL: $*"
  exit 1
}

# Check the simulator
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
echo "simulator: $(iverilog -V 2>&1 | head -n 1)"

# Collect the package, the RTL, the macro and clock-gate models and the bench
[ -f "$rtl_dir/ulbp_pkg.sv" ] || fail "no $rtl_dir/ulbp_pkg.sv"
files=("$rtl_dir/ulbp_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  if [ "$(basename "$file")" != ulbp_pkg.sv ]; then
    files+=("$file")
  fi
done
for model in sim/models/fakeram_256x128.sv sim/models/fakeram7_128x64.sv sim/models/fakeram7_64x256.sv \
             sim/models/ICGx1_ASAP7_75t_R.sv tests/four_state/ulbp_four_state_tb.sv; do
  [ -f "$model" ] || fail "no $model"
  files+=("$model")
done
echo "RTL from $rtl_dir: $(( ${#files[@]} - 5 )) files"

# Compile
# Icarus only widens the sensitivity of an always_comb with a constant select, so that message is
# allowed. Any other "sorry" is a construct that Icarus does not simulate, and fails the run.
mkdir -p "$build_dir"
log="$build_dir/compile.log"
echo "compiling with iverilog -g2012, log in $log"
iverilog -g2012 -s ulbp_four_state_tb -o "$build_dir/four_state.vvp" "${files[@]}" > "$log" 2>&1
status=$?
unsupported=$(grep -E 'sorry' "$log" | grep -v 'constant selects in always_\* processes' | sort -u)
if [ $status -ne 0 ] || [ -n "$unsupported" ]; then
  grep -E 'error|sorry' "$log" | grep -v 'constant selects in always_\* processes' | sort -u | head -n 40
  fail "iverilog could not compile the design (exit $status)"
fi

# Run each reset order from power-up
# The order stopped starts from the power-up state in which both resets stop reg_clk at once.
failed=0
for order in together core_first register_first stopped; do
  run_log="$build_dir/$order.log"
  echo "running release order $order"
  timeout 120 vvp -n "$build_dir/four_state.vvp" "+order=$order" > "$run_log" 2>&1
  status=$?
  grep -v '\$finish called' "$run_log" | sed 's/^/  /'
  verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)' "$run_log" | tail -n 1)
  if grep -qE 'VVP ERROR|internal error|Segmentation' "$run_log"; then
    verdict="simulator error"
  fi
  if [ $status -ne 0 ] || [ "${verdict%%:*}" != "FOUR-STATE PASS" ]; then
    echo "  order $order failed (exit $status)"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  fail "$failed of 4 reset orders"
fi
echo "four-state simulation PASS: 4 reset orders, no unknown control output, response valids low during reset, core ports low from the first edge of core reset"
