#!/usr/bin/env bash
# usage: tb/unit/engine/faults.sh OUTDIR, from the repository root
# Plants one fault per copy of pi_engine.sv and expects tb_engine to fail on each.
set -u
out=${1:?usage: faults.sh OUTDIR}
root=$(pwd)
mkdir -p "$out"

# before#after#name, with \n for a line break and \& for &
faults=(
  "p_stored        <= e_initiator + e_offset;#p_stored        <= e_initiator;#offset left out of the check"
  "p_stored        <= e_initiator + e_offset;#p_stored        <= 33'(e_initiator) + 33'(e_offset) > 33'hFFFF_FFFF ? 32'hFFFF_FFFF : e_initiator + e_offset;#stored tag saturates instead of wrapping"
  "e_offset        <= port_offset[slot_y.port];#e_offset        <= offset_ram[desc[slot_y.port].volume];#offset read for every block"
  "if (t_insert || (t_rewrite \&\& t_ref_ok))#if (t_insert)#pass mode tag not rewritten"
  "if (t_insert || (t_rewrite \&\& t_ref_ok))#if (t_insert || t_rewrite)#failing tag rewritten before its status"
  "p_app != 16'hFFFF;#1'b1;#escape block rewritten"
  "report_block    <= ref_expected[r_port][15:0] - desc[r_port].lba[15:0];#report_block    <= ref_expected[r_port][15:0] - desc[r_port].lba[15:0] - 16'd1;#report block index one low"
  "report_received[31:16] <= r_ref_kind ? r_detail[31:16] : 16'h0000;#report_received[31:16] <= r_detail[31:16];#application report keeps the tag in bits 31 to 16"
  "report_valid <= r_failed \&\& (r_ref_kind#report_valid <= r_failed \&\& (r_ref_kind \&\& 1'b0#no report for a reference tag error"
  "  always_ff @(posedge clk_core) begin\n    if (rst_core_por)\n      offset_write_q <= 1'b0;\n    else\n      offset_write_q <= offset_write;#  logic offset_write_late;\n\n  always_ff @(posedge clk_core) begin\n    offset_write_late <= offset_write;\n    if (rst_core_por)\n      offset_write_q <= 1'b0;\n    else\n      offset_write_q <= offset_write_late;#offset write a cycle late"
  "if (rst_core_por)\n      offset_write_q <= 1'b0;#if (rst_core_por || rst_core)\n      offset_write_q <= 1'b0;#offset write dropped in a core reset"
  "if (rst_core_por)\n      offset_write_q <= 1'b0;#if (1'b0)\n      offset_write_q <= 1'b0;#offset write taken in a power-on reset"
  "port_offset[r_port] <= r_offset;#port_offset[r_port] <= offset_ram[desc[r_port].volume];#table read a cycle late"
)

rtl="rtl/common/rrs_pkg.sv rtl/common/pipe_skid.sv rtl/core/pi_pkg.sv rtl/link/ecc_secded.sv
     rtl/core/crc16_t10.sv rtl/core/pi_crc.sv rtl/core/pi_ecc.sv
     rtl/core/packetizer.sv rtl/core/resp_framer.sv"

status=0
index=0
for fault in "${faults[@]}"; do
  index=$((index + 1))
  IFS='#' read -r before after name <<< "$fault"
  dir="$out/fault$index"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp rtl/core/pi_engine.sv "$dir/pi_engine.sv"
  python3 - "$dir/pi_engine.sv" "$before" "$after" <<'PY' || { echo "FAIL fault $index ($name): line not found"; status=1; continue; }
import sys
path, before, after = sys.argv[1:4]
before = before.replace('\\&', '&').replace('\\n', '\n')
after = after.replace('\\&', '&').replace('\\n', '\n')
text = open(path).read()
if text.count(before) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(before, after))
PY
  sources=""
  for file in $rtl; do sources="$sources $root/$file"; done
  if ! verilator --binary --timing -j "${JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style --top-module tb_engine \
       -Mdir "$dir/obj" -o sim "$root/tb/unit/engine/lint.vlt" $sources "$dir/pi_engine.sv" \
       "$root/tb/unit/engine/tb_engine.sv" > "$dir/build.log" 2>&1; then
    echo "FAIL fault $index ($name): does not build"
    status=1
    continue
  fi
  if timeout 1800 "$dir/obj/sim" > "$dir/sim.log" 2>&1 && grep -q '^PASS' "$dir/sim.log"; then
    echo "FAIL fault $index ($name): not caught"
    status=1
  else
    echo "caught fault $index ($name): $(grep -m1 -E '^[0-9]+: |^port|^FAIL' "$dir/sim.log")"
  fi
done
exit $status
