#!/usr/bin/env bash
# usage: ooc.sh OUTDIR SOURCE...
set -uo pipefail
out=${1:?usage: ooc.sh OUTDIR SOURCE...}
shift
[ $# -gt 0 ] || { echo "FAIL ooc: no sources given"; exit 1; }
seed=${SEED:-1}
clocks=$(cd "$(dirname "$0")/../constraints/ooc" && pwd)
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
mkdir -p "$out"
rm -rf "${out:?}"/*
printf '%s\n' "$@" > "$out/files.f"

# unit and clock file
units="pi_engine:core packetizer:core resp_framer:core request_engine:core cmd_parser:core
  reg_unit:core reorder_slice:core mac_port_logic:mac_port_logic
  link_train:link_rx link_decoder:link_rx link_piece:link_rx"

# OOC_UNITS restricts the run to the units that it names
if [ -n "${OOC_UNITS:-}" ]; then
  chosen=
  for entry in $units; do
    [[ " $OOC_UNITS " == *" ${entry%%:*} "* ]] && chosen="$chosen $entry"
  done
  [ -n "$chosen" ] || { echo "FAIL ooc: no unit matches OOC_UNITS=$OOC_UNITS"; exit 1; }
  units=$chosen
fi

run_unit() {
  local unit=$1
  local dir=$out/$unit
  mkdir -p "$dir"
  if ! timeout 1800 yosys -q -l "$dir/yosys.log" -p "
      read_slang -D SYNTHESIS --empty-blackboxes $cells -f $out/files.f --top $unit
      synth_ecp5 -top $unit -json $dir/$unit.json
      tee -q -o $dir/stat.txt stat" > /dev/null 2>&1; then
    echo "synthesis failed" > "$dir/failed"
    return
  fi

  # nextpnr exits 1 on a missed clock too, which the table shows from the log
  timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json "$dir/$unit.json" --pre-pack "$clocks/$2.py" --seed "$seed" \
    --report "$dir/report.json" --log "$dir/nextpnr.log" > /dev/null 2>&1
  local code=$?
  if [ $code -ne 0 ] && { ! grep -q "^ERROR: Max frequency for clock" "$dir/nextpnr.log" \
       || grep "^ERROR" "$dir/nextpnr.log" | grep -vq "Max frequency for clock"; }; then
    echo "nextpnr exit $code" > "$dir/failed"
  fi
}

for entry in $units; do
  run_unit "${entry%%:*}" "${entry#*:}" &
done
wait

# table of the post-route figures, one row per unit and clock
table=$out/ooc.txt
status=0
printf '%-16s %-12s %8s %9s %-6s %7s %5s\n' unit clock target achieved result comb ebr > "$table"
for entry in $units; do
  unit=${entry%%:*}
  dir=$out/$unit
  luts=$(grep -oP 'TRELLIS_COMB:\s+\K\d+' "$dir/nextpnr.log" 2>/dev/null | tail -1)
  ebrs=$(grep -oP 'DP16KD:\s+\K\d+' "$dir/nextpnr.log" 2>/dev/null | tail -1)
  for clock in $(grep -oP 'addClock\("\K[^"]+' "$clocks/${entry#*:}.py"); do
    line=$(grep -E "Max frequency for clock +'$clock'" "$dir/nextpnr.log" 2>/dev/null | tail -1)
    if [ -e "$dir/failed" ] || [ -z "$line" ]; then
      printf '%-16s %-12s %8s %9s %-6s\n' "$unit" "$clock" - - "$(cat "$dir/failed" 2>/dev/null || echo 'no timing line')" >> "$table"
      status=1
      continue
    fi
    achieved=$(sed -E 's/.*: *([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\).*/\1/' <<< "$line")
    verdict=$(sed -E 's/.*: *([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\).*/\2/' <<< "$line")
    target=$(sed -E 's/.*: *([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\).*/\3/' <<< "$line")
    [ "$verdict" = PASS ] || status=1
    printf '%-16s %-12s %8s %9s %-6s %7s %5s\n' "$unit" "$clock" "$target" "$achieved" "$verdict" "${luts:--}" "${ebrs:--}" >> "$table"
  done
done
cat "$table"
[ $status -eq 0 ] && echo "PASS ooc" || echo "FAIL ooc"
exit $status
