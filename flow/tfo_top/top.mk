# =====================================================================
# top.mk
# Stage targets of tfo_top, included by the root Makefile
# =====================================================================

TOP_STAGES = synth floorplan place ci cts route clock-slew
TOP_EXTRAS = picture final-picture bumps check gds flat-timing combined-ir

# Each grade of the top has a make of its own. Outside them (the tile's
# ECO stages) the analyses of both levels read the release's runs.
TOP_BLOCKS = tfo_top tfo_top_fast
TOP_LEVEL  = $(or $(filter $(TOP_BLOCKS),$(BLOCK)),tfo_top)
TILE_LEVEL = $(if $(filter $(TOP_BLOCKS),$(BLOCK)),$(PLACED_BLOCK),$(if $(filter tfo_tile_fast,$(BLOCK)),tfo_tile_fast,tfo_tile))

.PHONY: $(addsuffix -top,$(TOP_STAGES) $(TOP_EXTRAS)) $(addsuffix -top-fast,$(TOP_STAGES) $(TOP_EXTRAS) views)
$(addsuffix -top,$(TOP_STAGES)):
	@$(MAKE) --no-print-directory BLOCK=tfo_top $(@:-top=)

$(addsuffix -top,$(TOP_EXTRAS)):
	@$(MAKE) --no-print-directory BLOCK=tfo_top top-$(@:-top=)

# The 1.2 GHz grade, built in build/tfo_top_fast on the grade's tile
$(addsuffix -top-fast,$(TOP_STAGES) views):
	@$(MAKE) --no-print-directory BLOCK=tfo_top_fast $(@:-top-fast=)

$(addsuffix -top-fast,$(TOP_EXTRAS)):
	@$(MAKE) --no-print-directory BLOCK=tfo_top_fast top-$(@:-top-fast=)

# ---------------------------------------------------------------------
# Picture, bumps, floorplan check and GDS
# ---------------------------------------------------------------------
# These rules run inside the block's own make, where config.mk has set
# the views and the results folder.
ifneq ($(filter $(TOP_BLOCKS),$(BLOCK)),)

TOP_DIR := build/$(BLOCK)

# The block make's landing checks take the top's own floorplan script
FLOORPLAN_CHECK = $(PICTURE) -no_init -no_splash -exit -python flow/tfo_top/check_top_floorplan.py \
                  --def $(TOP_DIR)/placed.def

.PHONY: top-picture top-final-picture top-bumps top-check top-gds top-flat-timing top-combined-ir
top-picture: $(TOP_DIR)/placed.odb
	QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -no_splash -exit flow/tfo_top/picture.tcl \
	  > $(TOP_DIR)/logs/top_picture.log 2>&1

top-final-picture: $(TOP_DIR)/final/tfo_top.odb
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final $(PICTURE) -no_init -no_splash -exit flow/tfo_top/picture.tcl \
	  > $(TOP_DIR)/logs/top_final_picture.log 2>&1

# The make target named in the written file
BUMPS_TARGET ?= bumps-top

top-bumps: $(TOP_DIR)/floorplan.odb
	$(PICTURE) -no_init -no_splash -exit -python flow/tfo_top/bumps.py --def $(TOP_DIR)/floorplan.def \
	  --toml signoff/$(BLOCK).bumps.toml --picture $(TOP_DIR)/bumps.png --target $(BUMPS_TARGET) \
	  > $(TOP_DIR)/logs/top_bumps.log 2>&1

top-check: $(TOP_DIR)/placed.odb
	$(PICTURE) -no_init -no_splash -exit -python flow/tfo_top/check_top_floorplan.py \
	  --def $(TOP_DIR)/placed.def

# The tiles' layout goes into the top's GDS. The kit has no layout for
# the SRAMs, which stay empty cells as in the stock flow.
TOP_FINAL := $(TOP_DIR)/final/tfo_top

top-gds: $(TOP_DIR)/stamps/gds.done

$(TOP_DIR)/stamps/gds: $(TOP_FINAL).odb FORCE
	$(call stamp,$(TOP_FINAL).def $(TILE_GDS) $(CELL_GDS) flow/tfo_top/gds.py,$(SC_LEF))

$(TOP_DIR)/stamps/gds.done: $(TOP_DIR)/stamps/gds
	$(call timed,gds) $(KLAYOUT_PYTHON) flow/tfo_top/gds.py --def $(TOP_FINAL).def \
	  --lef $(TECH_LEF) $(SC_LEF) --cells $(CELL_GDS) --blocks $(TILE_GDS) \
	  --allow-empty 'fakeram.*' --out $(TOP_FINAL).gds $(call logged,gds)
	@touch $@

endif

