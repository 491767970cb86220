#!/usr/bin/env bash
# usage: faults.sh OUTDIR [NUMBER...]
set -u
out=${1:?usage: faults.sh OUTDIR [NUMBER...]}
shift
only=" $* "
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
mkdir -p "$out"

faults=(
  "regs/reg_counters.sv|delta   <= difference - lfsr_t'(borrow);|delta   <= difference;|lfsr wrap not corrected"
  "regs/reg_counters.sv|pulses[PORT_COUNTERS * p + PORT_COUNTERS - 1 - i];|pulses[PORT_COUNTERS * p + i];|event fields in reverse order"
  "regs/reg_counters.sv|stored1 <= init[2] ? '0 : count_data1;|stored1 <= count_data1;|counter memory not cleared at power-on"
  "regs/reg_spi_slave.sv|assign rise = sck \&\& !sck_last;|assign rise = sck_last \&\& !sck_late;|edge detect one cycle late"
  "regs/reg_unit.sv|localparam int          RELOAD_LOW  = 128;|localparam int          RELOAD_LOW  = 80;|reload pulse below 1 us"
  "regs/reg_errlog.sv|drop <= next_count == 7'(ENTRIES);|drop <= next_count == 7'(ENTRIES - 1);|log full one entry early"
  "regs/reg_mdio.sv|parameter int HALF_PERIOD = 18|parameter int HALF_PERIOD = 17|MDC above 2.5 MHz"
  "regs/reg_mdio.sv|if (reading \&\& bit_count >= 6'(DATA_BIT))|if (reading \&\& bit_count > 6'(DATA_BIT))|read data shift one bit late"
  "regs/reg_unit.sv|copy_data    <= write_data \& {{16{whole}}, {15{low_half}}, 1'b1};|copy_data    <= write_data \& {{16{low_half}}, {15{low_half}}, 1'b1};|MAC_HIGH read back unmasked"
  "regs/reg_errlog.sv|commit       <= state == WORD2 \&\& granted_valid \&\& !drop;|commit       <= state == WORD2 \&\& !drop;|withdrawn entry counted"
  "regs/reg_unit.sv|assign cfg.link_enable    = control[1] \&\& swept;|assign cfg.link_enable    = control[1];|link trains before the offset sweep"
  "regs/reg_unit.sv|offset_write <= !rst_core_por \&\& copy_new \&\& copy_address[5];|offset_write <= !rst_core_por \&\& copy_new;|port register writes reach the offset bus"
  "regs/reg_taglog.sv|(clearing \&\& phase == 3'd0 \&\& matched)|(clearing \&\& phase == 3'd0)|clear ignores a stale count"
  "regs/reg_taglog.sv|room  <= !full;|room  <= 1'b1;|entries past four overwrite the log"
  "regs/reg_taglog.sv|parameter int DEPTH = 4|parameter int DEPTH = 3|report queue one stage short"
  "regs/reg_taglog.sv|phase == 3'(w + 1) \&\& room ?|phase == 3'(w + 1) \&\& room \&\& w != 3 ?|last entry word not written"
)

status=0
index=0
for fault in "${faults[@]}"; do
  index=$((index + 1))
  if [ "$only" != "  " ] && [[ "$only" != *" $index "* ]]; then
    continue
  fi
  IFS='|' read -r file before after name <<< "$fault"
  dir="$out/fault$index"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"
  python3 - "$dir/rtl/$file" "$before" "$after" <<'PY' || { echo "FAIL fault $index ($name): line not found"; status=1; continue; }
import sys
path, before, after = sys.argv[1:4]
before = before.replace('\\&', '&')
after = after.replace('\\&', '&')
text = open(path).read()
if text.count(before) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(before, after))
PY
  # the late edge detect needs its extra flop
  if [ "$name" = "edge detect one cycle late" ]; then
    python3 - "$dir/rtl/$file" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
text = text.replace("  logic sck_last;\n", "  logic sck_last, sck_late;\n  always_ff @(posedge clk) sck_late <= sck_last;\n", 1)
open(path, 'w').write(text)
PY
  fi
  if make -s -C "$here" RTL="$dir/rtl" BUILD="$dir" WARN=-Wno-fatal sim > "$dir/run.log" 2>&1; then
    echo "FAIL fault $index ($name): testbench passed"
    status=1
  elif grep -q "PASS reg_unit_tb" "$dir/run.log"; then
    echo "FAIL fault $index ($name): testbench printed PASS"
    status=1
  elif ! grep -q "FAIL\|failures\|time-out" "$dir/run.log"; then
    echo "FAIL fault $index ($name): did not build or run, see $dir/run.log"
    status=1
  else
    echo "caught fault $index ($name): $(grep -m1 'FAIL' "$dir/run.log")"
  fi
done
exit $status
