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

# Pin list and constraints of each level, one file a mode
HANDOFF_TILE_PINS ?= tfo_tile_pins.txt
HANDOFF_TOP_PINS  ?= tfo_top_pins.txt
HANDOFF_TILE_SDC  ?= tfo_tile.func.sdc tfo_tile.shift.sdc
HANDOFF_TOP_SDC   ?= tfo_top.func.sdc tfo_top.shift.sdc tfo_top.mbist.sdc
PIN_LISTS_TARGET   = pin-lists

# ---------------------------------------------------------------------
# 1.2 GHz grade
# ---------------------------------------------------------------------
# The grade's targets take the same recipes with these values. Its tile
# shares the release tile's shift constraints, so that file is packed
# and checked under its own name.
HANDOFF_FAST_DIR         ?= build/handoff_fast
HANDOFF_TILE_FAST_LAYOUT ?= build/tfo_tile_fast/spread
HANDOFF_TILE_FAST_VIEWS  ?= $(HANDOFF_TILE_FAST_LAYOUT)/views
HANDOFF_TILE_FAST_RUN    ?= $(SIGNOFF_OUT)/tfo_tile_fast_spread
HANDOFF_TOP_FAST_LAYOUT  ?= build/tfo_top_fast/straps
HANDOFF_TOP_FAST_VIEWS   ?= $(HANDOFF_TOP_FAST_LAYOUT)/views
HANDOFF_TOP_FAST_RUN     ?= $(SIGNOFF_OUT)/tfo_top_fast_straps
HANDOFF_TILE_FAST_SDC    ?= tfo_tile_fast.func.sdc tfo_tile.shift.sdc
HANDOFF_TOP_FAST_SDC     ?= tfo_top_fast.func.sdc tfo_top_fast.shift.sdc tfo_top_fast.mbist.sdc

# Set with override, so that a release name given on the command line
# never reaches the grade's package
HANDOFF_FAST_TARGETS = handoff-fast handoff-tile-fast handoff-top-fast pin-lists-fast
$(HANDOFF_FAST_TARGETS): override HANDOFF_DIR         = $(HANDOFF_FAST_DIR)
$(HANDOFF_FAST_TARGETS): override HANDOFF_TILE_LAYOUT = $(HANDOFF_TILE_FAST_LAYOUT)
$(HANDOFF_FAST_TARGETS): override HANDOFF_TILE_VIEWS  = $(HANDOFF_TILE_FAST_VIEWS)
$(HANDOFF_FAST_TARGETS): override HANDOFF_TILE_RUN    = $(HANDOFF_TILE_FAST_RUN)
$(HANDOFF_FAST_TARGETS): override HANDOFF_TOP_LAYOUT  = $(HANDOFF_TOP_FAST_LAYOUT)
$(HANDOFF_FAST_TARGETS): override HANDOFF_TOP_VIEWS   = $(HANDOFF_TOP_FAST_VIEWS)
$(HANDOFF_FAST_TARGETS): override HANDOFF_TOP_RUN     = $(HANDOFF_TOP_FAST_RUN)
$(HANDOFF_FAST_TARGETS): override HANDOFF_TILE_PINS   = tfo_tile_fast_pins.txt
$(HANDOFF_FAST_TARGETS): override HANDOFF_TOP_PINS    = tfo_top_fast_pins.txt
$(HANDOFF_FAST_TARGETS): override HANDOFF_TILE_SDC    = $(HANDOFF_TILE_FAST_SDC)
$(HANDOFF_FAST_TARGETS): override HANDOFF_TOP_SDC     = $(HANDOFF_TOP_FAST_SDC)
$(HANDOFF_FAST_TARGETS): override PIN_LISTS_TARGET    = pin-lists-fast

HANDOFF_CORNERS   = SS TT FF
VIEW_FILES        = $(1)/$(2).lef $(foreach corner,ss tt ff,$(1)/$(2)_$(corner).lib)
# Each mode's constraints, packed and checked against the run, which
# names them as constraints/<file>
MODE_SDC          = $(foreach sdc,$(1),--file $(HANDOFF_SDC_DIR)/$(sdc) \
                      --run-input constraints/$(sdc)=$(HANDOFF_SDC_DIR)/$(sdc))

.PHONY: views-top pin-lists handoff handoff-tile handoff-top $(HANDOFF_FAST_TARGETS)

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
pin-lists pin-lists-fast:
	$(PYTHON) flow/lib/pin_list.py --def $(HANDOFF_TILE_LAYOUT)/tfo_tile.def --block tfo_tile \
	  --order $(TILE_PIN_ORDER) --out $(PIN_LIST_DIR)/$(HANDOFF_TILE_PINS)
	$(PYTHON) flow/lib/pin_list.py --def $(HANDOFF_TOP_LAYOUT)/tfo_top.def --block tfo_top \
	  --out $(PIN_LIST_DIR)/$(HANDOFF_TOP_PINS)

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
handoff-fast: handoff-tile-fast handoff-top-fast
handoff handoff-fast:
	@echo "handoff: both levels written to $(HANDOFF_DIR)"

