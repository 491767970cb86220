#!/usr/bin/env bash
# usage: tb/unit/engine/run.sh, from the repository root
set -euo pipefail

out=${ENGINE_BUILD:-build/engine}
mkdir -p "$out"
rtl="rtl/common/rrs_pkg.sv rtl/common/pipe_skid.sv rtl/core/pi_pkg.sv rtl/link/ecc_secded.sv
     rtl/core/crc16_t10.sv rtl/core/pi_crc.sv rtl/core/pi_ecc.sv rtl/core/pi_engine.sv
     rtl/core/packetizer.sv rtl/core/resp_framer.sv"

for top in pi_engine packetizer resp_framer; do
  verilator --lint-only -Wall tb/unit/engine/lint.vlt $rtl --top-module $top
done

yosys -q -l "$out/ecc_equiv.log" tb/unit/engine/ecc_equiv.ys > /dev/null
grep -q "SAT proof finished - no model found: SUCCESS" "$out/ecc_equiv.log"

verilator --binary --timing -j "${JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style --top-module tb_engine \
  -Mdir "$out/sim" tb/unit/engine/lint.vlt $rtl tb/unit/engine/tb_engine.sv > "$out/sim_build.log"
"$out/sim/Vtb_engine" | tee "$out/sim.log"
grep -q "^PASS" "$out/sim.log"
