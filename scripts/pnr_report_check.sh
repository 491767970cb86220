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

# seeds 1 to 4 through pnr.sh, three at a time
printf '%s\n' 1 2 3 4 | xargs -P 3 -I @ scripts/pnr.sh "$out/crossing_top.json" $cases/crossing_top.lpf "$out/seed@" @

# routed seeds must pass
if ! python3 scripts/pnr_report.py --committed 1 "$out"/seed{1,2,3,4} | tee "$out/report.txt"; then
  echo "FAIL the report rejects the routed seeds"
  exit 1
fi
echo "PASS the report accepts the routed seeds"

# seed 1 with the clk_link_rx to clk_core delay raised to 7.20 ns, above its bound of 6.67 ns
# (one clk_link_rx period), in the placement estimate and in the routed report
mkdir -p "$out/raised/seed1"
cp "$out/seed1/report.json" "$out/seed1/routed.sdf" "$out/raised/seed1/"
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

# hold, three copies of seed 1 and a routed design
# a clk_core hold violation as nextpnr prints one, which the report must name and find at odds
# with its own figure
mkdir -p "$out/hold_line/seed1"
cp "$out/seed1/report.json" "$out/seed1/routed.sdf" "$out/hold_line/seed1/"
awk '/Program finished normally/ {
       print "Info: 1 Hold/min time violations (showing 10 worst paths):"
       print "ERROR: Hold/min time violation for clock '\''posedge $glbnet$clk_core'\'':"
       print "Info:       type curr  total name"
       print "Info:   clk-to-q  0.33  0.33 Source held_TRELLIS_FF_Q.Q"
       print "Info:    routing  0.02  0.35 Net held (10,10) -> (10,10)"
       print "Info:                          Sink next_TRELLIS_FF_Q.M"
       print "Info:       hold -0.40 -0.05 Source next_TRELLIS_FF_Q.M"
       print "Info: 0.33 ns logic, -0.38 ns routing"
     } {print}' "$out/seed1/nextpnr.log" > "$out/hold_line/seed1/nextpnr.log"
python3 scripts/pnr_report.py --committed 1 "$out/hold_line/seed1" "$out"/seed{2,3,4} > "$out/hold_line/report.txt" || true
cat "$out/hold_line/report.txt"
if ! grep -q 'problem: hold: nextpnr reports 1 violations' "$out/hold_line/report.txt" ||
   ! grep -q 'problem: hold: nextpnr gives clk_core a slack of -0.05 ns, the report' "$out/hold_line/report.txt" ||
   ! grep -q 'committed seed does not meet timing' "$out/hold_line/report.txt"; then
  echo "FAIL the report does not reject the copy with a nextpnr hold violation"
  exit 1
fi
echo "PASS the report rejects the copy with a nextpnr hold violation"

# no SDF, so no hold time for any pin
mkdir -p "$out/no_sdf/seed1"
cp "$out/seed1/nextpnr.log" "$out/seed1/report.json" "$out/no_sdf/seed1/"
python3 scripts/pnr_report.py --committed 1 "$out/no_sdf/seed1" "$out"/seed{2,3,4} > "$out/no_sdf/report.txt" || true
cat "$out/no_sdf/report.txt"
if ! grep -q 'problem: hold: no routed.sdf' "$out/no_sdf/report.txt" ||
   ! grep -q 'committed seed does not meet timing' "$out/no_sdf/report.txt"; then
  echo "FAIL the report does not reject the copy without an SDF"
  exit 1
fi
echo "PASS the report rejects the copy without an SDF"

# no clk_link_tx endpoint in the net timings, so that clock has no hold figure
mkdir -p "$out/no_figure/seed1"
cp "$out/seed1/nextpnr.log" "$out/seed1/routed.sdf" "$out/no_figure/seed1/"
python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
for net in report["detailed_net_timings"]:
    net["endpoints"] = [e for e in net["endpoints"] if not e["event"].endswith("$glbnet$clk_link_tx")]