# ---------------------------------------------------------------------
# Flat timing across both levels
# ---------------------------------------------------------------------
# Reads the routed netlists and parasitics that the two whole sign-off
# runs exported, each mode at each corner in a session of its own.
SIGNOFF_OUT  ?= build/signoff
# The whole runs read, by default the frozen designs' configurations
TOP_RUN      ?= $(SIGNOFF_OUT)/$(TOP_LEVEL)
TILE_RUN     ?= $(SIGNOFF_OUT)/$(TILE_LEVEL)
FLAT_MODES    = func:$(SDC_FILE) shift:$(SHIFT_SDC_FILE) mbist:$(MBIST_SDC_FILE)
FLAT_CORNERS  = SS TT FF

top-flat-timing:
	@mkdir -p $(TOP_DIR)/logs; status=0; \
	for entry in $(FLAT_MODES); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(TOP_DIR)/logs/flat_timing_$${mode}_$$corner.log; \
	    FLAT_TOP_NETLIST=$(TOP_RUN)/layout/final.v \
	    FLAT_BLOCK_NETLIST=$(TILE_RUN)/layout/final.v \
	    FLAT_TOP_SPEF=$(TOP_RUN)/parasitics/$$corner.spef \
	    FLAT_BLOCK_SPEF=$(TILE_RUN)/parasitics/$$corner.spef \
	    FLAT_BLOCK=tfo_tile FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=$$sdc \
	      $(PNR_RUN) flow/lib/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(FAIL|flat timing):' $$log || { echo "flat timing: no verdict in $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# ---------------------------------------------------------------------
# Combined IR drop over both levels
# ---------------------------------------------------------------------
# The tile's rails, vias and straps are put into the top at every
# instance, each cell takes its power from the two whole sign-off runs
# over the power-virus window, and each net is solved from the bumps in
# a session of its own, both side by side.
IR_OUT        ?= $(TOP_DIR)/combined_ir
IR_BUMPS      ?= signoff/$(TOP_LEVEL).bumps.toml
IR_VOLTS       = 0.7
IR_LIMIT       = 2.4
IR_RC_FILE     = $(PLATFORM_DIR)/setRC.tcl

top-combined-ir:
	@mkdir -p $(IR_OUT)
	$(PYTHON) flow/lib/flat_grid.py --top-def $(TOP_RUN)/layout/final.def \
	  --block-def $(TILE_RUN)/layout/final.def --block tfo_tile \
	  --top-power $(TOP_RUN)/power/instances.tsv \
	  --block-power $(TILE_RUN)/power/instances.tsv \
	  --limits signoff/$(TOP_LEVEL).limits.toml --lef $(filter-out %/tfo_tile.lef,$(SC_LEF)) --out $(IR_OUT)
	@status=0; \
	for net in VDD VSS; do \
	  $(PYTHON) flow/lib/ir_report.py sources --toml $(IR_BUMPS) --net $$net \
	    --volts $$([ $$net = VDD ] && echo $(IR_VOLTS) || echo 0) --out $(IR_OUT)/$$net.sources || status=1; \
	done; \
	for net in VDD VSS; do \
	  IR_DIR=$(IR_OUT) IR_NET=$$net IR_VOLTS=$(IR_VOLTS) IR_SOURCES=$(IR_OUT)/$$net.sources \
	  IR_RC_FILE=$(IR_RC_FILE) $(PNR_RUN) flow/lib/combined_ir.tcl > $(IR_OUT)/$$net.log 2>&1 & \
	done; \
	wait; \
	grep -h -E '^(FAIL|combined ir):' $(IR_OUT)/VDD.log $(IR_OUT)/VSS.log || true; \
	$(PYTHON) flow/lib/ir_report.py report --dir $(IR_OUT) --volts $(IR_VOLTS) --limit $(IR_LIMIT) \
	  --map-dir $(IR_OUT) || status=1; \
	exit $$status

# ---------------------------------------------------------------------
# IR hot spots, drop at a scaled power and the tile's strap ECO
# ---------------------------------------------------------------------
# A hot spot is a group of cells at or above a fixed share of the worst
# combined drop. HOT_SPOT_THRESHOLD takes 'auto' (0.8 of each rail's
# worst) or the threshold.txt of an earlier run, so that the threshold
# of the frozen design is applied again after an ECO.
IR_EXTRAS = hot-spots combined-ir-scaled combined-ir-eco ir-levels

.PHONY: $(addsuffix -top,$(IR_EXTRAS)) $(addprefix top-,$(IR_EXTRAS)) eco-ir-tile tile-eco-ir
$(addsuffix -top,$(IR_EXTRAS)):
	@$(MAKE) --no-print-directory BLOCK=tfo_top top-$(@:-top=)

