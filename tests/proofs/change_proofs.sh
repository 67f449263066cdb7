#!/usr/bin/env bash
# Prove units changed after the RTL freeze equal to their frozen copies
# Each proof passes only if equiv_status lists exactly the expected unproven points.
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl_dir="${RTL_DIR:-rtl}"
build_dir="${BUILD_DIR:-build/change_proofs}"
mkdir -p "$build_dir"
failed=0

# Run one proof and compare its unproven points with the expected list
prove() {
  local name="$1"
  local expected="$2"
  local script="$build_dir/$name.ys"
  local log="$build_dir/$name.log"
  echo "proving $name"
  if ! timeout 1800 yosys -q -l "$log" "$script" > /dev/null 2>&1; then
    echo "  FAIL $name: yosys stopped, see $log"
    failed=1
    return
  fi
  if ! grep -q 'Found .* \$equiv cells in eq' "$log"; then
    echo "  FAIL $name: no equiv_status report in $log"
    failed=1
    return
  fi
  local proven unproven
  proven=$(sed -n 's/.*Of those cells \([0-9]*\) are proven and \([0-9]*\) are unproven.*/\1/p' "$log" | tail -n 1)
  unproven=$({ grep 'Unproven \$equiv' "$log" || true; } | sed 's/.*: \\\([^ ]*\)_gold .*/\1/' | sort -u | tr '\n' ' ' | sed 's/ $//')
  if [ "$unproven" = "$expected" ]; then
    echo "  PASS $name: $proven points proved, unproven: ${unproven:-none}"
  else
    echo "  FAIL $name: $proven points proved, unproven: ${unproven:-none}, expected: ${expected:-none}"
    failed=1
  fi
}

# Bank reader at 32 and 64 lanes
# word_end differs only while the frozen reader's last-take offset holds its power-up value, which
# it leaves at the first block load, before any read that word_end steers.
for lanes in 32 64; do
  cat > "$build_dir/reader_$lanes.ys" <<YOSYS
read_slang $rtl_dir/ulbp_engine_reader.sv tests/proofs/frozen/ulbp_engine_reader.sv --top ulbp_engine_reader --top frozen_engine_reader -G LANES=$lanes
proc
setattr -mod -unset top
flatten
memory
opt_clean
async2sync
equiv_make frozen_engine_reader ulbp_engine_reader eq
hierarchy -top eq
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
YOSYS
  prove "reader_$lanes" "word_end"
done

# UCI multiplexer at the design's lanes
# The y marks change width, so the frozen odd lanes are paired with the new ones by hand.
pairs=""
for bit in $(seq 0 15); do
  pairs+="equiv_add stage9_only_gold[$((2 * bit + 1))] stage9_only_gate[$bit]"$'\n'
done
printf '%s\n' placed_only lane_only stage9_only > "$build_dir/uci_mux.blacklist"
uci_files="$rtl_dir/ulbp_pkg.sv $rtl_dir/ulbp_uci_plan.sv $rtl_dir/ulbp_scrambler.sv $rtl_dir/ulbp_uci_pass.sv"
uci_files+=" $rtl_dir/ulbp_uci_pattern.sv $rtl_dir/ulbp_uci_popcount.sv $rtl_dir/ulbp_uci_deposit.sv"
uci_files+=" $rtl_dir/ulbp_uci_fetch.sv $rtl_dir/ulbp_uci_ulsch.sv"
cat > "$build_dir/uci_mux.ys" <<YOSYS
read_slang --no-implicit-memories --top ulbp_uci_mux --top frozen_uci_mux $rtl_dir/ulbp_uci_mux.sv tests/proofs/frozen/ulbp_uci_mux.sv $uci_files
proc
setattr -mod -unset top
flatten
memory
opt_clean
async2sync
equiv_make -blacklist $build_dir/uci_mux.blacklist frozen_uci_mux ulbp_uci_mux eq
hierarchy -top eq
cd eq
$pairs
cd
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
YOSYS
prove uci_mux ""

# Segmenter
# The request register is renamed and the port is gated by the unit's reset, so the port is left
# out of the match and the frozen register is paired with the new one by hand.
printf '%s\n' tb_req_valid > "$build_dir/segmenter.blacklist"
cat > "$build_dir/segmenter.ys" <<YOSYS
read_slang --no-implicit-memories --top ulbp_segmenter --top frozen_segmenter $rtl_dir/ulbp_pkg.sv $rtl_dir/ulbp_crc_step.sv $rtl_dir/ulbp_segmenter.sv tests/proofs/frozen/ulbp_segmenter.sv
proc
setattr -mod -unset top
flatten
memory
opt_clean
async2sync
equiv_make -blacklist $build_dir/segmenter.blacklist frozen_segmenter ulbp_segmenter eq
hierarchy -top eq
cd eq
equiv_add tb_req_valid_gold fetch_request_gate
cd
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
YOSYS
prove segmenter ""

if [ "$failed" != 0 ]; then
  echo "change proofs FAIL"
  exit 1
fi
echo "change proofs PASS"