json.dump(report, open(sys.argv[2], "w"))' "$out/seed1/report.json" "$out/no_figure/seed1/report.json"
python3 scripts/pnr_report.py --committed 1 "$out/no_figure/seed1" "$out"/seed{2,3,4} > "$out/no_figure/report.txt" || true
cat "$out/no_figure/report.txt"
if ! grep -q 'problem: hold: no hold figure for clock clk_link_tx' "$out/no_figure/report.txt" ||
   ! grep -q 'committed seed does not meet timing' "$out/no_figure/report.txt"; then
  echo "FAIL the report does not reject the copy without a clk_link_tx hold figure"
  exit 1
fi
echo "PASS the report rejects the copy without a clk_link_tx hold figure"

# routed design whose clk_core is osc_clk delayed through eight LUTs, a hold violation that
# nextpnr does not report because it counts only the LUT delays between related clocks, and
# with the wrong sign
mkdir -p "$out/hold_top"
yosys -q -l "$out/hold_top/yosys.log" -p "read_slang -D SYNTHESIS --empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v \
  $cases/hold_top.sv --top hold_top; synth_ecp5 -top hold_top -json $out/hold_top/hold_top.json" > /dev/null
scripts/pnr.sh "$out/hold_top/hold_top.json" $cases/hold_top.lpf "$out/hold_top/seed1" 1
python3 scripts/pnr_report.py --committed 1 "$out/hold_top/seed1" > "$out/hold_top/report.txt" || true
cat "$out/hold_top/report.txt"
if ! grep -q 'problem: hold: clk_core worst slack -[0-9.]* ns at capture_TRELLIS_FF_Q.M from clk_osc' "$out/hold_top/report.txt" ||
   ! grep -q 'committed seed does not meet timing' "$out/hold_top/report.txt"; then
  echo "FAIL the report does not reject the late capture clock"
  exit 1
fi
echo "PASS the report rejects the late capture clock"

# RGMII receive budget on the eight receive ports alone, placed on the pins of rrs_top
rgmii=$out/rgmii
mkdir -p "$rgmii"
grep -E '"rgmii_(rx|tx_ctl)' constraints/rrs.lpf > "$rgmii/rgmii_top.lpf"
yosys -q -l "$rgmii/yosys.log" -p "read_slang -D SYNTHESIS --empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v \
  $cases/rgmii_top.sv --top rgmii_top; synth_ecp5 -top rgmii_top -json $rgmii/rgmii_top.json" > /dev/null
scripts/pnr.sh "$rgmii/rgmii_top.json" "$rgmii/rgmii_top.lpf" "$rgmii/seed1" 1

# E13 (port 4) has no route to a DCCA through its PCLKT input in the nextpnr-ecp5 database, so
# the budget must find that port on general routing with its 88 taps of input delay, and the other
# ports on PCLKT routes with 39 taps
status=0
python3 scripts/rgmii_budget.py --lpf "$rgmii/rgmii_top.lpf" --work "$rgmii/budget" "$rgmii/seed1" > "$rgmii/budget.txt" || status=$?
cat "$rgmii/budget.txt"
if [ "$(grep -c -E '^ +[0-35-7] +PCLKT +([0-9.]+ +){5}[0-9.-]+ +39 +\+0\.00 ' "$rgmii/budget.txt")" != 7 ] ||
   grep '^problem:' "$rgmii/budget.txt" | grep -v -q '^problem: port 4: '; then
  echo "FAIL the RGMII budget rejects a receive port other than port 4"
  exit 1
fi
echo "PASS the RGMII budget accepts ports 0 to 3 and 5 to 7"
if ! grep -q -E '^ +4 +general +([0-9.]+ +){5}[0-9.-]+ +88 +\+1\.23 ' "$rgmii/budget.txt" ||
   ! grep -q 'note: port 4: rgmii_rxc\[4\] reaches its DCCA at X[0-9]*/Y[0-9]*/[A-Z]*DCC[0-9]* through general routing .*made up for by 88 taps' "$rgmii/budget.txt"; then
  echo "FAIL the RGMII budget does not report the general route and the input delay of port 4"
  exit 1
