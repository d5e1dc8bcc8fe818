#!/usr/bin/env bash
# every level to GDS and its views, the ECO on the top, then the sign-off command and the own checks.
# SIGNOFF_FLAGS goes to the sign-off command (--record renews runs/signoff.csv).
set -uo pipefail
cd "$(dirname "$0")/.."
status=0

make tile-all tile-picture || status=1
signoff run signoff/dpd_tile.toml -j 8 ${SIGNOFF_FLAGS:-} || status=1

# release 1.1's top, from its own sources, is where the ECO starts
make top-all || status=1

# release 1.2: the capture delay ECO on that routed top. Its [frozen] table is
# generated from the patch stage and committed, so it must come out unchanged.
make eco-all eco-frozen || status=1
git diff --exit-code signoff/dpd_top_eco.frozen.toml || { echo "the ECO's [frozen] table differs from the commit"; status=1; }
signoff run signoff/dpd_top_eco.toml -j 8 ${SIGNOFF_FLAGS:-} || status=1

# hand-off set of the tile and the ECO's top, from the layouts just signed off
make handoff || status=1

make -k eco-checks || status=1
make -k eco-checks-bad || status=1

echo "make signoff: exit $status"
exit $status
