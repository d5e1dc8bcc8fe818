#!/usr/bin/env bash
# steps of the landing check; each one's log is in build/ci/STEP.log
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

step tile_function signoff run signoff/dpd_tile.toml --out build/ci/signoff_tile --only lock,design,bench,mutants,coverage -j 8
step memory_bench make memory-test
step top_function signoff run signoff/dpd_top.toml --out build/ci/signoff_top --only lock,design,bench,mutants,coverage -j 8
# the long-capture product: its bench, the memory bench on six SRAMs
step c512_function signoff run signoff/dpd_top_c512.toml --out build/ci/signoff_c512 --only design,bench,mutants,coverage -j 8
step c512_memory_bench make TOP=dpd_top_c512 memory-test
step c512_bench_bad make c512-bench-bad
# both products at depth 256, port by port
step lockstep make lockstep-test
step lockstep_bad make lockstep-bad
# the long capture's reset edge, strobes and pair reads at 250 MHz
step long_capture make long-capture-test
step long_capture_bad make long-capture-bad
# the capture strobe rule
step strobe_mutants make strobe-mutants
step capture_series make capture-series-test
step capture_series_bad make capture-series-bad
# coefficient sets: a load cut by hresetn, swaps after rst_n
step sets make sets-test
step sets_bad make sets-bad
step c512_sets make TOP=dpd_top_c512 sets-test
# IRQ_STATUS held through other transfers at its address bits, cleared by word writes
step irq make irq-test
step irq_bad make irq-bad
step c512_irq make TOP=dpd_top_c512 irq-test
step tile_place make tile-place
step tile_equiv make tile-equiv
step tile_equiv_bad make tile-equiv-bad
step tile_early make tile-early
step tile_floorplan make tile-check
step tile_floorplan_bad make tile-check-bad
# the top places the tile by its abstract and times it by its views
step tile_views make tile-views
step top_place make top-place
step top_early make top-early
step top_floorplan make top-check
step top_floorplan_bad make top-check-bad
step top_structure make check-structure
step top_structure_bad make check-structure-bad
step c512_place make TOP=dpd_top_c512 top-place
step c512_early make TOP=dpd_top_c512 top-early
step c512_floorplan make TOP=dpd_top_c512 top-check
step c512_structure make TOP=dpd_top_c512 check-structure
# the base on the 7:1 strip: its own tile level, then its top on that tile
step s7_tile_place make TOP=dpd_top_s7 tile-place
step s7_tile_early make TOP=dpd_top_s7 tile-early
step s7_tile_floorplan make TOP=dpd_top_s7 tile-check
step s7_tile_views make TOP=dpd_top_s7 tile-views
step s7_place make TOP=dpd_top_s7 top-place
step s7_early make TOP=dpd_top_s7 top-early
step s7_floorplan make TOP=dpd_top_s7 top-check
step s7_floorplan_bad make TOP=dpd_top_s7 top-check-bad
step s7_structure make TOP=dpd_top_s7 check-structure

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
