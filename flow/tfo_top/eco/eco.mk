# =====================================================================
# eco.mk
# Targets of the top's supply strap ECO
# =====================================================================

ifndef ECO_TOP_MK
ECO_TOP_MK := 1

# ---------------------------------------------------------------------
# Inputs and results
# ---------------------------------------------------------------------
# The tile's stage folder holds its DEF, GDS and views; ECO_TOP_TILE_IR
# is the tile's own drop from its sign-off run, solved from its M6 pins.
ECO_TOP_TILE_DIR      ?= build/tfo_tile/spread
ECO_TOP_TILE_VIEWS    ?= $(ECO_TOP_TILE_DIR)/views
ECO_TOP_TILE_DEF      ?= $(ECO_TOP_TILE_DIR)/tfo_tile.def
ECO_TOP_TILE_GDS      ?= $(ECO_TOP_TILE_DIR)/tfo_tile.gds
ECO_TOP_TILE_IR       ?= build/signoff/tfo_tile_straps/ir
ECO_TOP_INPUT         ?= build/tfo_top/final/tfo_top.def
ECO_TOP_OUTPUT        ?= build/tfo_top/straps
ECO_TOP_IR_BEFORE     ?= build/tfo_top/combined_ir_top_eco_before
ECO_TOP_IR_AFTER      ?= build/tfo_top/combined_ir_top_eco
# The regions are a committed table; eco-straps-spots-top writes a new
# one into the analysis folder
ECO_TOP_SPOTS         ?= floorplan/eco/tfo_top_spots.tsv
ECO_TOP_SPOT_FRACTION ?= 0.7
# Maps are red at the worst share above the tile before the ECO (%)
ECO_TOP_MAP_SCALE     ?= 0.416
ECO_TOP_STOP          ?=
# Thresholds of the frozen design's combined hot spots
ECO_TOP_HOT_SPOTS     ?= VDD=0.5744,VSS=0.6053

# The level whose top is strapped, the release's or a grade's
ECO_TOP_BLOCK         ?= tfo_top

# The sub-make names this file, so that the targets work before and after
# a level's make includes it
ECO_TOP_MAKE = $(MAKE) --no-print-directory -f Makefile -f flow/tfo_top/eco/eco.mk BLOCK=$(ECO_TOP_BLOCK) \
               TILE_VIEW_DIR=$(ECO_TOP_TILE_VIEWS) TILE_GDS=$(ECO_TOP_TILE_GDS)

ECO_TOP_TARGETS = eco-straps-spots eco-straps eco-straps-gds eco-straps-views eco-straps-ir

.PHONY: $(addsuffix -top,$(ECO_TOP_TARGETS)) $(addprefix top-,$(ECO_TOP_TARGETS))
$(addsuffix -top,$(ECO_TOP_TARGETS)):
	@$(ECO_TOP_MAKE) top-$(@:-top=)

ifneq ($(filter tfo_top tfo_top_fast,$(BLOCK)),)

ECO_TOP_DESIGN := $(ECO_TOP_OUTPUT)/tfo_top

# ---------------------------------------------------------------------
# Regions from the drop above the tile
# ---------------------------------------------------------------------
# The frozen top with the new tile, solved over both levels, and the
# tile's own drop taken from it at every cell of every instance
top-eco-straps-spots:
	@$(MAKE) --no-print-directory BLOCK=$(BLOCK) PNR_THREADS=2 top-combined-ir-eco \
	  IR_ECO_DEF=$(ECO_TOP_TILE_DEF) IR_ECO_OUT=$(ECO_TOP_IR_BEFORE)
	$(PYTHON) flow/tfo_top/eco/top_spots.py --combined $(ECO_TOP_IR_BEFORE) --block-ir $(ECO_TOP_TILE_IR) \
	  --top-def $(ECO_TOP_INPUT) --block-def $(ECO_TOP_TILE_DEF) --volts $(IR_VOLTS) \
	  --fraction $(ECO_TOP_SPOT_FRACTION) $(if $(ECO_TOP_MAP_SCALE),--map-scale $(ECO_TOP_MAP_SCALE)) \
	  --map-dir $(ECO_TOP_IR_BEFORE) --map-name ir_above_tile_before --out $(ECO_TOP_IR_BEFORE)/top_spots.tsv

# ---------------------------------------------------------------------
# Straps, vias and routes
# ---------------------------------------------------------------------
# Reports go to the ECO's own folder, so RESULTS_DIR is moved there
top-eco-straps:
	@mkdir -p $(ECO_TOP_OUTPUT)
	@for path in $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF) $(ECO_TOP_INPUT) $(ECO_TOP_SPOTS); do \
	  [ -r $$path ] || { echo "FAIL: $$path cannot be read"; exit 1; }; \
	done
	ECO_STRAPS_INPUT=$(ECO_TOP_INPUT) ECO_STRAPS_OUTPUT=$(ECO_TOP_OUTPUT) ECO_STRAPS_SPOTS=$(ECO_TOP_SPOTS) \
	ECO_STRAPS_STOP=$(ECO_TOP_STOP) RESULTS_DIR=$(abspath $(ECO_TOP_OUTPUT)) \
	  $(PNR_RUN) flow/tfo_top/eco/eco_straps.tcl \
	  > $(ECO_TOP_OUTPUT)/eco_straps.log 2>&1 || { tail -n 20 $(ECO_TOP_OUTPUT)/eco_straps.log; exit 1; }
	@grep -E '^(FAIL|eco straps):' $(ECO_TOP_OUTPUT)/eco_straps.log

