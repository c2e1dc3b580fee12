#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Peripheral unit tests under Verilator
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../../.."
build=${1:-build/unit_periph}
seeds="1 2 3"
passed=0
failed=0

models="rtl/sim/ICGx1_ASAP7_75t_R.sv rtl/sim/fakeram_256x128.sv"
common="rtl/platte_agu_pkg.sv rtl/clock_gate.sv rtl/sram_256x128.sv rtl/sync_cell.sv rtl/reset_sync.sv"

declare -A sources
sources[filter_ring_tb]="rtl/fill_port.sv rtl/filter_path.sv"
sources[memory_bist_tb]="rtl/filter_path.sv rtl/memory_bist.sv"
sources[register_port_tb]="rtl/register_bridge.sv rtl/register_file.sv"

for bench in filter_ring_tb memory_bist_tb register_port_tb; do
  mkdir -p "$build/$bench"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 \
       --top-module "$bench" -Mdir "$build/$bench" \
       $models $common ${sources[$bench]} "tests/unit/periph/$bench.sv" > "$build/$bench/build.log" 2>&1; then
    echo "$bench: build failed, see $build/$bench/build.log"
    failed=$((failed + 1))
    continue
  fi
  for seed in $seeds; do
    log="$build/$bench/seed$seed.log"
    "$build/$bench/V$bench" +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1
    if [ $? -eq 0 ] && grep -q ": PASS" "$log"; then
      passed=$((passed + 1))
    else
      echo "$bench seed $seed failed, see $log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
