#!/usr/bin/env bash
# Own checks on bad inputs

set -u
build=${1:-build/tlas_release}
stage=${2:-5_eco}
work=$(mktemp -d /tmp/tlas-bad-inputs.XXXXXX)
failures=0

# Pass only if the check fails on the bad input and says why
expect_fail() {
  local name=$1
  local reason=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the check passed on a bad input"
    failures=$((failures + 1))
  elif grep -q -E "^FAIL +.*$reason" "$work/$name.log"; then
    echo "PASS $name: $(grep -m1 -E "^FAIL +.*$reason" "$work/$name.log")"
  else
    echo "FAIL $name: the check failed without naming $reason, see $work/$name.log"
    failures=$((failures + 1))
  fi
}

# Write a damaged copy of the stage summary
damaged_summary() {
  mkdir -p "$work/$1"
  sed -e "$2" "$build/reports/${stage}_summary.txt" > "$work/$1/${stage}_summary.txt"
}

echo "bad inputs: flow gate"
damaged_summary setup 's/^setup_wns_shift_clk_ss .*/setup_wns_shift_clk_ss -5.0/'
expect_fail gate_setup "setup_wns_shift_clk_ss" python3 flow/ci_gate.py --reports "$work/setup" --pending signoff/pending --stage "$stage"
damaged_summary hold 's/^hold_wns_shift_clk_ff .*/hold_wns_shift_clk_ff -0.1/'
expect_fail gate_hold "hold_wns_shift_clk_ff" python3 flow/ci_gate.py --reports "$work/hold" --pending signoff/pending --stage "$stage"
damaged_summary drc 's/^router_drc_violations .*/router_drc_violations 3/'
expect_fail gate_drc "router_drc_violations" python3 flow/ci_gate.py --reports "$work/drc" --pending signoff/pending --stage "$stage"
damaged_summary unrouted 's/^unrouted_nets .*/unrouted_nets 1/'
expect_fail gate_unrouted "unrouted_nets" python3 flow/ci_gate.py --reports "$work/unrouted" --pending signoff/pending --stage "$stage"
damaged_summary supply 's/^unconnected_supply_pins .*/unconnected_supply_pins 2/'
expect_fail gate_supply "unconnected_supply_pins" python3 flow/ci_gate.py --reports "$work/supply" --pending signoff/pending --stage "$stage"
damaged_summary unmatched 's/^unmatched_sdc_objects_func .*/unmatched_sdc_objects_func 1/'
expect_fail gate_unmatched "unmatched_sdc_objects_func" python3 flow/ci_gate.py --reports "$work/unmatched" --pending signoff/pending --stage "$stage"
damaged_summary macros 's/^illegal_macros .*/illegal_macros 1/'
expect_fail gate_macros "illegal_macros" python3 flow/ci_gate.py --reports "$work/macros" --pending signoff/pending --stage "$stage"
damaged_summary unparsed 's/^std_cells .*/std_cells 104791 cells/'
expect_fail gate_unparsed "expected 'key value'" python3 flow/ci_gate.py --reports "$work/unparsed" --pending signoff/pending --stage "$stage"
mkdir -p "$work/empty"
expect_fail gate_missing "is missing" python3 flow/ci_gate.py --reports "$work/empty" --pending signoff/pending --stage "$stage"

echo "bad inputs: scan chain check"
awk '!/^#/ && $1 == 3 && $2 == 10 { $2 = 11; print; next } !/^#/ && $1 == 3 && $2 == 11 { $2 = 10 } { print }' \
  "$build/scan_chains.txt" > "$work/chain_moved.txt"
awk '!/^#/ && $1 == 3 { $1 = 4 } { print }' "$build/scan_chains.txt" > "$work/chain_merged.txt"
expect_fail chain_order "chains are stitched" python3 flow/check_floorplan.py --def "$build/2_place.def" \
  --settings flow/floorplan.tcl flow/settings.tcl --chains "$work/chain_moved.txt" --placed
expect_fail chain_count "scan chains listed" python3 flow/check_floorplan.py --def "$build/2_place.def" \
  --settings flow/floorplan.tcl flow/settings.tcl --chains "$work/chain_merged.txt" --placed

echo "bad inputs: floorplan check"
python3 - "$build/1_floorplan.def" "$work/pin_moved.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
width = int(die.group(3))
start = text.index("- trv_ray_data[0] ")
end = text.index(";", text.index("PLACED", start))
pin = text[start:end]
moved = re.sub(r"PLACED \( (\d+) (\d+) \)", lambda m: "PLACED ( %d %s )" % (width - int(m.group(1)), m.group(2)), pin)
open(sys.argv[2], "w").write(text[:start] + moved + text[end:])
PY
expect_fail pin_edge "pins trv_ on the W edge" python3 flow/check_floorplan.py --def "$work/pin_moved.def" \
  --settings flow/floorplan.tcl flow/settings.tcl

echo "bad inputs: added cells"
stages=""
for name in 1_floorplan 2_place 3_cts 4_route 5_eco; do
  stages="$stages $name"
  [ "$name" = "$stage" ] && break