eco-ir-tile:
	@$(MAKE) --no-print-directory BLOCK=tfo_tile tile-eco-ir

HOT_SPOT_THRESHOLD ?= auto
HOT_SPOT_OUT       ?= $(IR_OUT)/hot_spots
IR_BLOCK_DEF       ?= $(TILE_RUN)/layout/final.def
IR_POWER_SCALE     ?= 1.25
IR_SCALED_LIMIT     = 3.0
IR_SCALED_OUT      ?= $(TOP_DIR)/combined_ir_scaled
IR_ECO_DEF         ?= build/tfo_tile/eco_ir/tfo_tile.def
IR_ECO_OUT         ?= $(TOP_DIR)/combined_ir_eco
IR_LEVELS_OUT      ?= $(IR_OUT)/levels
# Each level's share of the drop budget (TFO Estimator Specification,
# section 10.2)
IR_BLOCK_SHARE      = 0.6
IR_ABOVE_SHARE      = 1.8

# One combined analysis: output folder, block DEF, power scale, limit
define combined_ir_run
	@mkdir -p $(1)
	$(PYTHON) flow/lib/flat_grid.py --top-def $(TOP_RUN)/layout/final.def \
	  --block-def $(2) --block tfo_tile --power-scale $(3) \
	  --top-power $(TOP_RUN)/power/instances.tsv \
	  --block-power $(TILE_RUN)/power/instances.tsv \
	  --limits signoff/$(TOP_LEVEL).limits.toml --lef $(filter-out %/tfo_tile.lef,$(SC_LEF)) --out $(1)
	@status=0; \
	for net in VDD VSS; do \
	  $(PYTHON) flow/lib/ir_report.py sources --toml $(IR_BUMPS) --net $$net \
	    --volts $$([ $$net = VDD ] && echo $(IR_VOLTS) || echo 0) --out $(1)/$$net.sources || status=1; \
	done; \
	for net in VDD VSS; do \
	  IR_DIR=$(1) IR_NET=$$net IR_VOLTS=$(IR_VOLTS) IR_SOURCES=$(1)/$$net.sources \
	  IR_RC_FILE=$(IR_RC_FILE) $(PNR_RUN) flow/lib/combined_ir.tcl > $(1)/$$net.log 2>&1 & \
	done; \
	wait; \
	grep -h -E '^(FAIL|combined ir):' $(1)/VDD.log $(1)/VSS.log || true; \
	$(PYTHON) flow/lib/ir_report.py report --dir $(1) --volts $(IR_VOLTS) --limit $(4) \
	  --map-dir $(1) || status=1; \
	exit $$status
endef

top-combined-ir-scaled:
	$(call combined_ir_run,$(IR_SCALED_OUT),$(IR_BLOCK_DEF),$(IR_POWER_SCALE),$(IR_SCALED_LIMIT))

top-combined-ir-eco:
	$(call combined_ir_run,$(IR_ECO_OUT),$(IR_ECO_DEF),1.0,$(IR_LIMIT))

top-hot-spots:
	$(PYTHON) flow/lib/hot_spots.py --dir $(IR_OUT) --top-def $(TOP_RUN)/layout/final.def \
	  --block-def $(IR_BLOCK_DEF) --lef $(filter-out %/tfo_tile.lef,$(SC_LEF)) \
	  --bumps $(IR_BUMPS) --volts $(IR_VOLTS) --threshold $(HOT_SPOT_THRESHOLD) --out $(HOT_SPOT_OUT)

top-ir-levels:
	$(PYTHON) flow/lib/ir_report.py levels --dir $(IR_OUT) --block-ir $(TILE_RUN)/ir \
	  --block-def $(IR_BLOCK_DEF) --volts $(IR_VOLTS) --block-limit $(IR_BLOCK_SHARE) \
	  --above-limit $(IR_ABOVE_SHARE) --out $(IR_LEVELS_OUT)

# The routed tile is read from final/ and never written there. Without
# a hot-spot table (ECO_IR_SPOTS empty), the places come from the
# tile's own drop in its last whole sign-off run: cells at or above
# ECO_IR_SPOT_FRACTION of each rail's worst, grouped within 3 um.
ECO_IR_INPUT  ?= $(FINAL).odb
ECO_IR_OUTPUT ?= build/tfo_tile/eco_ir
ECO_IR_SPOTS  ?=
ECO_IR_TILE_IR ?= $(TILE_RUN)/ir
ECO_IR_SPOT_FRACTION ?= 0.8
ECO_IR_KEEP_CLOCKS ?= 0
ECO_IR_TABLE   = $(or $(ECO_IR_SPOTS),$(ECO_IR_OUTPUT)/tile_spots.tsv)

