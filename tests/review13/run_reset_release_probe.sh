#!/bin/bash
# ============================================================================
# run_reset_release_probe.sh
# Build and run the reset release probe in Verilator
# ============================================================================
# Usage, from the repository root: tests/review13/run_reset_release_probe.sh BUILD_DIR [RTL_DIR]
set -euo pipefail

out=${1:?build folder}
rtl=${2:-rtl}
mkdir -p "$out"
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref

# bench copy with the probe task and its test name
sed -e '/^endmodule/i `include "reset_release_probe.svh"' \
    -e 's/^\(\s*\)"backpressure": test_backpressure();/&\n\1"review13":     review_reset_release_probe();/' \
    tb/ipm_tb.sv > "$out/ipm_tb.sv"
grep -q '"review13"' "$out/ipm_tb.sv" || { echo "probe: test name not inserted"; exit 1; }
grep -q 'reset_release_probe.svh' "$out/ipm_tb.sv" || { echo "probe: include not inserted"; exit 1; }
cp tests/review13/reset_release_probe.svh "$out/"

sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$out/sram_model.v"
files=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open('designs/ipm_top.json'))['files']))" "$rtl")
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O0 \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module ipm_tb --Mdir "$out/obj" -o ../bench -I"$out" \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  "$out/sram_model.v" $files "$out/ipm_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# both clock phases of the reset_apb runs
status=0
"$out/bench" +test=review13 +seed=10 > "$out/seed10.log" 2>&1 || status=1
"$out/bench" +test=review13 +seed=11 +pclk_offset_ns=9.1 > "$out/seed11.log" 2>&1 || status=1
grep -h '^probe:\|^BENCH' "$out/seed10.log" "$out/seed11.log"
grep -q '^BENCH PASS$' "$out/seed10.log" || status=1
grep -q '^BENCH PASS$' "$out/seed11.log" || status=1
exit $status
