#!/bin/bash
# Plants one fault at a time in a copy of the link RTL and runs the unit
# testbench on it. Every fault must make the testbench fail.
set -uo pipefail

out=${1:-build/link/faults}
mkdir -p "$out"

faults=(
  "rtl/link/link_piece.sv|table_entry.gen == b_word\[11:9\] \&\&|1'b1 \&\&|generation not compared"
  "rtl/link/link_piece.sv|event_valid    <= w3_event_valid;|event_valid    <= w2_event_valid;|event a cycle ahead of its last RAM write"
  "rtl/link/link_piece.sv|b_header_ok    <= (a_check_low ^ a_check_high) == stream_word\[63:48\]|b_header_ok    <= 1'b1|header check ignored"
  "rtl/link/ecc_secded.sv|8'h07, 8'h0B, 8'h13, 8'h23, 8'h43, 8'h83|8'h07, 8'h0B, 8'h13, 8'h23, 8'h43, 8'h07|duplicate ECC column"
  "rtl/link/link_tx.sv|check <= 16'hFFFF;|check <= 16'h0000;|request check initial value"
  "rtl/link/link_monitor.sv|clock_stopped <= !reset_sync|clock_stopped <= 1'b0 \&\& !reset_sync|stopped clock ignored"
  "rtl/link/link_train.sv|differs\[i\]     <= aligned\[i\] != aligned\[FRAME\];|differs[i]     <= aligned[i] == 4'h5;|lane alignment not checked"
  "rtl/link/link_piece.sv|if (rst_link_rx .. core_reset) begin|if (rst_link_rx) begin|table kept at a core reset"
  "rtl/link/link_piece.sv|table_entry.open \&\& !entry_closed;|table_entry.open;|lookup during a clear not closed"
  "rtl/link/link_piece.sv|\"OUTREG\"|\"NOREG\"|table read without the EBR output register"
  "rtl/link/link_piece.sv|h < 2; h++|h < 1; h++|second half of the write bus not driven"
  "rtl/link/link_piece.sv|crc32_data(next_word|crc32_data(stream_word|payload CRC data part a cycle late"
  "rtl/link/link_piece.sv|if (!held)|if (1'b1)|issue holding register not held"
)

status=0
for index in "${!faults[@]}"; do
  IFS='|' read -r file pattern replacement name <<< "${faults[$index]}"
  copy="$out/copy$index"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl tb "$copy/"
  if ! grep -q "$pattern" "$copy/$file"; then
    echo "FAIL fault $index ($name): pattern not found in $file"
    status=1
    continue
  fi
  sed -i "s/$pattern/$replacement/" "$copy/$file"
  if ! make -s -C "$copy" -f tb/unit/link/Makefile BUILD=build sim SEEDS=1 > "$out/fault$index.log" 2>&1 &&
     grep -q "FAIL seed 1" "$out/fault$index.log"; then
    echo "caught fault $index ($name)"
  elif grep -q "PASS seed 1" "$out/fault$index.log"; then
    echo "FAIL fault $index ($name): testbench passed"
    status=1
  else
    echo "FAIL fault $index ($name): testbench did not run, see $out/fault$index.log"
    status=1
  fi
done
exit $status