handoff-tile handoff-tile-fast:
	@rm -rf $(HANDOFF_DIR)/tfo_tile
	@mkdir -p $(HANDOFF_DIR)/tfo_tile
	$(PYTHON) flow/lib/pin_list.py --def $(HANDOFF_TILE_LAYOUT)/tfo_tile.def --block tfo_tile \
	  --order $(TILE_PIN_ORDER) --out $(HANDOFF_DIR)/tfo_tile/$(HANDOFF_TILE_PINS)
	@cmp -s $(HANDOFF_DIR)/tfo_tile/$(HANDOFF_TILE_PINS) $(PIN_LIST_DIR)/$(HANDOFF_TILE_PINS) || \
	  { echo "FAIL: $(PIN_LIST_DIR)/$(HANDOFF_TILE_PINS) differs from the routed tile (make $(PIN_LISTS_TARGET))"; exit 1; }
	$(PYTHON) flow/lib/handoff.py --level tfo_tile --out $(HANDOFF_DIR)/tfo_tile \
	  --file $(HANDOFF_TILE_LAYOUT)/tfo_tile.gds \
	  --file $(HANDOFF_TILE_LAYOUT)/tfo_tile.v \
	  $(addprefix --view ,$(call VIEW_FILES,$(HANDOFF_TILE_VIEWS),tfo_tile)) \
	  --database $(HANDOFF_TILE_LAYOUT)/tfo_tile.odb \
	  $(call MODE_SDC,$(HANDOFF_TILE_SDC)) \
	  --file $(PIN_LIST_DIR)/$(HANDOFF_TILE_PINS) \
	  --run $(HANDOFF_TILE_RUN) $(addprefix --spef ,$(HANDOFF_CORNERS)) \
	  --run-input $(HANDOFF_TILE_LAYOUT)/tfo_tile.def=$(HANDOFF_TILE_LAYOUT)/tfo_tile.def \
	  --run-input $(HANDOFF_TILE_LAYOUT)/tfo_tile.gds=$(HANDOFF_TILE_LAYOUT)/tfo_tile.gds

# The top's run must also have read the tile's views and GDS that the
# tile's package holds.
handoff-top handoff-top-fast:
	@rm -rf $(HANDOFF_DIR)/tfo_top
	@mkdir -p $(HANDOFF_DIR)/tfo_top
	$(PYTHON) flow/lib/pin_list.py --def $(HANDOFF_TOP_LAYOUT)/tfo_top.def --block tfo_top \
	  --out $(HANDOFF_DIR)/tfo_top/$(HANDOFF_TOP_PINS)
	@cmp -s $(HANDOFF_DIR)/tfo_top/$(HANDOFF_TOP_PINS) $(PIN_LIST_DIR)/$(HANDOFF_TOP_PINS) || \
	  { echo "FAIL: $(PIN_LIST_DIR)/$(HANDOFF_TOP_PINS) differs from the routed top (make $(PIN_LISTS_TARGET))"; exit 1; }
	$(PYTHON) flow/lib/handoff.py --level tfo_top --out $(HANDOFF_DIR)/tfo_top \
	  --file $(HANDOFF_TOP_LAYOUT)/tfo_top.gds \
	  --file $(HANDOFF_TOP_LAYOUT)/tfo_top.v \
	  $(addprefix --view ,$(call VIEW_FILES,$(HANDOFF_TOP_VIEWS),tfo_top)) \
	  --database $(HANDOFF_TOP_LAYOUT)/tfo_top.odb \
	  $(addprefix --database ,$(call VIEW_FILES,$(HANDOFF_TILE_VIEWS),tfo_tile)) \
	  $(call MODE_SDC,$(HANDOFF_TOP_SDC)) \
	  --file $(PIN_LIST_DIR)/$(HANDOFF_TOP_PINS) \
	  --run $(HANDOFF_TOP_RUN) $(addprefix --spef ,$(HANDOFF_CORNERS)) \
	  --run-input $(HANDOFF_TOP_LAYOUT)/tfo_top.def=$(HANDOFF_TOP_LAYOUT)/tfo_top.def \
	  --run-input $(HANDOFF_TOP_LAYOUT)/tfo_top.gds=$(HANDOFF_TOP_LAYOUT)/tfo_top.gds \
	  --run-input $(HANDOFF_TILE_LAYOUT)/tfo_tile.gds=$(HANDOFF_TILE_LAYOUT)/tfo_tile.gds \
	  $(foreach view,$(call VIEW_FILES,$(HANDOFF_TILE_VIEWS),tfo_tile),--run-input $(view)=$(view))

endif
