#!/usr/bin/env bash
# usage: faults.sh OUTDIR [NUMBER...]
# Plants one fault per copy of the model and expects the unit tests to fail on each.
set -u
out=${1:?usage: faults.sh OUTDIR [NUMBER...]}
shift
only=" $* "
here=$(cd "$(dirname "$0")" && pwd)
model=$(cd "$here/.." && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)
cxx="${CXX:-g++} -std=c++17 -O2 -Wall -Wextra -Werror"

# file@before@after@name, with \n for a line break
faults=(
  "frames.cpp@bool flags_ok = (command.flags & 3) != 3;@bool flags_ok = (command.flags & 0xF8) == 0 && (command.flags & 3) != 3;@volume bits malformed"
  "frames.cpp@bool flags_ok = (command.flags & 3) != 3;@bool flags_ok = (command.flags & 0xFB) != 3;@PI mode 3 accepted with a volume"
  "hostdata.cpp@flags = static_cast<uint8_t>((flags & 0xF8u) |@flags = static_cast<uint8_t>((flags & 0u) |@set_mode drops the volume"
  "sender.cpp@uint32_t stored_tag = static_cast<uint32_t>(fields.lba + block) + command.offset;@uint32_t stored_tag = static_cast<uint32_t>(fields.lba + block);@check ignores the offset"
  "sender.cpp@uint32_t stored_tag = static_cast<uint32_t>(fields.lba + block) + command.offset;@uint64_t stored_tag = (fields.lba & 0xFFFFFFFFull) + block + command.offset;@stored tag compared in 64 bits"
  "sender.cpp@check.detail = ref_tag;@check.detail = ref_tag - command.offset;@REF_TAG detail with the offset taken off"
  "hostdata.cpp@uint32_t ref_tag = static_cast<uint32_t>(fields.lba + block);@uint32_t ref_tag = static_cast<uint32_t>(fields.lba + block) + command.offset;@pass mode sends the stored tag"
  "hostdata.cpp@if (pi[2] == 0xFF && pi[3] == 0xFF)@if (pi[2] == 0xFF && pi[3] == 0xFF && block == 0)@escape block rewritten"
  "hostdata.cpp@return inserted_pi(fields, block);@{\n    std::array<uint8_t, 8> pi = inserted_pi(fields, block);\n    pi[7] = static_cast<uint8_t>(pi[7] + command.offset);\n    return pi;\n  }@insert mode adds the offset"
  "sender.cpp@if (!entry.command.stored_offset)@if (false)@host tags follow a later write"
  "sender.cpp@entry.command.offset = offsets_[fields.volume()];@entry.command.offset = offsets_[fields.volume() | 1];@volume 0 takes the offset of volume 1"
  "sender.cpp@for (size_t index = settled(); index < accepted_.size(); ++index) {@for (size_t index = accepted_.size(); index < accepted_.size(); ++index) {@open command keeps the old value only"
  "sender.cpp@if (entry.command.fields.volume() != volume)@if (entry.command.fields.volume() == 99)@write gives other volumes a choice"
  "sender.cpp@offsets_.fill(0);@offsets_[0] = 0;@power-on reset clears volume 0 only"
  "sender.cpp@if (check.status != Status::Guard) {@if (true) {@guard error reported"
  "sender.cpp@check.expected = uint32_t(fields.app_mask) << 16 | fields.app_tag;@check.expected = uint32_t(fields.app_tag) << 16 | fields.app_mask;@application tag and mask swapped"
  "sender.cpp@report.block = static_cast<uint16_t>(block);@report.block = static_cast<uint16_t>(block + 1);@block index counted from 1"
  "sender.cpp@if (entry.any_prefix)\n    result[TagLog::kNoReport]@if (false)\n    result[TagLog::kNoReport]@outside end always reports"
  "taglog.cpp@uint32_t(volume & 0x1F) << 16@uint32_t(volume & 0x1F) << 17@volume field one bit high"
  "taglog.cpp@if (taken.state.entries.size() < kTagLogEntries)\n            taken.state.entries.push_back(*report);@if (taken.state.entries.size() == kTagLogEntries)\n            taken.state.entries.erase(taken.state.entries.begin());\n          taken.state.entries.push_back(*report);@log keeps the last four"
  "taglog.cpp@if (taken.state.count < kTagCountLimit)@if (taken.state.count < kTagLogEntries)@count stops at four"
  "taglog.cpp@if (taken.state.count < kTagCountLimit)@if (taken.state.count <= kTagCountLimit)@count does not saturate"
  "taglog.cpp@std::equal(words.begin(), words.end(), count_and_words.begin() + 1))@words.size() == 16)@entry words not compared"
  "taglog.cpp@return taken != branch.choices.end() && !kept.count(taken->second);@return taken != branch.choices.end() && !kept.count(taken->second) && false;@offset choice does not prune the log"
  "taglog.cpp@if (branch.state.count == (value & 0xFFFF))@if (branch.state.count == (value & 0xFFFF) || value != 0)@stale clear empties the log"
  "taglog.cpp@if (branch.state.count == (value & 0xFFFF))@if (branch.state.count == value)@clear compares 32 bits"
  "taglog.cpp@for (Branch& branch : reach_all(settled)) {\n    if (branch.state.count == (value@for (Branch& branch : reach_all(std::max(settled, slots_.size()))) {\n    if (branch.state.count == (value@clear after every open report"
  "taglog.cpp@empty.position = slots_.size();@empty.position = slots_.size() - 1;@open command reports after a power-on reset"
  "link.cpp@(uint64_t(request.volume & 0x1F) << 22)@(uint64_t(request.volume & 0x1F) << 23)@volume one bit high in the read request"
  "link.cpp@bool reserved_zero = ((low >> 27) & 0x1F) == 0;@bool reserved_zero = ((low >> 28) & 0xF) == 0;@request bit 27 not reserved"
  "link.cpp@request.volume = static_cast<uint8_t>(fields.volume());@request.volume = 0;@read request without the volume"
)

