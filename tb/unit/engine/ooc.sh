#!/usr/bin/env bash
# usage: tb/unit/engine/ooc.sh [seed], from the repository root
set -euo pipefail

seed=${1:-1}
root=$(pwd)
out=${ENGINE_BUILD:-build/engine}/ooc
mkdir -p "$out"
status=0
rtl=""
for file in rtl/common/rrs_pkg.sv rtl/common/pipe_skid.sv rtl/core/pi_pkg.sv rtl/link/ecc_secded.sv \
            rtl/core/crc16_t10.sv rtl/core/pi_crc.sv rtl/core/pi_ecc.sv rtl/core/pi_engine.sv \
            rtl/core/packetizer.sv rtl/core/resp_framer.sv tb/unit/engine/ooc_crc.sv; do
  rtl="$rtl $root/$file"
done

for top in ooc_crc pi_engine packetizer resp_framer; do
  yosys -q -l "$out/$top.synth.log" -p "read_slang $rtl --top $top; synth_ecp5 -top $top -json $out/$top.json" > /dev/null

  # the engine, the packetizer and the framer keep every path within five LUT levels
  case "$top" in
    pi_engine|packetizer|resp_framer)
      echo "$top levels:"
      python3 tb/unit/engine/levels.py "$out/$top.json" --show 3 || status=1 ;;
  esac

  rm -f "$out/$top.seed$seed.log"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 116 --seed "$seed" \
    --json "$out/$top.json" --log "$out/$top.seed$seed.log" > /dev/null 2>&1 || true
  grep -q "Max frequency for clock" "$out/$top.seed$seed.log"
  result=$(grep 'Max frequency for clock' "$out/$top.seed$seed.log" | tail -1 | sed 's/^[A-Za-z]*: //')
  echo "$top seed $seed: $result"
  case "$result" in
    *PASS*) ;;
    *) status=1 ;;
  esac
done
exit $status
