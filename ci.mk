# =====================================================================
# ci.mk
# Checks run on every landing
# =====================================================================

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 12
CI_DIR       := build/ci

# The block makes have a ci target of their own
ifndef BLOCK

.PHONY: ci ci-model ci-function-top ci-function-tile ci-flow-tile ci-flow-top ci-equiv-tile ci-early-tile ci-early-top

ci: ci-model ci-function-top ci-function-tile ci-flow-tile ci-flow-top ci-equiv-tile ci-early-tile ci-early-top
	@echo "ci: every check passed"

# ---------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------
ci-model:
	$(PYTHON) -m pytest -q tests

# ---------------------------------------------------------------------
# Lock, design rules, bench and mutants of both levels
# ---------------------------------------------------------------------
ci-function-top:
	$(SIGNOFF) run signoff/tfo_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function_top

ci-function-tile:
	$(SIGNOFF) run signoff/tfo_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function_tile

# ---------------------------------------------------------------------
# Tile flow to placement, with its landing checks
# ---------------------------------------------------------------------
ci-flow-tile:
	$(MAKE) --no-print-directory ci-tile

# The top to placement on the tile's views, with its landing checks and
# its own floorplan script
ci-flow-top: ci-flow-tile
	$(MAKE) --no-print-directory views-tile ci-top

ci-equiv-tile: ci-flow-tile
	$(MAKE) --no-print-directory equiv-tile

# ---------------------------------------------------------------------
# Constraints and taps before routing
# ---------------------------------------------------------------------
ci-early-tile: ci-flow-tile
	$(SIGNOFF) run signoff/tfo_tile.toml --early build/tfo_tile/placed.def -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_tile

ci-early-top: ci-flow-tile
	$(MAKE) --no-print-directory views-tile synth-top
	$(SIGNOFF) run signoff/tfo_top.toml --early build/tfo_top/synth.v -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_top


# ---------------------------------------------------------------------
# Whole build and sign-off, outside CI
# ---------------------------------------------------------------------
# Each level is built from a clean checkout to GDS and run whole, the
# tile first, since the top's level check reads the tile's run. The own
# scripts follow on the routed netlists.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory route-tile gds-tile views-tile clock-slew-tile eco-tile final-picture-tile
	$(MAKE) --no-print-directory bumps-top route-top gds-top clock-slew-top final-picture-top
	$(SIGNOFF) run signoff/tfo_tile.toml -j 4 --out build/signoff/tfo_tile
	$(SIGNOFF) run signoff/tfo_top.toml -j 4 --out build/signoff/tfo_top
	$(MAKE) --no-print-directory scan-sim-tile scan-sim-top reset-sim-tile reset-sim-top
	$(MAKE) --no-print-directory flat-timing-top combined-ir-top
	$(MAKE) --no-print-directory hot-spots-top combined-ir-scaled-top ir-levels-top

endif