fi
echo "PASS the RGMII budget reports the general route and the input delay of port 4"

# the floorplan puts that buffer on TDCC3, the DCCA and route of rrs_top, which still reaches it
# through general routing, and which the input delay of port 4 must make up for
if ! grep -q 'note: port 4: rgmii_rxc\[4\] reaches its DCCA at X67/Y0/TDCC3 ' "$rgmii/budget.txt"; then
  echo "FAIL the floorplan does not put the port 4 buffer on TDCC3"
  exit 1
fi
echo "PASS the floorplan puts the port 4 buffer on TDCC3"
if [ "$status" != 0 ] || grep -q '^problem:' "$rgmii/budget.txt"; then
  echo "FAIL the RGMII budget rejects port 4 with its buffer on TDCC3"
  exit 1
fi
echo "PASS the RGMII budget accepts port 4 with its buffer on TDCC3 and its input delay"

# on TDCC1, the buffer that nextpnr picks for this design without the floorplan, the route is
# shorter than the one that the delay was set for, so port 4 must fail on setup
mkdir -p "$rgmii/tdcc1"
RGMII_DCCA=X67/Y0/TDCC1 nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$rgmii/rgmii_top.json" --lpf "$rgmii/rgmii_top.lpf" --placer heap --router router2 --seed 1 \
  --pre-place $cases/rgmii_dcca.py --write "$rgmii/tdcc1/routed.json" --log "$rgmii/tdcc1/nextpnr.log" > "$rgmii/tdcc1/nextpnr.out" 2>&1 || true
status=0
python3 scripts/rgmii_budget.py --lpf "$rgmii/rgmii_top.lpf" --work "$rgmii/tdcc1/budget" "$rgmii/tdcc1" > "$rgmii/tdcc1/budget.txt" || status=$?
cat "$rgmii/tdcc1/budget.txt"
if ! grep -q 'rgmii_dcca: .* on X67/Y0/TDCC1' "$rgmii/tdcc1/nextpnr.out" ||
   [ "$status" = 0 ] || ! grep -q 'problem: port 4: margin -[0-9.]* ns setup' "$rgmii/tdcc1/budget.txt"; then
  echo "FAIL the RGMII budget accepts port 4 with its delay on a shorter clock route"
  exit 1
fi
echo "PASS the RGMII budget rejects port 4 with its delay on a shorter clock route"

# the TDCC3 design with port 4 left at 39 taps in the routed netlist, which the budget must reject
# on the general route and on hold
mkdir -p "$rgmii/short"
python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
cells = design["modules"]["top"]["cells"]
count = 0
for name, cell in cells.items():
    if cell["type"] in ("IOLOGIC", "SIOLOGIC") and name.split("$")[0] in sys.argv[3:]:
        cell["parameters"]["DELAY.DEL_VALUE"] = format(39, "032b")
        count += 1
if count != 5:
    sys.exit(f"{count} i/o logic cells of port 4 found")
json.dump(design, open(sys.argv[2], "w"))' "$rgmii/seed1/routed.json" "$rgmii/short/routed.json" \
  'rgmii_rxd[16]' 'rgmii_rxd[17]' 'rgmii_rxd[18]' 'rgmii_rxd[19]' 'rgmii_rx_ctl[4]'
python3 scripts/rgmii_budget.py --lpf "$rgmii/rgmii_top.lpf" --work "$rgmii/short/budget" "$rgmii/short" > "$rgmii/short/budget.txt" || true
cat "$rgmii/short/budget.txt"
if ! grep -q 'problem: port 4: rgmii_rxc\[4\] reaches its DCCA at X67/Y0/TDCC3 through general routing .*no data delay makes up for it' "$rgmii/short/budget.txt" ||
   ! grep -q 'problem: port 4: margin [0-9.]* ns setup, -[0-9.]* ns hold' "$rgmii/short/budget.txt" ||
   ! grep -q 'RGMII receive budget incomplete or not met' "$rgmii/short/budget.txt"; then
  echo "FAIL the RGMII budget does not reject port 4 on TDCC3 without its input delay"
  exit 1
