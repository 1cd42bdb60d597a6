#!/bin/sh
# Testbench build and runs under Verilator

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_DIR:-$root/build/bench}
threads=${BENCH_THREADS:-2}
period=${BENCH_PERIOD_NS:-1.25}
tests=${*:-"workload stream wstream mixed hazards errors bypass config reset_ecc reset_all reset_both random"}

mkdir -p "$out"

# The kit's clock-gate model uses a UDP that Verilator does not take, so local runs use these.
cat > "$out/kit_cells.v" <<'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
module AND2x2_ASAP7_75t_R (output Y, input A, input B);
  assign Y = A & B;
endmodule
EOF

echo "building the testbench in $out/obj"
cd "$root"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  --top-module iecc_tb -Mdir "$out/obj" -o iecc_tb \
  tb/iecc_ref_pkg.sv tb/iecc_fabric.sv tb/iecc_dram.sv tb/iecc_scoreboard.sv tb/iecc_tb.sv \
  rtl/*.sv rtl/models/*.v "$out/kit_cells.v" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}

status=0
for test in $tests; do
  args="+test=$test"
  if [ "$test" = random ]; then args="$args +seed=${BENCH_SEED:-1}"; fi
  start=$(date +%s.%N)
  "$out/obj/iecc_tb" $args +period_ns="$period" > "$out/$test.log" 2>&1 || true
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
  # Skip the simulator's own stop lines, so that a failing run shows the bench's verdict or the assertion that stopped it.
  last=$(grep -v -E '^(FIGURE |- (Verilator|S i m|.*: Verilog )|%Error: .*: Verilog \$stop|Aborting\.\.\.|\[[0-9]+\] %Error: .*iecc_tb\.finish)' "$out/$test.log" \
    | grep -v '^ *$' | tail -n 1)
  printf '%-15s %6.2f s  %s\n' "$test" "$seconds" "$last"
  grep '^FIGURE' "$out/$test.log" | sed 's/^/                /' || true
  if [ "$last" != "BENCH PASS" ]; then status=1; fi
done
exit $status
