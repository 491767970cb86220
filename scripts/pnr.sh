#!/usr/bin/env bash
# usage: pnr.sh NETLIST LPF OUTDIR SEED
set -eu
netlist=$1
lpf=$2
out=$3
seed=$4
mkdir -p "$out"
rm -f "$out/failed" "$out/nextpnr.log" "$out/rrs_top.config" "$out/report.json" "$out/routed.sdf" \
  "$out/routed.json"

# A seed whose router does not converge keeps climbing in overused wires for hours, so each
# run is stopped after PNR_TIMEOUT seconds and counts as failed.
limit=${PNR_TIMEOUT:-3600}
code=0
timeout "$limit" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$netlist" --lpf "$lpf" \
  --placer heap --router router2 --seed "$seed" \
  --pre-place constraints/floorplan.py \
  --textcfg "$out/rrs_top.config" \
  --report "$out/report.json" --detailed-timing-report \
  --sdf "$out/routed.sdf" \
  --write "$out/routed.json" \
  --log "$out/nextpnr.log" > /dev/null 2>&1 || code=$?
if [ "$code" -eq 124 ]; then
  echo "nextpnr stopped after $limit s for seed $seed" > "$out/failed"
elif [ "$code" -ne 0 ]; then
  echo "nextpnr exit $code for seed $seed" > "$out/failed"
fi