done
for case in removed renamed; do
  mkdir -p "$work/$case/reports"
  for name in synth.v synth_counts.txt $(for earlier in $stages; do [ "$earlier" = "$stage" ] || echo "$earlier.def"; done); do
    ln -s "$(readlink -f "$build/$name")" "$work/$case/$name"
  done
  ln -s "$(readlink -f "$build/reports/${stage}_summary.txt")" "$work/$case/reports/"
done

# Drop the first hold buffer, with the count, and rename the next one
awk '/^COMPONENTS/ { $2 -= 1 } !done && /^ *- hold[0-9]+ / { done = 1; next } { print }' \
  "$build/$stage.def" > "$work/removed/$stage.def"
awk '!done && /^ *- hold[0-9]+ / { sub(/- hold[0-9]+ /, "- spare_buffer_1 "); done = 1 } { print }' \
  "$build/$stage.def" > "$work/renamed/$stage.def"
expect_fail added_removed "stage summary" make -s added-cells ADDED_CELLS_BUILD="$work/removed" \
  ADDED_CELLS_STAGES="$stages" ADDED_CELLS_SIGNOFF= ADDED_CELLS_OUT="$work/removed.rst"
expect_fail added_unclassified "unclassified, such as spare_buffer_1" make -s added-cells ADDED_CELLS_BUILD="$work/renamed" \
  ADDED_CELLS_STAGES="$stages" ADDED_CELLS_SIGNOFF= ADDED_CELLS_OUT="$work/renamed.rst"
rm -f "$work/removed/$stage.def" "$work/renamed/$stage.def"

# Hand-off views, once they are built
tech_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
abstract=$build/views/tlas.lef
if [ -f "$abstract" ]; then
  echo "bad inputs: abstract check"
  check_abstract() {
    python3 flow/check_abstract.py --lef "$1" --def "$build/5_eco.def" --tech "$tech_lef"
  }
  awk '/^  PIN trv_ray_valid$/ { skip = 1 } !skip { print } /^  END trv_ray_valid$/ { skip = 0 }' "$abstract" > "$work/missing.lef"
  expect_fail abstract_missing "pin trv_ray_valid is missing" check_abstract "$work/missing.lef"
  awk '/^  PIN blas_link_up$/ { pin = 1 } pin && /LAYER M4/ { sub("M4", "M6"); pin = 0 } { print }' "$abstract" > "$work/layer.lef"
  expect_fail abstract_layer "pin blas_link_up is on M6" check_abstract "$work/layer.lef"
  awk '/^  PIN blas_link_up$/ { pin = 1 } pin && /^ *RECT/ { $2 -= 10; $4 -= 10; pin = 0 } { print }' "$abstract" > "$work/off_edge.lef"
  expect_fail abstract_edge "pin blas_link_up is off the edge" check_abstract "$work/off_edge.lef"
  awk '/^  OBS/ { obstruction = 1 } obstruction && /LAYER M3/ { getline; next } { print }' "$abstract" > "$work/open_m3.lef"
  expect_fail abstract_open "M3 is not obstructed" check_abstract "$work/open_m3.lef"
  awk '/^  OBS/ { obstruction = 1 } obstruction && /LAYER M7/ { print "    LAYER M8 ;"; print "      RECT 0 0 10 10 ;" } { print }' \
    "$abstract" > "$work/closed_m8.lef"
  expect_fail abstract_m8 "M8 is obstructed" check_abstract "$work/closed_m8.lef"

  echo "bad inputs: standalone constraints check"
  sed '1a source /opt/signoff/sdc.tcl' "$build/views/tlas_func_ss.sdc" > "$work/sourced.sdc"
  expect_fail sdc_source "sourced.sdc is not standalone" make -s check-sdc SDC_FILES="$work/sourced.sdc"
  sed '$a set_input_delay {*}$core_clock -max 270 [get_ports trv_ray_valid]' "$build/views/tlas_func_ss.sdc" > "$work/variable.sdc"
  expect_fail sdc_variable "variable.sdc is not standalone" make -s check-sdc SDC_FILES="$work/variable.sdc"
fi

# Reset paths to the output ports
# The bad netlist clears a port's valid through a gate from the output of an
# asynchronously reset register, as the core reset synchronizer does.
echo "bad inputs: reset paths"
cat > "$work/reset_gate.v" <<'NETLIST'
module tlas(clk, rst_n, req_valid, rsp_valid);
  input clk;
  input rst_n;
  input req_valid;
  output rsp_valid;
  wire reset_n_sync;
  DFFASRHQNx1_ASAP7_75t_L second_stage (.CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN(reset_n_sync));
  AND2x2_ASAP7_75t_R valid_gate (.A(req_valid), .B(reset_n_sync), .Y(rsp_valid));
endmodule
NETLIST
expect_fail reset_gate "output ports change with the reset" python3 flow/reset_paths.py --netlist "$work/reset_gate.v" \
  --libs "$build/synth_libs.txt"

echo "bad inputs: $failures check(s) passed a bad input"
test "$failures" = 0 && rm -rf "$work"
test "$failures" = 0
