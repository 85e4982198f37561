# =====================================================================
# eco_fast.mk
# ECO stages of the 1.2 GHz grade
# =====================================================================

# The grade runs the release's ECO scripts on its own frozen layouts,
# with its own hot-spot tables, clock cells and power, each stage in a
# folder of the grade's build. Hot spots are judged at the thresholds of
# the frozen grade (0.8 of its worst over both levels on each rail).
FAST_TILE_DIR     = build/tfo_tile_fast
FAST_TOP_DIR      = build/tfo_top_fast
FAST_HOT_SPOTS    = VDD=0.6229,VSS=0.6000
FAST_STRAP_SPOTS  = floorplan/eco/tfo_tile_fast_combined_spots.tsv floorplan/eco/tfo_tile_fast_own_spots.tsv

# ---------------------------------------------------------------------
# Tile straps
# ---------------------------------------------------------------------
FAST_STRAP_VARS   = ECO_IR_OUTPUT=$(FAST_TILE_DIR)/straps

.PHONY: eco-ir-tile-fast eco-ir-gds-tile-fast eco-ir-views-tile-fast
eco-ir-tile-fast:
	@$(MAKE) --no-print-directory BLOCK=tfo_tile_fast tile-eco-ir $(FAST_STRAP_VARS) \
	  ECO_IR_SPOTS="$(FAST_STRAP_SPOTS)"

eco-ir-gds-tile-fast eco-ir-views-tile-fast:
	@$(MAKE) --no-print-directory BLOCK=tfo_tile_fast tile-$(@:-tile-fast=) $(FAST_STRAP_VARS)

# ---------------------------------------------------------------------
# Tile clock cells
# ---------------------------------------------------------------------
# The cells to move come from the drop over both levels with the
# strapped tile (combined-ir-eco-top-fast, then spread-cells-tile-fast).
FAST_SPREAD_VARS  = SPREAD_INPUT=$(FAST_TILE_DIR)/straps/tfo_tile.odb SPREAD_OUTPUT=$(FAST_TILE_DIR)/spread \
                    SPREAD_IR=$(FAST_TOP_DIR)/combined_ir_tile_straps \
                    SPREAD_CELLS=floorplan/eco/tfo_tile_fast_clock_cells.tsv \
                    SPREAD_POWER_GZ=floorplan/eco/tfo_tile_fast_power.tsv.gz

FAST_SPREAD_TARGETS = spread-clocks spread-gds spread-views spread-clock-slew spread-cells

.PHONY: $(addsuffix -tile-fast,$(FAST_SPREAD_TARGETS))
$(addsuffix -tile-fast,$(FAST_SPREAD_TARGETS)):
	@$(MAKE) --no-print-directory BLOCK=tfo_tile_fast tile-$(@:-tile-fast=) $(FAST_SPREAD_VARS)

# The combined analysis takes each cell's power by name from the frozen
# grade's runs, with the fill that the move placed again at zero
.PHONY: spread-power-table-fast
spread-power-table-fast:
	@$(MAKE) --no-print-directory spread-power-table $(FAST_SPREAD_VARS) \
	  SPREAD_TILE_LEVEL=tfo_tile_fast SPREAD_TOP_LEVEL=tfo_top_fast

# ---------------------------------------------------------------------
# Analyses over both levels
# ---------------------------------------------------------------------
# Hot spots, the scaled drop, the drop with an ECO's tile and the split
# by level, each in the grade top's make
FAST_IR_EXTRAS    = hot-spots combined-ir-scaled combined-ir-eco ir-levels

.PHONY: $(addsuffix -top-fast,$(FAST_IR_EXTRAS))
$(addsuffix -top-fast,$(FAST_IR_EXTRAS)):
	@$(MAKE) --no-print-directory BLOCK=tfo_top_fast top-$(@:-top-fast=)

# ---------------------------------------------------------------------
# Top straps
# ---------------------------------------------------------------------
# The straps are drawn on the final top over the final tile. The strap
# regions are a committed table from the drop above the tile
# (eco-straps-spots-top-fast).
# The tile's own drop comes from the final tile's whole run, and the
# maps are red at the worst share above the tile before the straps (%).
FAST_TILE_IR     ?= build/signoff/tfo_tile_fast_spread/ir
FAST_TOP_MAP_SCALE ?= 0.467
FAST_TOP_ECO_VARS = ECO_TOP_BLOCK=tfo_top_fast ECO_TOP_TILE_DIR=$(FAST_TILE_DIR)/spread \
                    ECO_TOP_TILE_IR=$(FAST_TILE_IR) ECO_TOP_MAP_SCALE=$(FAST_TOP_MAP_SCALE) \
                    ECO_TOP_INPUT=$(FAST_TOP_DIR)/final/tfo_top.def ECO_TOP_OUTPUT=$(FAST_TOP_DIR)/straps \
                    ECO_TOP_IR_BEFORE=$(FAST_TOP_DIR)/combined_ir_top_eco_before \
                    ECO_TOP_IR_AFTER=$(FAST_TOP_DIR)/combined_ir_top_eco \
                    ECO_TOP_SPOTS=floorplan/eco/tfo_top_fast_spots.tsv \
                    ECO_TOP_HOT_SPOTS=$(FAST_HOT_SPOTS)

FAST_TOP_ECO_TARGETS = eco-straps-spots eco-straps eco-straps-gds eco-straps-views eco-straps-ir

.PHONY: $(addsuffix -top-fast,$(FAST_TOP_ECO_TARGETS))
$(addsuffix -top-fast,$(FAST_TOP_ECO_TARGETS)):
	@$(MAKE) --no-print-directory $(@:-top-fast=-top) $(FAST_TOP_ECO_VARS)

# ---------------------------------------------------------------------
# Top clock fix, outside the build
# ---------------------------------------------------------------------
# The resize of the buffer that feeds the first capture SRAM's clock
# buffer was needed by the grade top of release 1.1 (59.1 ps at SS). The
# top that the build makes now has 44.9 ps there and 46.4 ps at worst,
# and the script fails on it because it lowers no slew, so no build or
# CI target runs it.
FAST_CLOCK_DIR    = $(FAST_TOP_DIR)/clock

.PHONY: eco-clock-top-fast top-eco-clock
eco-clock-top-fast:
	@$(MAKE) --no-print-directory BLOCK=tfo_top_fast top-eco-clock

ifeq ($(BLOCK),tfo_top_fast)
# Reports go to the stage's own folder, so RESULTS_DIR is moved there
top-eco-clock:
	@mkdir -p $(FAST_CLOCK_DIR)
	ECO_CLOCK_INPUT=$(FAST_TOP_DIR)/final/tfo_top.odb ECO_CLOCK_OUTPUT=$(FAST_CLOCK_DIR) \
	RESULTS_DIR=$(abspath $(FAST_CLOCK_DIR)) \
	  $(PNR_RUN) flow/tfo_top/eco/clock_fix.tcl > $(FAST_CLOCK_DIR)/clock_fix.log 2>&1 \
	  || { tail -n 20 $(FAST_CLOCK_DIR)/clock_fix.log; exit 1; }
	@grep -E '^(FAIL|clock fix):' $(FAST_CLOCK_DIR)/clock_fix.log
endif
