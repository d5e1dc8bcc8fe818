#!/usr/bin/env bash
# every level to GDS and its views, then the sign-off command and the own checks.
# SIGNOFF_FLAGS goes to the sign-off command (--record renews runs/signoff.csv).
set -uo pipefail
cd "$(dirname "$0")/.."
status=0

make tile-all tile-picture tile-spare-picture || status=1
signoff run signoff/dpd_tile.toml -j 8 ${SIGNOFF_FLAGS:-} || status=1

make top-all || status=1
signoff run signoff/dpd_top.toml -j 8 ${SIGNOFF_FLAGS:-} || status=1

# hand-off set of both levels, from the layouts just signed off, and its
# footprint and pins against release 1.2's
make handoff || status=1
make -k handoff-check || status=1
make -k handoff-check-bad || status=1

make -k checks || status=1
make -k checks-bad || status=1

echo "make signoff: exit $status"
exit $status
