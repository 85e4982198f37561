# =====================================================================
# ci.mk
# Checks run on every landing
# =====================================================================

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
CI_DIR       := build/ci
CI_CHECKS    ?= lock,design,bench,coverage,mutants

# The block makes have a ci target of their own
ifndef BLOCK

# Release 1.0 and the 1.2 GHz grade are checked side by side (make -j).
# Within a level the steps that share a build folder follow one another.
CI_RELEASE = ci-model ci-gates ci-ingress-reset ci-function-top ci-function-tile ci-flow-tile \
             ci-flow-top ci-equiv-tile ci-early-tile ci-early-top
CI_FAST    = ci-gates-fast ci-ingress-reset-fast ci-function-top-fast ci-function-tile-fast \
             ci-flow-tile-fast ci-flow-top-fast ci-equiv-tile-fast ci-early-tile-fast ci-early-top-fast

.PHONY: ci $(CI_RELEASE) $(CI_FAST) ci-views-tile ci-views-tile-fast

ci: $(CI_RELEASE) $(CI_FAST)
	@echo "ci: every check passed"

# ---------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------
ci-model:
	$(PYTHON) -m pytest -q tests

# ---------------------------------------------------------------------
# Clock-gate rules, checked in RTL simulation
# ---------------------------------------------------------------------
ci-gates:
	$(MAKE) --no-print-directory gate-check

ci-gates-fast:
	$(MAKE) --no-print-directory gate-check-fast

# ---------------------------------------------------------------------
# Ingress reset cases, in RTL simulation
# ---------------------------------------------------------------------
ci-ingress-reset:
	$(MAKE) --no-print-directory ingress-reset

ci-ingress-reset-fast:
	$(MAKE) --no-print-directory ingress-reset-fast

# ---------------------------------------------------------------------
# Lock, design rules, bench, coverage and mutants of every level
# ---------------------------------------------------------------------
CI_FUNCTION = $(SIGNOFF) run signoff/$(1).toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function_$(2)

ci-function-top:
	$(call CI_FUNCTION,tfo_top,top)

ci-function-tile:
	$(call CI_FUNCTION,tfo_tile,tile)

ci-function-top-fast:
	$(call CI_FUNCTION,tfo_top_fast,top_fast)

ci-function-tile-fast:
	$(call CI_FUNCTION,tfo_tile_fast,tile_fast)

# ---------------------------------------------------------------------
# Tile flow to placement, with its landing checks
# ---------------------------------------------------------------------
ci-flow-tile:
	$(MAKE) --no-print-directory ci-tile

ci-flow-tile-fast:
	$(MAKE) --no-print-directory ci-tile-fast

# The tile's views for the top, built before any other step reads the
# tile's folder
ci-views-tile: ci-flow-tile
	$(MAKE) --no-print-directory views-tile

ci-views-tile-fast: ci-flow-tile-fast
	$(MAKE) --no-print-directory views-tile-fast

ci-equiv-tile: ci-views-tile
	$(MAKE) --no-print-directory equiv-tile

ci-equiv-tile-fast: ci-views-tile-fast
	$(MAKE) --no-print-directory equiv-tile-fast

# ---------------------------------------------------------------------
# The top to placement on the tile's views, with its landing checks and
# its own floorplan script
# ---------------------------------------------------------------------
ci-flow-top: ci-views-tile
	$(MAKE) --no-print-directory ci-top

ci-flow-top-fast: ci-views-tile-fast
	$(MAKE) --no-print-directory ci-top-fast

# ---------------------------------------------------------------------
# Constraints and taps before routing
# ---------------------------------------------------------------------
ci-early-tile: ci-flow-tile
	$(SIGNOFF) run signoff/tfo_tile.toml --early build/tfo_tile/placed.def -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_tile

ci-early-tile-fast: ci-flow-tile-fast
	$(SIGNOFF) run signoff/tfo_tile_fast.toml --early build/tfo_tile_fast/placed.def -j $(SIGNOFF_JOBS) \
	  --out $(CI_DIR)/early_tile_fast

# The placed top comes from its flow above, so its taps, exceptions and
# scan output delays are judged too
ci-early-top: ci-flow-top
	$(SIGNOFF) run signoff/tfo_top.toml --early build/tfo_top/placed.def -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_top

