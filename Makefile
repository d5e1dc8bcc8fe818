BUILD_DIR := build
TOOLS_DIR := tools

.PHONY: all FORCE
all: tile-place

include tools/tools.mk

# $(call content_stamp,FILES,WORDS): a recipe that rewrites the stamp $@ only when
# the content of FILES or the WORDS change, so that stages follow content, not dates
content_stamp = @mkdir -p $(@D); \
	sums=$$(sha256sum $(1)) || exit 1; \
	sum=$$(printf '%s\n%s\n' "$$sums" '$(strip $(2))' | sha256sum); \
	[ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo "$$sum" > $@

# The product: dpd_top and dpd_top_c512 on the 5:1 strip, or dpd_top_s7, the
# base on the 7:1 strip with its own tile level. The tile targets build the
# product's tile.
TOP ?= dpd_top
TILE_LEVEL := $(if $(filter dpd_top_s7,$(TOP)),dpd_tile_s7,dpd_tile)
STRIP_RATIO := $(if $(filter dpd_top_s7,$(TOP)),7,5)
export STRIP_RATIO

include flow/tile.mk
-include flow/top.mk
-include flow/eco.mk
-include flow/checks.mk
-include flow/bench.mk
-include flow/product_bench.mk
-include flow/lockstep.mk
include tools/equiv.mk
include flow/handoff.mk
include flow/handoff_check.mk

# the function benches that run outside sign-off: the long capture's reset,
# strobe and read tests at 250 MHz, both products in lock-step, back-to-back
# captures, the strobe rule, the memories in shift and reset, the coefficient
# sets and IRQ_STATUS
.PHONY: test
test: long-capture-test lockstep-test capture-series-test strobe-test memory-test sets-test irq-test

# landing check: function, the tile's flow through placement with its
# equivalence proof, early sign-off and the floorplan check at both levels
.PHONY: ci
ci:
	scripts/ci.sh

# every level from this checkout to GDS, the sign-off command on each, and the
# project's own checks; run outside CI
.PHONY: signoff
signoff:
	scripts/signoff.sh