# Reports go to the ECO's own folder, so RESULTS_DIR is moved there
tile-eco-ir:
	@mkdir -p $(ECO_IR_OUTPUT)
	$(if $(ECO_IR_SPOTS),,$(PYTHON) flow/tfo_tile/eco/tile_spots.py --ir $(ECO_IR_TILE_IR) --volts $(IR_VOLTS) \
	  --fraction $(ECO_IR_SPOT_FRACTION) --out $(ECO_IR_TABLE))
	ECO_IR_INPUT=$(ECO_IR_INPUT) ECO_IR_OUTPUT=$(ECO_IR_OUTPUT) ECO_IR_SPOTS="$(ECO_IR_TABLE)" \
	ECO_IR_KEEP_CLOCKS=$(ECO_IR_KEEP_CLOCKS) RESULTS_DIR=$(abspath $(ECO_IR_OUTPUT)) \
	  $(PNR_RUN) flow/tfo_tile/eco/eco_ir.tcl > $(ECO_IR_OUTPUT)/eco_ir.log 2>&1 || { tail -n 20 $(ECO_IR_OUTPUT)/eco_ir.log; exit 1; }
	@grep -E '^(FAIL|eco ir):' $(ECO_IR_OUTPUT)/eco_ir.log

# ---------------------------------------------------------------------
# GDS and views of the strapped tile
# ---------------------------------------------------------------------
# Built from the ECO's own results alone, never from a layout stage, so
# that the tile under sign-off is not routed again.
.PHONY: eco-ir-gds-tile eco-ir-views-tile tile-eco-ir-gds tile-eco-ir-views
eco-ir-gds-tile eco-ir-views-tile:
	@$(MAKE) --no-print-directory BLOCK=tfo_tile tile-$(@:-tile=)

ifneq ($(filter tfo_tile tfo_tile_fast,$(BLOCK)),)

ECO_IR_DESIGN := $(ECO_IR_OUTPUT)/tfo_tile
ECO_IR_VIEWS  := $(ECO_IR_OUTPUT)/views/tfo_tile

tile-eco-ir-gds: $(ECO_IR_DESIGN).gds
# The corners are set by config.mk, which is read after this file
tile-eco-ir-views:
	@$(MAKE) --no-print-directory BLOCK=$(BLOCK) $(ECO_IR_VIEWS).lef \
	  $(foreach corner,$(VIEW_CORNERS),$(ECO_IR_VIEWS)_$(corner).lib)

$(ECO_IR_DESIGN).gds: $(ECO_IR_DESIGN).def
	$(KLAYOUT_PYTHON) flow/lib/gds.py --def $< --lef $(TECH_LEF) $(SC_LEF) --cells $(CELL_GDS) --out $@ \
	  > $(ECO_IR_OUTPUT)/gds.log 2>&1 || { tail -n 20 $(ECO_IR_OUTPUT)/gds.log; exit 1; }
	@tail -n 1 $(ECO_IR_OUTPUT)/gds.log

$(ECO_IR_VIEWS).lef: $(ECO_IR_DESIGN).odb
	@mkdir -p $(@D)
	env VIEW=lef ECO_IR_OUTPUT=$(ECO_IR_OUTPUT) RESULTS_DIR=$(abspath $(ECO_IR_OUTPUT)) \
	  $(PNR_RUN) flow/tfo_tile/eco/views_eco.tcl > $(ECO_IR_OUTPUT)/views_lef.log 2>&1 \
	  || { tail -n 20 $(ECO_IR_OUTPUT)/views_lef.log; exit 1; }

$(ECO_IR_VIEWS)_%.lib: $(ECO_IR_DESIGN).odb $(ECO_IR_DESIGN).spef
	@mkdir -p $(@D)
	env VIEW=$* ECO_IR_OUTPUT=$(ECO_IR_OUTPUT) RESULTS_DIR=$(abspath $(ECO_IR_OUTPUT)) \
	  $(PNR_RUN) flow/tfo_tile/eco/views_eco.tcl > $(ECO_IR_OUTPUT)/views_$*.log 2>&1 \
	  || { tail -n 20 $(ECO_IR_OUTPUT)/views_$*.log; exit 1; }

endif

# ---------------------------------------------------------------------
# Clock-cell spreading of the strapped tile
# ---------------------------------------------------------------------
include flow/tfo_tile/eco/spread.mk

# ---------------------------------------------------------------------
# Supply straps and vias of the top over the final tile
# ---------------------------------------------------------------------
include flow/tfo_top/eco/eco.mk

# ---------------------------------------------------------------------
# ECO stages of the 1.2 GHz grade
# ---------------------------------------------------------------------
include flow/eco_fast.mk
