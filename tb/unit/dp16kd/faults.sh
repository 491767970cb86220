#!/bin/bash
# Plants one fault at a time in a copy of the model and expects the testbench to fail on it.
set -u
out=${1:-../../../build/dp16kd/faults}
here=$(cd "$(dirname "$0")" && pwd)
model=$here/../../ecp5/DP16KD.sv
mkdir -p "$out"
status=0

plant() {
  name=$1
  expression=$2
  sed "$expression" "$model" > "$out/$name.sv"
  if cmp -s "$model" "$out/$name.sv"; then
    echo "FAIL: fault $name did not change the model"; status=1; return
  fi
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_dp16kd \
       -Mdir "$out/$name.obj" -o sim "$out/$name.sv" "$here/tb_dp16kd.sv" > "$out/$name.build.log" 2>&1; then
    echo "FAIL: fault $name does not build"; status=1; return
  fi
  timeout 600 "$out/$name.obj/sim" > "$out/$name.log" 2>&1
  if grep -q '^PASS tb_dp16kd' "$out/$name.log"; then
    echo "FAIL: fault $name not caught"; status=1
  else
    echo "caught fault $name: $(grep -m1 '^ERROR' "$out/$name.log")"
  fi
}

plant pdp_halves_swapped 's/DATA_WIDTH_B == 36 ? read_data\[53:36\] :/DATA_WIDTH_B == 36 ? read_data[71:54] :/'
plant byte_enable_ignored 's/if (WIDTH >= 18 \&\& units_written\[1\])/if (WIDTH >= 18)/'
plant read_before_write_lost 's/localparam bit BEFORE = port ?/localparam bit BEFORE = 0 \&\& port ?/'
plant initval_shifted 's/INITVALS\[20 \* word + 9 +: 9\]/INITVALS[20 * word + 10 +: 9]/'
plant narrow_lanes_reversed 's/>> (index % lanes \* width)/>> ((lanes - 1 - index % lanes) * width)/'
plant sync_reset_ignored 's/if (clear || reset\[port\])/if (clear)/'

exit $status