# ---------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------
# Built from the ECO's DEF alone, never from a layout stage
top-eco-straps-gds: $(ECO_TOP_DESIGN).gds

# The tile's GDS is no prerequisite, since a missing one would make the
# tile's own stages run
$(ECO_TOP_DESIGN).gds: $(ECO_TOP_DESIGN).def flow/tfo_top/gds.py
	@[ -r $(TILE_GDS) ] || { echo "FAIL: $(TILE_GDS) cannot be read"; exit 1; }
	$(KLAYOUT_PYTHON) flow/tfo_top/gds.py --def $< \
	  --lef $(TECH_LEF) $(SC_LEF) --cells $(CELL_GDS) --blocks $(TILE_GDS) \
	  --allow-empty 'fakeram.*' --out $@ > $(ECO_TOP_OUTPUT)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP_OUTPUT)/gds.log; exit 1; }
	@tail -n 1 $(ECO_TOP_OUTPUT)/gds.log

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------
# The abstract and one timing view per corner, each in a session of its
# own, from the ECO's database and the final tile's views
ECO_TOP_VIEWS := $(ECO_TOP_OUTPUT)/views/tfo_top

# The corners are set by config.mk, which is read after this file
top-eco-straps-views:
	@$(ECO_TOP_MAKE) $(ECO_TOP_VIEWS).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP_VIEWS)_$(corner).lib)

$(ECO_TOP_VIEWS).lef: $(ECO_TOP_DESIGN).odb
	@mkdir -p $(@D)
	env VIEW=lef ECO_TOP_OUTPUT=$(ECO_TOP_OUTPUT) RESULTS_DIR=$(abspath $(ECO_TOP_OUTPUT)) \
	  $(PNR_RUN) flow/tfo_top/eco/views_eco.tcl > $(ECO_TOP_OUTPUT)/views_lef.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP_OUTPUT)/views_lef.log; exit 1; }

$(ECO_TOP_VIEWS)_%.lib: $(ECO_TOP_DESIGN).odb $(ECO_TOP_DESIGN).spef
	@mkdir -p $(@D)
	env VIEW=$* ECO_TOP_OUTPUT=$(ECO_TOP_OUTPUT) RESULTS_DIR=$(abspath $(ECO_TOP_OUTPUT)) \
	  $(PNR_RUN) flow/tfo_top/eco/views_eco.tcl > $(ECO_TOP_OUTPUT)/views_$*.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP_OUTPUT)/views_$*.log; exit 1; }

# ---------------------------------------------------------------------
# Drop over both levels with the straps
# ---------------------------------------------------------------------
# The combined analysis reads the top's layout from the last sign-off
# run's exports. A folder of links puts the ECO's DEF there beside that
# run's power and the tile's own drop, so that the analysis, its hot
# spots and its split by level read the strapped top unchanged.
ECO_TOP_VIEW := $(ECO_TOP_IR_AFTER)/exports

top-eco-straps-ir: $(ECO_TOP_DESIGN).def
	@mkdir -p $(ECO_TOP_VIEW)/$(TOP_LEVEL)/layout $(ECO_TOP_VIEW)/$(TILE_LEVEL)
	ln -sfn $(abspath $(ECO_TOP_DESIGN).def) $(ECO_TOP_VIEW)/$(TOP_LEVEL)/layout/final.def
	ln -sfn $(abspath $(SIGNOFF_OUT)/$(TOP_LEVEL)/power) $(ECO_TOP_VIEW)/$(TOP_LEVEL)/power
	ln -sfn $(abspath $(SIGNOFF_OUT)/$(TILE_LEVEL)/power) $(ECO_TOP_VIEW)/$(TILE_LEVEL)/power
	ln -sfn $(abspath $(ECO_TOP_TILE_IR)) $(ECO_TOP_VIEW)/$(TILE_LEVEL)/ir
	@$(MAKE) --no-print-directory BLOCK=$(BLOCK) PNR_THREADS=2 top-combined-ir-eco SIGNOFF_OUT=$(ECO_TOP_VIEW) \
	  IR_ECO_DEF=$(ECO_TOP_TILE_DEF) IR_ECO_OUT=$(ECO_TOP_IR_AFTER)
	@$(MAKE) --no-print-directory BLOCK=$(BLOCK) top-hot-spots SIGNOFF_OUT=$(ECO_TOP_VIEW) \
	  IR_OUT=$(ECO_TOP_IR_AFTER) IR_BLOCK_DEF=$(ECO_TOP_TILE_DEF) HOT_SPOT_THRESHOLD=$(ECO_TOP_HOT_SPOTS)
	$(PYTHON) flow/tfo_top/eco/top_spots.py --combined $(ECO_TOP_IR_AFTER) --block-ir $(ECO_TOP_TILE_IR) \
	  --top-def $(ECO_TOP_DESIGN).def --block-def $(ECO_TOP_TILE_DEF) --volts $(IR_VOLTS) \
	  --fraction $(ECO_TOP_SPOT_FRACTION) $(if $(ECO_TOP_MAP_SCALE),--map-scale $(ECO_TOP_MAP_SCALE)) \
	  --map-dir $(ECO_TOP_IR_AFTER) --map-name ir_above_tile_after --out $(ECO_TOP_IR_AFTER)/top_spots.tsv

endif
endif