ci-early-top-fast: ci-flow-top-fast
	$(SIGNOFF) run signoff/tfo_top_fast.toml --early build/tfo_top_fast/placed.def -j $(SIGNOFF_JOBS) \
	  --out $(CI_DIR)/early_top_fast


# ---------------------------------------------------------------------
# Whole build and sign-off, outside CI
# ---------------------------------------------------------------------
# Both frozen levels are built from a clean checkout and the ECO stages
# are applied to them in order: the tile's straps, its clock cells, and
# the top's straps over the final tile. Every configuration then runs
# whole, the tiles first, since the top's level check reads the final
# tile's run, and the own scripts run on the final layouts.
TILE_STRAP_SPOTS = floorplan/eco/tfo_tile_combined_spots.tsv floorplan/eco/tfo_tile_own_spots.tsv
TILE_CONFIGS     = tfo_tile tfo_tile_straps tfo_tile_spread
TOP_CONFIGS      = tfo_top tfo_top_straps
FINAL_TILE_DIR   = build/tfo_tile/spread
FINAL_TOP_DIR    = build/tfo_top/straps
FINAL_RUNS       = TOP_RUN=build/signoff/tfo_top_straps TILE_RUN=build/signoff/tfo_tile_spread
# Hot spots of the final layouts are judged at the frozen design's
# thresholds (0.8 of its worst on each rail)
FINAL_HOT_SPOTS  = VDD=0.5744,VSS=0.6053
FINAL_OUT        = build/tfo_top/final_checks

# Configurations run side by side, each with its own folder
define whole_runs
	@status=0; pids=""; \
	for name in $(1); do \
	  $(SIGNOFF) run signoff/$$name.toml -j 4 --record --out build/signoff/$$name \
	    > build/signoff/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for name in $(1); do tail -n 1 build/signoff/$$name.log; done; \
	exit $$status
endef

.PHONY: signoff signoff-build signoff-runs signoff-checks
signoff: signoff-build
	$(MAKE) --no-print-directory signoff-runs
	$(MAKE) --no-print-directory signoff-checks

signoff-build:
	$(MAKE) --no-print-directory route-tile gds-tile views-tile clock-slew-tile eco-tile final-picture-tile
	$(MAKE) --no-print-directory bumps-top route-top gds-top clock-slew-top final-picture-top
	$(MAKE) --no-print-directory eco-ir-tile ECO_IR_OUTPUT=build/tfo_tile/straps ECO_IR_SPOTS="$(TILE_STRAP_SPOTS)"
	$(MAKE) --no-print-directory eco-ir-gds-tile eco-ir-views-tile ECO_IR_OUTPUT=build/tfo_tile/straps
	$(MAKE) --no-print-directory spread-clocks-tile spread-gds-tile spread-views-tile
	$(MAKE) --no-print-directory eco-straps-top eco-straps-gds-top eco-straps-views-top

signoff-runs:
	@mkdir -p build/signoff
	$(call whole_runs,$(TILE_CONFIGS))
	$(call whole_runs,$(TOP_CONFIGS))

# The own scripts on the final layouts, each run even when one before it
# failed, with the verdict taken from all
signoff-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k spread-clock-slew-tile gate-check \
	  scan-sim-tile scan-sim-top reset-sim-tile reset-sim-top \
	  TILE_FINAL_NETLIST=$(FINAL_TILE_DIR)/tfo_tile.v TOP_FINAL_NETLIST=$(FINAL_TOP_DIR)/tfo_top.v || status=1; \
	$(MAKE) --no-print-directory BLOCK=tfo_top clock-slew-check CHECK_DB=$(FINAL_TOP_DIR)/tfo_top.odb \
	  SLEW_LOG_DIR=$(FINAL_OUT)/clock_slew TILE_VIEW_DIR=$(FINAL_TILE_DIR)/views || status=1; \
	$(MAKE) --no-print-directory -k flat-timing-top combined-ir-top $(FINAL_RUNS) \
	  IR_OUT=$(FINAL_OUT)/combined_ir || status=1; \
	$(MAKE) --no-print-directory -k hot-spots-top combined-ir-scaled-top ir-levels-top $(FINAL_RUNS) \
	  IR_OUT=$(FINAL_OUT)/combined_ir IR_SCALED_OUT=$(FINAL_OUT)/combined_ir_scaled \
	  HOT_SPOT_THRESHOLD=$(FINAL_HOT_SPOTS) || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff checks: every own script passed"; \
	else echo "signoff checks: FAIL, see the lines above"; fi; \
	exit $$status

