#!/usr/bin/env bash
# usage: ooc.sh OUTDIR [SEED] [MHZ]
set -eu
out=${1:?usage: ooc.sh OUTDIR [SEED] [MHZ]}
seed=${2:-1}
# 131.6 MHz (7.6 ns) is a third faster than the 87.5 MHz core clock
mhz=${3:-131.6}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
mkdir -p "$out"

sources="$root/rtl/common/rrs_pkg.sv $root/rtl/common/cdc_sync.sv $(echo "$root"/rtl/regs/*.sv)"

yosys -q -l "$out/yosys.log" -p "
  read_slang $sources --top reg_unit
  synth_ecp5 -top reg_unit -json $out/reg_unit.json
  tee -o $out/utilization.txt stat
"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$out/reg_unit.json" --freq "$mhz" --seed "$seed" \
  --report "$out/report.json" --detailed-timing-report \
  --log "$out/nextpnr.log" > /dev/null 2>&1

grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD" "$out/nextpnr.log" | head -3
grep "Max frequency for clock 'clk_core'" "$out/nextpnr.log" | tail -1
grep "Max frequency for clock 'clk_core'" "$out/nextpnr.log" | tail -1 | grep -q "(PASS at"
