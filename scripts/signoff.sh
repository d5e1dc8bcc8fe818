#!/usr/bin/env bash
# every level to GDS and its views, the metal-only change on the top, then the
# sign-off command and the own checks.
# SIGNOFF_FLAGS goes to the sign-off command (--record renews runs/signoff.csv).
set -uo pipefail
cd "$(dirname "$0")/.."
status=0

make tile-all tile-picture tile-spare-picture || status=1
signoff run signoff/dpd_tile.toml -j 8 ${SIGNOFF_FLAGS:-} || status=1

# release 2.1's top, from its own sources, is where the change starts
make top-all || status=1
signoff run signoff/dpd_top.toml -j 8 ${SIGNOFF_FLAGS:-} || status=1

# release 2.2: the change made with spare cells on that routed top
make eco-all eco-picture || status=1
signoff run signoff/dpd_top_eco.toml -j 8 ${SIGNOFF_FLAGS:-} || status=1

# hand-off set of the tile and the changed top, from the layouts just signed
# off, with its footprint and pins against release 1.2's and the tile against
# release 2.1's
make handoff || status=1
make -k handoff-check || status=1
make -k handoff-check-bad || status=1

# the own checks on the changed top's layout and final netlist
make -k eco-checks || status=1
make -k eco-checks-bad || status=1

echo "make signoff: exit $status"
exit $status
