#!/usr/bin/env bash
# Each check on its bad input

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${CHECK_NEGATIVE_OUT:-$root/build/checks/negative}
python=${CHECK_PYTHON:-python3}

for name in CHECK_SIM_RTL CHECK_SIM_NETLIST CHECK_PNR KIT_CELL_MODELS CHECK_LEFS CHECK_SLOW_LIBS CHECK_FAST_LIBS; do
  if [ -z "${!name:-}" ]; then
    echo "negative: $name is not set; run this through make check-negative"
    echo "negative: FAIL"
    exit 2
  fi
done

rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# expect NAME TEXT COMMAND...: the command must fail and print TEXT
expect() {
  local name=$1 text=$2
  shift 2
  echo "negative: $name"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qF -- "$text" "$out/$name.log"; then
    echo "negative: $name failed as it should: $(grep -F -m1 -- "$text" "$out/$name.log")"
    passed=$((passed + 1))
  else
    echo "negative: $name did not fail with '$text' (exit $status), see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# scan shift: a chain 3 flop that never enters shift
expect scan_shift "FAIL: chain 3: " \
  "$python" "$root/flow/checks/scan_shift.py" --level tcc_bank --netlist "$here/scan_shift/tcc_bank.v" \
  --cells "$KIT_CELL_MODELS" --chains 8 --sim "$CHECK_SIM_NETLIST" --out "$out/scan_shift"

# reset: a ready that reset never clears
expect reset_x "FAIL: rx_lkp_ready is X" \
  "$python" "$root/flow/checks/reset_x.py" --rtl "$root/rtl/tcc_pkg.sv" "$here/reset_x/tcc_top.sv" \
  --cells "$KIT_CELL_MODELS" --sim "$CHECK_SIM_RTL" --out "$out/reset_x"

# flat timing: one bank clocked through twenty buffers
flat="$here/flat_timing"
expect flat_timing "FAIL: clock core_clk skew" \
  "$python" "$root/flow/checks/flat_timing.py" \
  --levels "tcc_top=$flat/top.v,$flat/top.spef" "tcc_bank=$flat/bank.v,$flat/bank.spef" \
  --mode "func=$flat/func.sdc" "shift=$flat/shift.sdc" \
  --slow-libs $CHECK_SLOW_LIBS --fast-libs $CHECK_FAST_LIBS --router "$CHECK_PNR" --out "$out/flat_timing"

# layout targets of a bank and of a top
run_targets() {
  local level=$1 database=$2 lefs=$3
  env CHECK_LEVEL="$level" CHECK_DB="$database" CHECK_STAGE=final CHECK_LEFS="$lefs" \
    CHECK_REPORT="$out/targets/$level.rpt" \
    bash -c "${CHECK_PNR//\{script\}/$root/flow/checks/targets.tcl}"
}
run_targets_placed() {
  local level=$1 database=$2 lefs=$3
  env CHECK_LEVEL="$level" CHECK_DB="$database" CHECK_STAGE=placed CHECK_LEFS="$lefs" \
    CHECK_REPORT="$out/targets/$level.placed.rpt" \
    bash -c "${CHECK_PNR//\{script\}/$root/flow/checks/targets.tcl}"
}
targets="$here/targets"
bank_lefs="$CHECK_LEFS"
top_lefs="$CHECK_LEFS $targets/tcc_bank.lef"
expect targets_slvt "FAIL: SLVT is 50.0% of cells" run_targets tcc_bank "$targets/tcc_bank_bad.def" "$bank_lefs"
expect targets_utilization "FAIL: utilization 0.0% is outside 54.0% to 58.0%" run_targets tcc_bank "$targets/tcc_bank_bad.def" "$bank_lefs"
expect targets_placed_utilization "FAIL: utilization 0.0% is outside 45.1% to 56.0%" run_targets_placed tcc_bank "$targets/tcc_bank_bad.def" "$bank_lefs"
expect targets_bank_pins "FAIL: pin scan_in[5] is on the south edge" run_targets tcc_bank "$targets/tcc_bank_bad.def" "$bank_lefs"
expect targets_layers "FAIL: 1 wire shapes or vias reach M7, above M6" run_targets tcc_bank "$targets/tcc_bank_bad.def" "$bank_lefs"
expect targets_orientation "FAIL: fakeram_256x128 pair key_2 and key_3 are R0 and R0" run_targets tcc_bank "$targets/tcc_bank_bad.def" "$bank_lefs"
expect targets_chains "FAIL: chain 1 stops" run_targets tcc_bank "$targets/tcc_bank_bad.def" "$bank_lefs"
expect targets_channels "FAIL: the channel east of u_bank0 to u_bank1 is 30.000 um wide" run_targets tcc_top "$targets/tcc_top_bad.def" "$top_lefs"
expect targets_top_pins "FAIL: pin rx_lkp_valid is on the west edge" run_targets tcc_top "$targets/tcc_top_bad.def" "$top_lefs"
expect targets_unchained "FAIL: scan flop edge_flop is on no chain" run_targets tcc_top "$targets/tcc_top_bad.def" "$top_lefs"

# IR summed over the levels: a top at 1.5% over a partition at 0.8% on VDD
expect ir_sum "FAIL: VDD through partition 2.30% above 2.0%" "$python" "$root/flow/checks/ir_sum.py" \
  --top top="$here/ir_sum/top.json" --partitions partition="$here/ir_sum/partition.json" --out "$out/ir_sum.rpt"

# placed cells by class: a repeater named split5, which no layout stage gives
expect cell_classes "FAIL: split5 (BUFx2_ASAP7_75t_L, CORE, source TIMING, Liberty buffer) matches no rule" \
  "$python" "$root/flow/checks/cell_classes.py" --levels "tcc_bank=$here/cell_classes/tcc_bank_bad.def" \
  --libs $CHECK_SLOW_LIBS --lefs $CHECK_LEFS --router "$CHECK_PNR" --out "$out/cell_classes"

# testbench at each write-back buffer depth: a buffer of no entries
expect bench_depths "bench_depths: WB_DEPTH 0 test=misses: FAIL" \
  "$python" "$root/tb/bench_depths.py" --models "$root"/models/*.sv \
  --cells "$KIT_CELL_MODELS" --sim "$CHECK_SIM_RTL" --depths 0 --runs test=misses --out "$out/bench_depths"

# hand-off: a committed pin order with two pins swapped, and extraction rules of two process corners
handoff="$here/handoff"
mkdir -p "$out/handoff"
"$python" "$root/flow/handoff.py" pins --write "$out/handoff/committed.csv=$handoff/pin_order.csv" > /dev/null
sed -i 's/rsp_data\[1\] rsp_data\[2\]/rsp_data[2] rsp_data[1]/' "$out/handoff/committed.csv"
expect handoff_pins "differs from $handoff/pin_order.csv at line 3" \
  "$python" "$root/flow/handoff.py" pins --check "$out/handoff/committed.csv=$handoff/pin_order.csv"
expect handoff_rc_corners "hold 2 process corners" \
  "$python" "$root/flow/handoff.py" assemble --revision base --out "$out/handoff/folder" --top tcc_top --corners slow \
  --rc-rules "$handoff/two_corners.rules" --levels "tcc_top=$handoff:$handoff:$handoff/pin_order.csv" \
  --sdc "tcc_top.func=$handoff/pin_order.csv"

echo "negative: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "negative: FAIL"
  exit 1
fi
echo "negative: PASS"
