#!/usr/bin/env bash
# usage: bitstream.sh GOLDEN_PNR_DIR UPDATE_PNR_DIR OUTDIR SEED LPF
set -euo pipefail
usage="usage: bitstream.sh GOLDEN_PNR_DIR UPDATE_PNR_DIR OUTDIR SEED LPF"
golden_run=${1:?$usage}
update_run=${2:?$usage}
out=${3:?$usage}
seed=${4:?$usage}
lpf=${5:?$usage}
mkdir -p "$out"
rm -f "$out"/*.bit "$out/result"

fail() {
  echo "FAIL bitstream: $*"
  exit 1
}

# flash slots
golden_address=0x000000
update_address=0x400000

# routed inputs
for run in "$golden_run" "$update_run"; do
  [ ! -e "$run/failed" ] || fail "$run: $(cat "$run/failed")"
  [ -s "$run/rrs_top.config" ] || fail "$run: no routed configuration"
  grep -q "Program finished normally" "$run/nextpnr.log" || fail "$run: nextpnr did not finish normally"
done

# each routing meets every clock and hold on its own; a single run cannot pass the report's
# second-seed rule, so only its own verdict and problems count
for run in "$golden_run" "$update_run"; do
  python3 scripts/pnr_report.py --committed "$seed" "$run" > "$run/single-report.txt" || true
  grep -q "^runs meeting every clock with no hold violation: seed$seed\$" "$run/single-report.txt" \
    || fail "$run: $(grep -E '^runs meeting|MHz .*(miss|fail)|problem:' "$run/single-report.txt" | tr '\n' ' ')"
  ! grep -qE 'problem:|not among the runs|does not meet timing' "$run/single-report.txt" \
    || fail "$run: $(grep -E 'problem:|not among the runs|does not meet timing' "$run/single-report.txt" | tr '\n' ' ')"
done

# port 4's receive clock reaches its buffer through general routing, so the RGMII receive budget
# holds only for the routes it was computed on, and each image's own routing is judged
for run in "$golden_run" "$update_run"; do
  if python3 scripts/rgmii_budget.py --lpf "$lpf" --work "$run/rgmii" "$run" > "$run/rgmii-budget.txt"; then
    echo "$run: RGMII receive budget met"
  else
    cat "$run/rgmii-budget.txt"
    fail "$run: RGMII receive budget missed or not computed"
  fi
done

if cmp -s "$golden_run/rrs_top.config" "$update_run/rrs_top.config"; then
  fail "the update configuration is the golden one, UPDATE_IMAGE did not reach the build"
fi

# the two netlists differ only in the INIT of the LUT behind VERSION bit 0, so on one seed the
# update configuration should be the golden one with that LUT's INIT word set to all ones
changes=$(diff "$golden_run/rrs_top.config" "$update_run/rrs_top.config" || true)
golden_only=$(grep -c '^<' <<< "$changes" || true)
update_only=$(grep -c '^>' <<< "$changes" || true)
if [ "$golden_only" -eq 1 ] && [ "$update_only" -eq 1 ] && \
   grep -q '^< word: SLICE[A-D]\.K[01]\.INIT 0\{16\}$' <<< "$changes" && \
   grep -q '^> word: SLICE[A-D]\.K[01]\.INIT 1\{16\}$' <<< "$changes"; then
  echo "the update configuration is the golden one but for one LUT INIT word, all ones (VERSION bit 0)"
else
  echo "the update configuration differs from the golden one in $golden_only and $update_only lines"
fi

# the golden image starts the update on a reload, the update returns to golden
ecppack --input "$golden_run/rrs_top.config" --bit "$out/golden.bit" --bootaddr $update_address \
  2> "$out/golden.pack.log" || fail "ecppack golden"
ecppack --input "$update_run/rrs_top.config" --bit "$out/update.bit" --bootaddr $golden_address \
  2> "$out/update.pack.log" || fail "ecppack update"

# the boot address is an 8-bit word of tile EFB1_PICB1 (address bits 23 to 16)
database=/usr/local/share/trellis/database/ECP5/tiledata/EFB1_PICB1/bits.db
grep -q "^\.config BOOTADDR " "$database" || fail "no BOOTADDR word in $database"

check_image() {
  local name=$1 config=$2 address=$3
  local image=$out/$name.bit

  # size: 1,927,725 bytes of frames, 2,318 bytes for each of up to 208 EBRs, under one 4 MB slot
  [ -s "$image" ] || fail "$name: no image"
  local size
  size=$(stat -c %s "$image")
  (( size >= 1900000 && size <= 2420000 )) || fail "$name: $size bytes, outside 1,900,000 to 2,420,000"
  (( size <= update_address )) || fail "$name: $size bytes do not fit a slot of $((update_address)) bytes"

  # read back with ecpunpack, and against a plain pack of the same configuration
  ecpunpack --input "$image" --textcfg "$out/$name.unpacked" 2> "$out/$name.unpack.log" \
    || fail "$name: ecpunpack"
  ecppack --input "$config" --bit "$out/$name.plain.bit" 2> /dev/null || fail "$name: plain pack"
  ecpunpack --input "$out/$name.plain.bit" --textcfg "$out/$name.plain.unpacked" 2> "$out/$name.plain.log" \
    || fail "$name: ecpunpack of the plain pack"
  rm -f "$out/$name.plain.bit"

  # multi-boot is bit 20 of control register 0
  local control plain_control
  control=$(sed -n 's/.*set control reg 0 to \(0x[0-9a-f]*\).*/\1/p' "$out/$name.unpack.log")
  plain_control=$(sed -n 's/.*set control reg 0 to \(0x[0-9a-f]*\).*/\1/p' "$out/$name.plain.log")
  [ -n "$control" ] && [ -n "$plain_control" ] || fail "$name: no control register 0 in the read-back"
  (( control & 0x100000 )) || fail "$name: multi-boot not enabled (control 0 is $control)"
  (( !(plain_control & 0x100000) )) || fail "$name: the plain pack already has multi-boot set"

  # the word reads zero when the tile or the word is absent
  local word value
  word=$(awk '/^\.tile /{tile = ($0 ~ /:EFB1_PICB1$/)} tile && /^word: BOOTADDR /{print $3}' "$out/$name.unpacked")
  value=$(( 2#${word:-0} << 16 ))
  (( value == address )) || fail "$name: boot address $(printf 0x%06x $value), expected $(printf 0x%06x $((address)))"

  # nothing else may differ from the plain pack
  local changes expected=""
  changes=$(diff "$out/$name.plain.unpacked" "$out/$name.unpacked" | grep '^[<>]' || true)
  (( address == 0 )) || expected="> word: BOOTADDR $word"
  [ "$changes" = "$expected" ] || fail "$name: read-back differs from the plain pack by: ${changes:-nothing}"

  printf '%-7s %9d bytes  boot address %s  control 0 %s\n' \
    "$name" "$size" "$(printf 0x%06x $value)" "$control" | tee -a "$out/result"
}

check_image golden "$golden_run/rrs_top.config" $update_address
check_image update "$update_run/rrs_top.config" $golden_address
echo "PASS bitstream"
