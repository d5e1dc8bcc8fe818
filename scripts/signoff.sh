#!/usr/bin/env bash
# every level to GDS and its views, the sign-off command on each, the
# hand-off set, and the own checks on the final layouts and netlists.
# SIGNOFF_FLAGS goes to the sign-off command (--record renews runs/signoff.csv).
set -uo pipefail
cd "$(dirname "$0")/.."
status=0

make tile-all tile-picture tile-spare-picture || status=1
signoff run signoff/dpd_tile.toml -j 8 ${SIGNOFF_FLAGS:-} || status=1

make top-all top-spare-picture || status=1
signoff run signoff/dpd_top.toml -j 8 ${SIGNOFF_FLAGS:-} || status=1

# the long-capture product, from the same RTL and tile
make TOP=dpd_top_c512 top-all top-west-picture top-placed-picture || status=1
signoff run signoff/dpd_top_c512.toml -j 8 ${SIGNOFF_FLAGS:-} || status=1

# hand-off set of the tile and both tops, with the base's footprint and pins
# against release 1.2's, the long capture's pins against the base's and the
# tile against release 2.1's
make handoff || status=1
make -k handoff-check || status=1
make -k handoff-check-bad || status=1

make -k checks || status=1
make -k checks-bad || status=1
make -k TOP=dpd_top_c512 checks || status=1
# the bad inputs of the checks that read the six memories; the others are
# planted on the base's layout
make -k TOP=dpd_top_c512 check-scan-enable-bad check-memory-scan-bad || status=1

echo "make signoff: exit $status"
exit $status
