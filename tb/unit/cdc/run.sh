#!/bin/sh
# Runs the primitive model, clock and reset, and clock-crossing unit tests,
# then checks that planted faults fail.
# usage: tb/unit/cdc/run.sh [icarus|verilator]   (from the repository root)
set -u
simulator=${1:-icarus}
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${CDC_OUT:-$root/build/top/cdc}
mkdir -p "$out"
rtl=$root/rtl/common
tb=$root/tb/unit/cdc

build() {
  name=$1
  fifo=$2
  case $simulator in
    icarus)
      iverilog -g2012 -DCDC_METASTABILITY -o "$out/$name.vvp" "$tb/cdc_fifo_tb.sv" "$rtl/cdc_sync.sv" "$fifo" ;;
    verilator)
      verilator --binary --timing --timescale 1ns/1ps -DCDC_METASTABILITY -Wno-INITIALDLY -Wno-ZERODLY \
        -Mdir "$out/$name.obj" -o sim --top-module cdc_fifo_tb \
        "$tb/cdc_fifo_tb.sv" "$rtl/cdc_sync.sv" "$fifo" > "$out/$name.build.log" 2>&1 ;;
    *)
      echo "unknown simulator $simulator"; exit 2 ;;
  esac
}

run() {
  name=$1
  shift
  case $simulator in
    icarus)    timeout 600 vvp -n "$out/$name.vvp" "$@" ;;
    verilator) timeout 600 "$out/$name.obj/sim" "$@" ;;
  esac
}

# a run passes only with a PASS line and no error line
passes() {
  log=$1
  grep -q '^PASS' "$log" && ! grep -qiE '(^ERROR|%Error|^FAIL)' "$log"
}

ratios="+w_period=6.4 +r_period=11.43 +seed=2
+w_period=11.43 +r_period=3.333 +seed=3
+w_period=8.0 +r_period=8.013 +seed=4
+w_period=3.333 +r_period=6.667 +seed=5
+w_period=40 +r_period=11.43 +seed=6
+w_period=11.43 +r_period=40 +seed=7"

status=0

build good "$rtl/cdc_fifo.sv" || { echo "FAIL: build"; exit 1; }
echo "$ratios" | while read -r args; do
  # shellcheck disable=SC2086
  run good $args > "$out/good.log" 2>&1
  if passes "$out/good.log"; then echo "pass  $args"; else echo "FAIL  $args"; tail -5 "$out/good.log"; exit 1; fi
done || status=1

# planted faults, each must fail in at least one run
plant() {
  name=$1
  expression=$2
  sed "$expression" "$rtl/cdc_fifo.sv" > "$out/$name.sv"
  if cmp -s "$rtl/cdc_fifo.sv" "$out/$name.sv"; then
    echo "FAIL: fault $name did not change the source"; return 1
  fi
  build "$name" "$out/$name.sv" || { echo "FAIL: fault $name does not build"; return 1; }
  caught=0
  for args in "+w_period=6.4 +r_period=11.43 +seed=2" "+w_period=11.43 +r_period=3.333 +seed=3" "+w_period=8.0 +r_period=8.013 +seed=4"; do
    # shellcheck disable=SC2086
    run "$name" $args > "$out/$name.log" 2>&1
    if ! passes "$out/$name.log"; then caught=1; break; fi
  done
  if [ $caught = 1 ]; then
    echo "caught fault $name: $(grep -m1 -iE '(^ERROR|%Error|^FAIL)' "$out/$name.log")"
  else
    echo "FAIL: fault $name not caught"; return 1
  fi
}

plant binary_pointer 's/return value ^ (value >> 1);/return value;/; s/value\[i\] = value\[i + 1\] ^ gray\[i\];/value[i] = gray[i];/' || status=1
plant write_keeps_pointer '/if (r_request_seen \&\& !w_acknowledge) begin/,/end else begin/{/w_binary <= .0;/d;/w_gray <= .0;/d;}' || status=1
plant no_held_acknowledge 's/assign w_acknowledge_out = w_acknowledge || w_held;/assign w_acknowledge_out = w_acknowledge;/' || status=1

# primitive models and clocks and resets
models="$root/tb/ecp5/*.sv"
top="$root/rtl/top"

single() {
  name=$1
  top_module=$2
  shift 2
  case $simulator in
    icarus)
      iverilog -g2012 -o "$out/$name.vvp" "$@" $models && \
        timeout 600 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1 ;;
    verilator)
      verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Mdir "$out/$name.obj" -o sim --top-module "$top_module" "$@" $models \
        > "$out/$name.build.log" 2>&1 && \
        timeout 600 "$out/$name.obj/sim" > "$out/$name.log" 2>&1 ;;
  esac
  passes "$out/$name.log"
}

# shellcheck disable=SC2086
if single models ecp5_models_tb "$tb/ecp5_models_tb.sv"; then echo "pass  ecp5 models"; else echo "FAIL  ecp5 models"; status=1; fi

if single resets reset_ctrl_tb "$tb/reset_ctrl_tb.sv" "$top/clocks.sv" "$top/reset_ctrl.sv" "$rtl/cdc_sync.sv" \
  "$rtl/reset_copy.sv"; then
  echo "pass  clocks and resets"
else
  echo "FAIL  clocks and resets"; status=1
fi

plant_reset() {
  name=$1
  file=$2
  expression=$3
  if [ "$file" = reset_copy.sv ]; then source=$rtl/$file; else source=$top/$file; fi
  sed "$expression" "$source" > "$out/$name.sv"
  if cmp -s "$source" "$out/$name.sv"; then echo "FAIL: fault $name did not change the source"; return 1; fi
  case $file in
    clocks.sv)     set -- "$out/$name.sv" "$top/reset_ctrl.sv" "$rtl/reset_copy.sv" ;;
    reset_ctrl.sv) set -- "$top/clocks.sv" "$out/$name.sv" "$rtl/reset_copy.sv" ;;
    *)             set -- "$top/clocks.sv" "$top/reset_ctrl.sv" "$out/$name.sv" ;;
  esac
  if single "$name" reset_ctrl_tb "$tb/reset_ctrl_tb.sv" "$@" "$rtl/cdc_sync.sv"; then
    echo "FAIL: fault $name not caught"; return 1
  fi
  echo "caught fault $name: $(grep -m1 -iE '(^ERROR|%Error|^FAIL)' "$out/$name.log")"
}

plant_reset por_not_to_link_tx reset_ctrl.sv 's/assign request = {por_request\[12\] | soft_hold\[11\],/assign request = {soft_hold[11],/' || status=1
plant_reset tx_released_on_core reset_ctrl.sv 's/assign domain_clock = {clk_link_tx, clk_link_rx, clk_core, clk_core, clk_tx, clk_rx};/assign domain_clock = {clk_link_tx, clk_link_rx, clk_core, clk_core, clk_core, clk_rx};/' || status=1
plant_reset link_monitor_unused reset_ctrl.sv 's/por_request\[11\] | hold\[8\] | soft_hold\[10\],/por_request[11] | soft_hold[10],/' || status=1
plant_reset shift_phase_zero clocks.sv 's/\.CLKOS_CPHASE(3),/.CLKOS_CPHASE(2),/' || status=1
plant_reset copy_needs_clock reset_copy.sv 's/always_ff @(posedge clk or posedge domain_reset)/always_ff @(posedge clk)/' || status=1
plant_reset copy_one_stage reset_copy.sv 's/assign rst = copy;/assign rst = relay;/' || status=1

[ $status = 0 ] && echo "PASS: unit tests and planted faults" || echo "FAIL: unit tests"
exit $status
