#!/bin/sh
# Memory wrapper and BIST unit test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/unit/memory_bist
cd "$root"

sources="rtl/models/fakeram_256x128.v rtl/models/fakeram7_256x32.v rtl/models/fakeram7_64x256.v
         rtl/models/fakeregfile_64x64.v rtl/sram_256x128.sv rtl/sram_256x32.sv rtl/sram_64x256.sv
         rtl/rf_64x64.sv rtl/ecc_mbist.sv tests/unit/memory_bist_tb.sv"
mkdir -p "$build"

echo "memory_bist_tb on Icarus"
iverilog -g2012 -o "$build/memory_bist_tb.vvp" -s memory_bist_tb $sources
vvp -n "$build/memory_bist_tb.vvp"

echo "memory_bist_tb on Verilator"
verilator --binary --timing -j 2 --top-module memory_bist_tb -Mdir "$build/verilator" -o memory_bist_tb $sources >"$build/verilator.log"
"$build/verilator/memory_bist_tb"