# unit test objects and unchanged model objects, built once
make -s -C "$here" BUILD="$out/base" all > "$out/base.log" 2>&1 || { echo "FAIL: the unchanged model does not build"; exit 1; }
"$out/base/model_tests" > "$out/base/run.log" 2>&1 || { echo "FAIL: the unchanged model fails its tests"; exit 1; }

status=0
index=0
for fault in "${faults[@]}"; do
  index=$((index + 1))
  if [ "$only" != "  " ] && [[ "$only" != *" $index "* ]]; then
    continue
  fi
  IFS='@' read -r file before after name <<< "$fault"
  dir="$out/fault$index"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$model"/*.cpp "$model"/*.h "$dir/"
  python3 - "$dir/$file" "$before" "$after" <<'PY' || { echo "FAIL fault $index ($name): line not found"; status=1; continue; }
import sys
path, before, after = sys.argv[1:4]
def unescape(text):
    return text.replace('\\n', '\n')
before, after = unescape(before), unescape(after)
text = open(path).read()
if text.count(before) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(before, after))
PY

  # only the changed file is compiled again
  objects=()
  for source in "$model"/*.cpp; do
    base=$(basename "$source" .cpp)
    if [ "$base.cpp" = "$file" ]; then
      objects+=("$dir/$base.o")
    else
      objects+=("$out/base/$base.o")
    fi
  done
  if ! { $cxx -c "$dir/$file" -o "$dir/${file%.cpp}.o" &&
         $cxx "$out"/base/tests/*.o "${objects[@]}" -o "$dir/model_tests"; } > "$dir/build.log" 2>&1; then
    echo "FAIL fault $index ($name): does not build"
    status=1
    continue
  fi
  if timeout 300 "$dir/model_tests" > "$dir/run.log" 2>&1; then
    echo "FAIL fault $index ($name): not caught"
    status=1
  else
    echo "caught fault $index ($name): $(grep '^FAIL' "$dir/run.log" | cut -d' ' -f2 | paste -sd' ')"
  fi
done
exit $status
