#!/bin/sh
# BIST with one stuck SRAM cell: the simulator runs the testbench's BIST test,
# which plants the cell in the macro model and passes only if the march
# reports exactly that SRAM as failing. SRAM_MODEL selects another macro model
# (tests/cases/fakeram_256x64_no_fault.sv, which ignores planted cells, must
# make this fail).
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
model=${SRAM_MODEL:-tb/models/fakeram_256x64.sv}
work=${BUILD_DIR:-build/tests/bist_stuck}/slice${STUCK_SLICE:-5}_sram${STUCK_SRAM:-3}
mkdir -p "$work"

# one SRAM of each bank: slice 5, SRAM 3 (bit 5 x 8 + 3 of the BIST_FAIL registers), or as given
slice=${STUCK_SLICE:-5}
sram=${STUCK_SRAM:-3}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

{
  echo rtl/sf_pkg.sv
  ls rtl/*.sv | grep -v sf_pkg.sv
  echo "$model"
  echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "-v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  echo "-v $cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "-v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo tb/sf_ref_model.sv
  echo tb/sf_top_tb.sv
} > "$work/files.f"

poppy sim -f "$work/files.f" --top sf_top_tb --seed 1 -nospecify --timescale 1ns/1ps \
  +test=bist +stuck_sram=$((slice * 8 + sram)) +period_ns=1.111 > "$work/sim.log" 2>&1 || true

tail -n 5 "$work/sim.log"
last=$(grep -v '^\s*$' "$work/sim.log" | grep -E 'BENCH (PASS|FAIL)' | tail -n 1 || true)
if [ "$last" = "BENCH PASS" ] && ! grep -q -E '^ERROR|BENCH FAIL|%Error|Error:' "$work/sim.log"; then
  echo "bist_stuck: PASS (SRAM $sram of slice $slice reported failing)"
  exit 0
fi
echo "bist_stuck: FAIL (see $work/sim.log)"
exit 1
