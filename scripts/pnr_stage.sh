#!/usr/bin/env bash
# usage: pnr_stage.sh NETLIST LPF OUTDIR SEED STAGE
# Routes one seed unless its content stamp shows that the same inputs were routed before, or
# were stopped at the same time limit before. A stamp is recorded when nextpnr finishes
# normally, also when a clock misses, and when the run is stopped at the limit, so that neither
# the report nor the images route such a seed again while its inputs are unchanged.
set -eu
usage="usage: pnr_stage.sh NETLIST LPF OUTDIR SEED STAGE"
netlist=${1:?$usage}
lpf=${2:?$usage}
out=${3:?$usage}
seed=${4:?$usage}
stage=${5:?$usage}
export BUILD=${BUILD:-build}

version=$(nextpnr-ecp5 --version 2>&1 | grep -o 'nextpnr-[0-9][0-9.]*' | head -n 1)
[ -n "$version" ] || { echo "pnr_stage.sh: no nextpnr version found" >&2; exit 1; }
limit=${PNR_TIMEOUT:-3600}
inputs=("$netlist" "$lpf" scripts/pnr.sh constraints/floorplan.py)
routed=(--tag "seed$seed $version" --output "$out/rrs_top.config")
stopped=(--tag "seed$seed $version stopped at $limit s" --output "$out/failed")

if scripts/stage.py check "$stage" "${routed[@]}" "${inputs[@]}" > /dev/null; then
  echo "seed $seed ($out): routing is current"
  touch "$out/rrs_top.config"
  exit 0
fi
if scripts/stage.py check "$stage" "${stopped[@]}" "${inputs[@]}" > /dev/null; then
  echo "seed $seed ($out): stopped at the $limit s limit before with the same inputs, not routed again"
  exit 0
fi

rm -f "$BUILD/stamps/$stage"
scripts/pnr.sh "$netlist" "$lpf" "$out" "$seed"
if grep -q 'Program finished normally' "$out/nextpnr.log"; then
  scripts/stage.py record "$stage" "${routed[@]}" "${inputs[@]}"
elif grep -q '^nextpnr stopped after' "$out/failed" 2> /dev/null; then
  scripts/stage.py record "$stage" "${stopped[@]}" "${inputs[@]}"
fi
