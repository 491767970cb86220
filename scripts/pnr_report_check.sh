#!/usr/bin/env bash
# usage: pnr_report_check.sh OUTDIR
set -eu -o pipefail
out=$1
cases=tests/cases/pnr_report
rm -rf "$out"
mkdir -p "$out"

# synthesis of the crossing design
printf '%s\n' rtl/common/cdc_sync.sv rtl/common/cdc_fifo.sv rtl/common/cdc_handshake.sv \
  rtl/common/cdc_pulse.sv rtl/common/reset_copy.sv rtl/top/clocks.sv rtl/top/reset_ctrl.sv $cases/crossing_top.sv > "$out/files.f"
yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS --empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v \
  -f $out/files.f --top crossing_top; synth_ecp5 -top crossing_top -json $out/crossing_top.json" > /dev/null

# seeds 1 to 4 through pnr.sh
for seed in 1 2 3 4; do
  scripts/pnr.sh "$out/crossing_top.json" $cases/crossing_top.lpf "$out/seed$seed" $seed &
done
wait

# routed seeds must pass
if ! python3 scripts/pnr_report.py --committed 1 "$out"/seed{1,2,3,4} | tee "$out/report.txt"; then
  echo "FAIL the report rejects the routed seeds"
  exit 1
fi
echo "PASS the report accepts the routed seeds"

# seed 1 with the clk_link_rx to clk_core delay raised to 7.20 ns, above its bound of 6.67 ns
# (one clk_link_rx period), in the placement estimate and in the routed report
mkdir -p "$out/raised/seed1"
sed -E 's/^(Info: Max delay posedge \$glbnet\$clk_link_rx +-> posedge \$glbnet\$clk_core +: )[0-9.]+ ns$/\17.20 ns/' \
  "$out/seed1/nextpnr.log" > "$out/raised/seed1/nextpnr.log"
if cmp -s "$out/seed1/nextpnr.log" "$out/raised/seed1/nextpnr.log"; then
  echo "FAIL no clk_link_rx to clk_core delay in the seed 1 log to raise"
  exit 1
fi

# raised copy must fail on that crossing
if python3 scripts/pnr_report.py --committed 1 "$out/raised/seed1" "$out"/seed{2,3,4} > "$out/raised/report.txt"; then
  cat "$out/raised/report.txt"
  echo "FAIL the report accepts the raised copy"
  exit 1
fi
cat "$out/raised/report.txt"
if ! grep -q 'problem: crossing clk_link_rx -> clk_core 7.20 ns exceeds its bound of 6.67 ns' "$out/raised/report.txt"; then
  echo "FAIL the report fails the raised copy without naming the crossing"
  exit 1
fi
echo "PASS the report rejects the raised copy"
