#!/usr/bin/env bash
# usage: faults.sh OUTDIR
# Plants one fault per copy of the request rtl and expects a testbench to fail on each.
set -u
out=${1:?usage: faults.sh OUTDIR}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
mkdir -p "$out"

# file|bench|before|after|name
faults=(
  "cmd_parser.sv|parser|rxf_data[1:0] == 2'd3|rxf_data[1:0] == 2'd2|PI mode 3 accepted"
  "cmd_parser.sv|parser|format_bad <= rxf_data[1:0] == 2'd3;|format_bad <= (rxf_data[7:0] \& 8'hFB) >= 8'h03;|volume rejected as MALFORMED"
  "cmd_parser.sv|parser|cmd.volume   <= table_rdata[7:3];|cmd.volume   <= 5'd0;|volume not kept"
  "cmd_parser.sv|parser|assign table_full  = open_count[5];|assign table_full  = open_count == 6'd31;|table full one command early"
  "cmd_parser.sv|parser|assign next_word  = cmd_pop ? 3'd1|assign next_word  = cmd_pop ? 3'd2|handover skips word 1"
  "request_engine.sv|engine|issue.volume      <= desc_rdata_q[71-36:67-36];|issue.volume      <= desc_rdata_q[70-36:66-36];|read request volume off by a bit"
  "request_slots.sv|engine|if (hit_s3)|if (1'b0)|no stage 3 forwarding"
  "request_slots.sv|engine|else if (hit_wb)|else if (1'b0)|no first write-behind forwarding"
  "request_slots.sv|engine|else if (hit_wb2)|else if (1'b0)|no second write-behind forwarding"
  "request_slots.sv|engine|s2.epoch_ok \&\& current.state == S_OPEN \&\& s2.gen == current.gen;|s2.epoch_ok \&\& current.state == S_OPEN;|event generation ignored"
  "request_slots.sv|engine|result.gen   = sent_rdata_q + 3'(!s2.void_chunk);|result.gen   = current.gen + 3'(!s2.void_chunk);|dropped request uses up a generation"
  "request_slots.sv|engine|judge_age > {1'b0, tag_timeout_us};|judge_age > {2'b0, tag_timeout_us[15:1]};|timeout at half the setting"
  "request_engine.sv|engine|default: in_loss[p] <= head_ptr[p] != alloc_ptr[p];|default: in_loss[p] <= 1'b0;|chunks kept across a link loss"
  "request_engine.sv|engine|in_loss[p] <= in_loss[p] \&\& !(head_popping[p] \&\& head_step[p] == loss_end[p]);|in_loss[p] <= in_loss[p] \&\& !(head_popping[p] \&\& head_ptr[p] == loss_end[p]);|lost range one chunk long"
  "request_engine.sv|engine|end else if (head_pop[p] \&\& popped_void[p] \&\& !sticky_void[p]) begin|end else if (1'b0) begin|void chunk does not end the command"
  "request_engine.sv|engine|cmd_take[intake_pick] <= 1'b1;|cmd_take[intake_port] <= 1'b1;|take sent to the last port served"
  "request_engine.sv|engine|queue_write[p] + 6'(intake_busy \&\& intake_port == 3'(p));|queue_write[p];|command under intake not doomed"
)

status=0
index=0
for fault in "${faults[@]}"; do
  index=$((index + 1))
  IFS='|' read -r file bench before after name <<< "$fault"
  dir="$out/fault$index"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"
  python3 - "$dir/rtl/core/$file" "$before" "$after" <<'PY' || { echo "FAIL fault $index ($name): line not found"; status=1; continue; }
import sys
path, before, after = sys.argv[1:4]
before = before.replace('\\&', '&')
after = after.replace('\\&', '&')
text = open(path).read()
if text.count(before) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(before, after))
PY
  if [ "$bench" = parser ]; then
    sources="$dir/rtl/common/rrs_pkg.sv $dir/rtl/core/cmd_parser.sv $here/tb_cmd_parser.sv"
    top=tb_cmd_parser
  else
    sources="$dir/rtl/common/rrs_pkg.sv $dir/rtl/core/request_slots.sv $dir/rtl/core/request_engine.sv $here/tb_request_engine.sv"
    top=tb_request_engine
  fi
  if ! verilator --binary -j "${JOBS:-3}" --timing -Wno-fatal -Wno-lint -Wno-style "$here/lint.vlt" $sources \
       --top-module $top -Mdir "$dir/obj" -o sim > "$dir/build.log" 2>&1; then
    echo "FAIL fault $index ($name): does not build"
    status=1
    continue
  fi
  if timeout 900 "$dir/obj/sim" +seed=1 > "$dir/sim.log" 2>&1 && grep -q '^PASS' "$dir/sim.log"; then
    echo "FAIL fault $index ($name): not caught"
    status=1
  else
    echo "caught fault $index ($name): $(grep -m1 -E 'ERROR|FAIL|Error' "$dir/sim.log")"
  fi
done
exit $status