# ---------------------------------------------------------------------
# Whole build and sign-off of the 1.2 GHz grade, outside CI
# ---------------------------------------------------------------------
# The same steps as release 1.0's on the grade's frozen levels: the
# tile's straps, its clock cells, the top's straps over the final tile,
# every grade configuration whole, and the own scripts on the final
# layouts, with hot spots at the frozen grade's thresholds.
FAST_TILE_CONFIGS = tfo_tile_fast tfo_tile_fast_straps tfo_tile_fast_spread
FAST_TOP_CONFIGS  = tfo_top_fast tfo_top_fast_straps
FAST_FINAL_TILE   = build/tfo_tile_fast/spread
FAST_FINAL_TOP    = build/tfo_top_fast/straps
FAST_FINAL_RUNS   = TOP_RUN=build/signoff/tfo_top_fast_straps TILE_RUN=build/signoff/tfo_tile_fast_spread
FAST_FINAL_OUT    = build/tfo_top_fast/final_checks

.PHONY: signoff-fast signoff-fast-build signoff-fast-runs signoff-fast-checks
signoff-fast: signoff-fast-build
	$(MAKE) --no-print-directory signoff-fast-runs
	$(MAKE) --no-print-directory signoff-fast-checks

signoff-fast-build:
	$(MAKE) --no-print-directory route-tile-fast gds-tile-fast views-tile-fast clock-slew-tile-fast \
	  final-picture-tile-fast
	$(MAKE) --no-print-directory bumps-top-fast route-top-fast gds-top-fast clock-slew-top-fast \
	  final-picture-top-fast
	$(MAKE) --no-print-directory eco-ir-tile-fast
	$(MAKE) --no-print-directory eco-ir-gds-tile-fast eco-ir-views-tile-fast
	$(MAKE) --no-print-directory spread-clocks-tile-fast spread-gds-tile-fast spread-views-tile-fast
	$(MAKE) --no-print-directory eco-straps-top-fast eco-straps-gds-top-fast eco-straps-views-top-fast

signoff-fast-runs:
	@mkdir -p build/signoff
	$(call whole_runs,$(FAST_TILE_CONFIGS))
	$(call whole_runs,$(FAST_TOP_CONFIGS))

signoff-fast-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k spread-clock-slew-tile-fast gate-check-fast \
	  scan-sim-tile-fast scan-sim-top-fast reset-sim-tile-fast reset-sim-top-fast \
	  ci-tile-fast check-top-fast \
	  FAST_TILE_FINAL_NETLIST=$(FAST_FINAL_TILE)/tfo_tile.v FAST_TOP_FINAL_NETLIST=$(FAST_FINAL_TOP)/tfo_top.v || status=1; \
	$(MAKE) --no-print-directory BLOCK=tfo_top_fast clock-slew-check CHECK_DB=$(FAST_FINAL_TOP)/tfo_top.odb \
	  SLEW_LOG_DIR=$(FAST_FINAL_OUT)/clock_slew TILE_VIEW_DIR=$(FAST_FINAL_TILE)/views || status=1; \
	$(MAKE) --no-print-directory -k flat-timing-top-fast combined-ir-top-fast $(FAST_FINAL_RUNS) \
	  IR_OUT=$(FAST_FINAL_OUT)/combined_ir || status=1; \
	$(MAKE) --no-print-directory -k hot-spots-top-fast combined-ir-scaled-top-fast ir-levels-top-fast $(FAST_FINAL_RUNS) \
	  IR_OUT=$(FAST_FINAL_OUT)/combined_ir IR_SCALED_OUT=$(FAST_FINAL_OUT)/combined_ir_scaled \
	  HOT_SPOT_THRESHOLD=$(FAST_HOT_SPOTS) || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff-fast checks: every own script passed"; \
	else echo "signoff-fast checks: FAIL, see the lines above"; fi; \
	exit $$status

endif