fi
echo "PASS the RGMII budget rejects port 4 on TDCC3 without its input delay"

# the TDCC3 routes without the input delay of rgmii_rxd[5]
mkdir -p "$rgmii/no_delay"
cp "$rgmii/budget/routed.sdf" "$rgmii/no_delay/"
python3 -c 'import json, sys
routes = json.load(open(sys.argv[1]))
del routes["iologic"]["rgmii_rxd[5]$tr_io$IOL"]["DELAY.DEL_VALUE"]
json.dump(routes, open(sys.argv[2], "w"))' "$rgmii/budget/rgmii_routes.json" "$rgmii/no_delay/rgmii_routes.json"
python3 scripts/rgmii_budget.py --work "$rgmii/no_delay" > "$rgmii/no_delay/budget.txt" || true
cat "$rgmii/no_delay/budget.txt"
if ! grep -q 'problem: port 1: no input delay of rgmii_rxd\[5\]' "$rgmii/no_delay/budget.txt" ||
   ! grep -q 'RGMII receive budget incomplete or not met' "$rgmii/no_delay/budget.txt"; then
  echo "FAIL the RGMII budget does not reject a pin without its input delay"
  exit 1
fi
echo "PASS the RGMII budget rejects a pin without its input delay"

# the TDCC3 design without the route from the rgmii_rxc[3] pad to its global buffer
mkdir -p "$rgmii/cut"
python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
nets = design["modules"]["top"]["netnames"]
del nets["rgmii_rxc[3]$TRELLIS_IO_IN"]["attributes"]["ROUTING"]
json.dump(design, open(sys.argv[2], "w"))' "$rgmii/seed1/routed.json" "$rgmii/cut/routed.json"
python3 scripts/rgmii_budget.py --lpf "$rgmii/rgmii_top.lpf" --work "$rgmii/cut/budget" "$rgmii/cut" > "$rgmii/cut/budget.txt" || true
cat "$rgmii/cut/budget.txt"
if ! grep -q 'problem: port 3: the rgmii_rxc\[3\] route to its global buffer does not reach the pad' "$rgmii/cut/budget.txt" ||
   ! grep -q 'RGMII receive budget incomplete or not met' "$rgmii/cut/budget.txt"; then
  echo "FAIL the RGMII budget does not reject the missing RXC route"
  exit 1
fi
echo "PASS the RGMII budget rejects the missing RXC route"

# the TDCC3 routes with 1.50 ns more on the rgmii_rxc[2] pad to its global buffer, which leaves a
# negative hold margin on port 2
mkdir -p "$rgmii/late"
cp "$rgmii/budget/routed.sdf" "$rgmii/late/"
python3 -c 'import json, sys
routes = json.load(open(sys.argv[1]))
for net in routes["nets"]:
    if net["driver"] == "rgmii_rxc[2]$tr_io":
        for sink in net["sinks"]:
            sink["delay"] += 1.5
json.dump(routes, open(sys.argv[2], "w"))' "$rgmii/budget/rgmii_routes.json" "$rgmii/late/rgmii_routes.json"
python3 scripts/rgmii_budget.py --work "$rgmii/late" > "$rgmii/late/budget.txt" || true
cat "$rgmii/late/budget.txt"
if ! grep -q 'problem: port 2: margin [0-9.]* ns setup, -[0-9.]* ns hold' "$rgmii/late/budget.txt" ||
   ! grep -q 'RGMII receive budget incomplete or not met' "$rgmii/late/budget.txt"; then
  echo "FAIL the RGMII budget does not reject the late RXC"
  exit 1
fi
echo "PASS the RGMII budget rejects the late RXC"
