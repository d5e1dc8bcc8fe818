#!/usr/bin/env bash
# every level to GDS and its views, the sign-off command on each, the
# hand-off set, and the own checks on the final layouts and netlists.
# SIGNOFF_FLAGS goes to the sign-off command (--record renews runs/signoff.csv).
set -uo pipefail
cd "$(dirname "$0")/.."
status=0
mkdir -p build/signoff_logs

# $1 design, $2 threads: the sign-off command in the background, its output in a log
signoff_level() {
  signoff run "signoff/$1.toml" -j "$2" ${SIGNOFF_FLAGS:-} > "build/signoff_logs/$1.log" 2>&1 &
  pids+=($!)
  names+=("$1")
}

# waits for the sign-off runs started since the last call and prints their logs
signoff_wait() {
  local index
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || status=1
    echo "== sign-off of ${names[$index]}"
    cat "build/signoff_logs/${names[$index]}.log"
  done
  pids=()
  names=()
}
pids=()
names=()

# The flows, one at a time at eight threads. The 7:1 strip's top synthesizes
# with the base tile's view, so the base tile comes first.
make tile-all tile-picture tile-spare-picture || status=1
make TOP=dpd_top_s7 tile-all tile-picture || status=1
make top-all top-spare-picture || status=1
make TOP=dpd_top_c512 top-all top-west-picture top-placed-picture || status=1
make TOP=dpd_top_s7 top-all top-west-picture top-placed-picture || status=1

# The two tiles side by side, then the tops, which read the tiles' reports,
# two and then one, at a pinned seven threads each.
signoff_level dpd_tile 7
signoff_level dpd_tile_s7 7
signoff_wait
signoff_level dpd_top 7
signoff_level dpd_top_c512 7
signoff_wait
signoff_level dpd_top_s7 8
signoff_wait

# hand-off set of every level, with the base's footprint and pins against
# release 1.2's, the products' pins against the base's, and the released
# levels against their releases
make handoff || status=1
make -k handoff-check || status=1
make -k handoff-check-bad || status=1

make -k checks || status=1
make -k checks-bad || status=1
make -k TOP=dpd_top_c512 checks || status=1
make -k TOP=dpd_top_s7 checks || status=1
# the bad inputs planted on the 7:1 strip's layouts, and those of the checks
# that read the long capture's six memories
make -k TOP=dpd_top_s7 checks-bad top-check-bad || status=1
make -k TOP=dpd_top_c512 check-scan-enable-bad check-memory-scan-bad || status=1

echo "make signoff: exit $status"
exit $status
