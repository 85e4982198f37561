# =====================================================================
# Makefile
# Build and check targets of the TFO estimator
# =====================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

PYTHON                ?= python3
PICTURE               ?= openroad
KLAYOUT_PYTHON        ?= $(or $(PYTHON_EXE),python3)
export PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
export SDC_HELPER_DIR ?= /opt/signoff

# ---------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------
TILE_STAGES = synth floorplan place ci picture cts route gds views clock-slew eco equiv final-picture

.PHONY: $(addsuffix -tile,$(TILE_STAGES)) $(addsuffix -tile-fast,$(TILE_STAGES))
$(addsuffix -tile,$(TILE_STAGES)):
	@$(MAKE) --no-print-directory BLOCK=tfo_tile $(@:-tile=)

# The 1.2 GHz grade, built in build/tfo_tile_fast
$(addsuffix -tile-fast,$(TILE_STAGES)):
	@$(MAKE) --no-print-directory BLOCK=tfo_tile_fast $(@:-tile-fast=)

-include flow/tfo_top/top.mk
include flow/handoff.mk
include ci.mk
include tools/verify.mk

# ---------------------------------------------------------------------
# Stages of one block
# ---------------------------------------------------------------------
ifdef BLOCK

include flow/$(BLOCK)/config.mk

# A grade runs the stage scripts of the release level that its settings
# include, from SCRIPT_DIR. The settings files read are all hashed.
SCRIPT_DIR      ?= flow/$(BLOCK)
BLOCK_SETTINGS  := $(filter flow/%/config.mk,$(MAKEFILE_LIST))
export RTL_DEFINES

# The views and layout of a block that this level places are built by
# the block's own make when they are missing (PLACED_BLOCK and
# PLACED_FILES, set by such a level); once there, their content is
# hashed like any input.
ifneq ($(strip $(PLACED_FILES)),)
$(PLACED_FILES):
	$(MAKE) --no-print-directory BLOCK=$(PLACED_BLOCK) VIEW_INPUTS= PLACED_FILES= views gds
endif

BLOCK_DIR          := build/$(BLOCK)
STAMP_DIR          := $(BLOCK_DIR)/stamps
LOG_DIR            := $(BLOCK_DIR)/logs
export RESULTS_DIR := $(abspath $(BLOCK_DIR))
export SYNTH_DIR   := $(RESULTS_DIR)

include tools/equiv.mk

