# =====================================================================
# handoff.mk
# Views of the top, pin lists and the hand-off package
# =====================================================================

ifndef BLOCK

HANDOFF_DIR      ?= build/handoff
SIGNOFF_OUT      ?= build/signoff
PIN_LIST_DIR     ?= floorplan
HANDOFF_SDC_DIR  ?= constraints
TILE_PIN_ORDER   ?= floorplan/tile_pin_order.txt

# The final layout of each level, after every ECO, with its views and
# the whole sign-off run that read it. The paths are those that the
# runs' configurations name.
HANDOFF_TILE_LAYOUT ?= build/tfo_tile/spread
HANDOFF_TILE_VIEWS  ?= $(HANDOFF_TILE_LAYOUT)/views
HANDOFF_TILE_RUN    ?= $(SIGNOFF_OUT)/tfo_tile_spread
HANDOFF_TOP_LAYOUT  ?= build/tfo_top/straps
HANDOFF_TOP_VIEWS   ?= $(HANDOFF_TOP_LAYOUT)/views
HANDOFF_TOP_RUN     ?= $(SIGNOFF_OUT)/tfo_top_straps

HANDOFF_CORNERS   = SS TT FF
VIEW_FILES        = $(1)/$(2).lef $(foreach corner,ss tt ff,$(1)/$(2)_$(corner).lib)
# Each mode's constraints, packed and checked against the run
MODE_SDC          = $(foreach mode,$(2),--file $(HANDOFF_SDC_DIR)/$(1).$(mode).sdc \
                      --run-input constraints/$(1).$(mode).sdc=$(HANDOFF_SDC_DIR)/$(1).$(mode).sdc)

.PHONY: views-top pin-lists handoff handoff-tile handoff-top

# ---------------------------------------------------------------------
# Views of the top
# ---------------------------------------------------------------------
# The block make writes the LEF and one Liberty view per corner, each in
# a session of its own, from the top's final database and the tile's views.
views-top:
	@$(MAKE) --no-print-directory BLOCK=tfo_top views

# ---------------------------------------------------------------------
# Pin lists
# ---------------------------------------------------------------------
# The tile's list must follow the spine order that both levels read.
pin-lists:
	$(PYTHON) flow/lib/pin_list.py --def $(HANDOFF_TILE_LAYOUT)/tfo_tile.def --block tfo_tile \
	  --order $(TILE_PIN_ORDER) --out $(PIN_LIST_DIR)/tfo_tile_pins.txt
	$(PYTHON) flow/lib/pin_list.py --def $(HANDOFF_TOP_LAYOUT)/tfo_top.def --block tfo_top \
	  --out $(PIN_LIST_DIR)/tfo_top_pins.txt

# ---------------------------------------------------------------------
# Hand-off package
# ---------------------------------------------------------------------
# The layout files and views come from the final layout of each level
# and the SPEF of each corner from that level's whole sign-off run. The
# run must have read exactly the layout, views and constraints that are
# packed, so a level that was rebuilt or constrained anew after its run
# fails here until the run is repeated. The pin list is written again
# from the DEF and must equal the committed one.
handoff: handoff-tile handoff-top
	@echo "handoff: both levels written to $(HANDOFF_DIR)"

handoff-tile:
	@rm -rf $(HANDOFF_DIR)/tfo_tile
	@mkdir -p $(HANDOFF_DIR)/tfo_tile
	$(PYTHON) flow/lib/pin_list.py --def $(HANDOFF_TILE_LAYOUT)/tfo_tile.def --block tfo_tile \
	  --order $(TILE_PIN_ORDER) --out $(HANDOFF_DIR)/tfo_tile/tfo_tile_pins.txt
	@cmp -s $(HANDOFF_DIR)/tfo_tile/tfo_tile_pins.txt $(PIN_LIST_DIR)/tfo_tile_pins.txt || \
	  { echo "FAIL: $(PIN_LIST_DIR)/tfo_tile_pins.txt differs from the routed tile (make pin-lists)"; exit 1; }
	$(PYTHON) flow/lib/handoff.py --level tfo_tile --out $(HANDOFF_DIR)/tfo_tile \
	  --file $(HANDOFF_TILE_LAYOUT)/tfo_tile.gds \
	  --file $(HANDOFF_TILE_LAYOUT)/tfo_tile.v \
	  $(addprefix --view ,$(call VIEW_FILES,$(HANDOFF_TILE_VIEWS),tfo_tile)) \
	  --database $(HANDOFF_TILE_LAYOUT)/tfo_tile.odb \
	  $(call MODE_SDC,tfo_tile,func shift) \
	  --file $(PIN_LIST_DIR)/tfo_tile_pins.txt \
	  --run $(HANDOFF_TILE_RUN) $(addprefix --spef ,$(HANDOFF_CORNERS)) \
	  --run-input $(HANDOFF_TILE_LAYOUT)/tfo_tile.def=$(HANDOFF_TILE_LAYOUT)/tfo_tile.def \
	  --run-input $(HANDOFF_TILE_LAYOUT)/tfo_tile.gds=$(HANDOFF_TILE_LAYOUT)/tfo_tile.gds

# The top's run must also have read the tile's views and GDS that the
# tile's package holds.
handoff-top:
	@rm -rf $(HANDOFF_DIR)/tfo_top
	@mkdir -p $(HANDOFF_DIR)/tfo_top
	$(PYTHON) flow/lib/pin_list.py --def $(HANDOFF_TOP_LAYOUT)/tfo_top.def --block tfo_top \
	  --out $(HANDOFF_DIR)/tfo_top/tfo_top_pins.txt
	@cmp -s $(HANDOFF_DIR)/tfo_top/tfo_top_pins.txt $(PIN_LIST_DIR)/tfo_top_pins.txt || \
	  { echo "FAIL: $(PIN_LIST_DIR)/tfo_top_pins.txt differs from the routed top (make pin-lists)"; exit 1; }
	$(PYTHON) flow/lib/handoff.py --level tfo_top --out $(HANDOFF_DIR)/tfo_top \
	  --file $(HANDOFF_TOP_LAYOUT)/tfo_top.gds \
	  --file $(HANDOFF_TOP_LAYOUT)/tfo_top.v \
	  $(addprefix --view ,$(call VIEW_FILES,$(HANDOFF_TOP_VIEWS),tfo_top)) \
	  --database $(HANDOFF_TOP_LAYOUT)/tfo_top.odb \
	  $(addprefix --database ,$(call VIEW_FILES,$(HANDOFF_TILE_VIEWS),tfo_tile)) \
	  $(call MODE_SDC,tfo_top,func shift mbist) \
	  --file $(PIN_LIST_DIR)/tfo_top_pins.txt \
	  --run $(HANDOFF_TOP_RUN) $(addprefix --spef ,$(HANDOFF_CORNERS)) \
	  --run-input $(HANDOFF_TOP_LAYOUT)/tfo_top.def=$(HANDOFF_TOP_LAYOUT)/tfo_top.def \
	  --run-input $(HANDOFF_TOP_LAYOUT)/tfo_top.gds=$(HANDOFF_TOP_LAYOUT)/tfo_top.gds \
	  --run-input $(HANDOFF_TILE_LAYOUT)/tfo_tile.gds=$(HANDOFF_TILE_LAYOUT)/tfo_tile.gds \
	  $(foreach view,$(call VIEW_FILES,$(HANDOFF_TILE_VIEWS),tfo_tile),--run-input $(view)=$(view))

endif