# The shared scripts that the stage scripts source
FLOW_LIB    := $(addprefix flow/lib/,setup.tcl pins.tcl scan.tcl report.tcl pin_constants.tcl)
FLOW_HOOKS  := $(sort $(wildcard tools/hooks/*.tcl))
# Every layout stage hashes the block's settings files and all of its
# scripts, since the scripts source one another, and the views of the
# blocks that it places (VIEW_INPUTS, set by a level that has any).
BLOCK_FILES := $(BLOCK_SETTINGS) $(sort $(wildcard $(SCRIPT_DIR)/*.tcl)) \
               $(SHIFT_SDC_FILE) $(MBIST_SDC_FILE) $(VIEW_INPUTS)
LAYOUT_VARS := DESIGN_NAME PLATFORM_DIR TECH_LEF SC_LEF LIB_FILES DONT_USE_CELLS \
               MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPAIR_DESIGN_ARGS
FLOOR_VARS  := SCAN_AREA_FACTOR TREE_AREA_FACTOR CORE_UTILIZATION CORE_ASPECT_RATIO \
               CORE_MARGIN PLACE_SITE TAP_CELL_NAME TAP_DISTANCE PIN_EDGE PIN_LAYER \
               PIN_SPAN SCAN_FLOP_CELL
PLACE_VARS  := PLACE_DENSITY SCAN_CHAINS SCAN_CHAIN_MAX SCAN_TAIL_EXCLUDE
CTS_VARS    := CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE \
               CTS_CLUSTER_DIAMETER CTS_ARGS SETUP_MARGIN HOLD_MARGIN
ROUTE_VARS  := FILL_CELLS PHYSICAL_CELLS RCX_RULES SETUP_MARGIN HOLD_MARGIN

values   = $(foreach name,$(1),$(name)=$($(name)))
timed    = $(if $(CPUS),taskset -c $(CPUS)) /usr/bin/time -f '%e s, %M kB' -o $(LOG_DIR)/$(1).time
logged   = > $(LOG_DIR)/$(1).log 2>&1 || { tail -n 20 $(LOG_DIR)/$(1).log; exit 1; }

# A stamp holds the hash of a stage's inputs and is rewritten only when
# that hash changes, so a stage reruns on new content, never on new dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

.PHONY: synth floorplan place ci picture final-picture cts route gds views clock-slew eco FORCE
FINAL      := $(BLOCK_DIR)/final/$(DESIGN_NAME)
VIEWS      := $(BLOCK_DIR)/views/$(DESIGN_NAME)

synth:     $(BLOCK_DIR)/synth.v
floorplan: $(BLOCK_DIR)/floorplan.odb
place:     $(BLOCK_DIR)/placed.odb
picture:       $(BLOCK_DIR)/placed.png
final-picture: $(BLOCK_DIR)/final.png
cts:       $(BLOCK_DIR)/cts.odb
route:     $(FINAL).odb
gds:       $(FINAL).gds
views:     $(VIEWS).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)_$(corner).lib)

# Synthesis
$(STAMP_DIR)/synth: $(VIEW_INPUTS) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(BLOCK_SETTINGS) $(VIEW_INPUTS),$(SYNTH_VERSION) $(call values,DESIGN_NAME RTL_DEFINES LIB_FILES TECH_LEF SC_LEF DONT_USE_CELLS SYNTH_DONT_USE SYNTH_EFFORT))

$(BLOCK_DIR)/synth.v: $(STAMP_DIR)/synth
	@mkdir -p $(LOG_DIR) $(BLOCK_DIR)/stages
	$(call timed,synth) $(SYNTH_RUN) $(call logged,synth)

# Floorplan, scan swap, grid and pins
$(STAMP_DIR)/floorplan: $(BLOCK_DIR)/synth.v FORCE
	$(call stamp,$(BLOCK_DIR)/synth.v $(SDC_FILE) $(PIN_ORDER_FILE) $(FLOW_LIB) $(FLOW_HOOKS) $(BLOCK_FILES),$(PNR_VERSION) $(call values,$(LAYOUT_VARS) $(FLOOR_VARS)))

$(BLOCK_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan
	@mkdir -p $(LOG_DIR)
	$(call timed,floorplan) $(PNR_RUN) $(SCRIPT_DIR)/floorplan.tcl $(call logged,floorplan)

# Placement, scan stitching and design repair
$(STAMP_DIR)/place: $(BLOCK_DIR)/floorplan.odb FORCE
	$(call stamp,$(BLOCK_DIR)/floorplan.odb $(SDC_FILE) $(FLOW_LIB) $(FLOW_HOOKS) $(BLOCK_FILES),$(PNR_VERSION) $(call values,$(LAYOUT_VARS) $(PLACE_VARS)))

$(BLOCK_DIR)/placed.odb: $(STAMP_DIR)/place
	@mkdir -p $(LOG_DIR)
	$(call timed,place) $(PNR_RUN) $(SCRIPT_DIR)/place.tcl $(call logged,place)
	@grep -A4 '^Slack,' $(BLOCK_DIR)/reports/place_summary.txt || true

# Clock tree, repair at the slow and fast corners, legal placement
$(STAMP_DIR)/cts: $(BLOCK_DIR)/placed.odb FORCE
	$(call stamp,$(BLOCK_DIR)/placed.odb $(SDC_FILE) $(FLOW_LIB) $(FLOW_HOOKS) $(BLOCK_FILES),$(PNR_VERSION) $(call values,$(LAYOUT_VARS) $(CTS_VARS)))

$(BLOCK_DIR)/cts.odb: $(STAMP_DIR)/cts
	@mkdir -p $(LOG_DIR)
	$(call timed,cts) $(PNR_RUN) $(SCRIPT_DIR)/cts.tcl $(call logged,cts)
	@grep -A4 '^Slack,' $(BLOCK_DIR)/reports/cts_summary.txt || true

# Global and detailed routing, fill and the final netlist
$(STAMP_DIR)/route: $(BLOCK_DIR)/cts.odb FORCE
	$(call stamp,$(BLOCK_DIR)/cts.odb $(SDC_FILE) $(FLOW_LIB) $(FLOW_HOOKS) $(BLOCK_FILES),$(PNR_VERSION) $(call values,$(LAYOUT_VARS) $(ROUTE_VARS)))

$(FINAL).odb: $(STAMP_DIR)/route
	@mkdir -p $(LOG_DIR) $(@D)
	$(call timed,route) $(PNR_ROUTE_RUN) $(SCRIPT_DIR)/route.tcl $(call logged,route)
	@grep -A4 '^Slack,' $(BLOCK_DIR)/reports/final_summary.txt || true

# GDS from the final DEF and the kit's cell layouts
$(FINAL).gds: $(FINAL).odb flow/lib/gds.py
	$(call timed,gds) $(KLAYOUT_PYTHON) flow/lib/gds.py --def $(FINAL).def \
	  --lef $(TECH_LEF) $(SC_LEF) --cells $(CELL_GDS) --out $@ $(call logged,gds)

# Abstract and timing views for the level above, each in a session of its own
$(VIEWS).lef: $(FINAL).odb $(SCRIPT_DIR)/views.tcl
	@mkdir -p $(@D)
	$(call timed,views_lef) env VIEW=lef $(PNR_RUN) $(SCRIPT_DIR)/views.tcl $(call logged,views_lef)

$(VIEWS)_%.lib: $(FINAL).odb $(SCRIPT_DIR)/views.tcl $(SDC_FILE)
	@mkdir -p $(@D)
	$(call timed,views_$*) env VIEW=$* $(PNR_RUN) $(SCRIPT_DIR)/views.tcl $(call logged,views_$*)

# Slew at every pin of the clock tree, each mode at every corner
clock-slew: $(FINAL).odb
	@$(MAKE) --no-print-directory clock-slew-check

# The check alone, with CHECK_DB naming an ECO's database and
# SLEW_LOG_DIR its own log folder if needed
SLEW_LOG_DIR ?= $(LOG_DIR)
.PHONY: clock-slew-check
clock-slew-check:
	@mkdir -p $(SLEW_LOG_DIR)
	@status=0; \
	for sdc in $(SDC_FILE) $(SHIFT_SDC_FILE) $(MBIST_SDC_FILE); do \
	  mode=$$(basename $$sdc .sdc); mode=$${mode##*.}; \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(SLEW_LOG_DIR)/clock_slew_$${mode}_$$corner.log; \
	    CHECK_SDC=$$sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      $(PNR_RUN) flow/lib/clock_slew.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(FAIL|clock slew):' $$log || { echo "clock slew: no verdict in $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Scripted repair on the routed layout
eco: $(FINAL).odb
	@mkdir -p $(LOG_DIR) $(BLOCK_DIR)/eco
	$(call timed,eco) $(PNR_ROUTE_RUN) $(SCRIPT_DIR)/eco.tcl $(call logged,eco)
	@grep -A4 '^Slack,' $(BLOCK_DIR)/reports/eco_summary.txt || true

# Floorplan and scan targets of the placed block; the top has a script of
# its own, set in its make include
FLOORPLAN_CHECK ?= $(PYTHON) flow/check_floorplan.py --level $(DESIGN_NAME) --def $(BLOCK_DIR)/placed.def

# Checks held on every landing, in each mode's constraints
ci: $(BLOCK_DIR)/placed.odb
	@status=0; \
	for sdc in $(SDC_FILE) $(SHIFT_SDC_FILE) $(MBIST_SDC_FILE); do \
	  log=$(LOG_DIR)/checks_$$(basename $$sdc .sdc).log; \
	  CHECK_SDC=$$sdc $(PNR_RUN) flow/lib/checks.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(FAIL|checks):' $$log || { echo "checks: no verdict in $$log"; status=1; }; \
	done; \
	$(FLOORPLAN_CHECK) || status=1; \
	exit $$status

# Picture of the placed block
$(BLOCK_DIR)/placed.png: $(BLOCK_DIR)/placed.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -no_splash -exit flow/lib/picture.tcl $(call logged,picture)

# Picture of the routed block
$(BLOCK_DIR)/final.png: $(FINAL).odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final $(PICTURE) -no_init -no_splash -exit flow/lib/picture.tcl $(call logged,final_picture)

endif
