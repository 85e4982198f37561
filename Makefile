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
export PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
export SDC_HELPER_DIR ?= /opt/signoff

# ---------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------
TILE_STAGES = synth floorplan place ci picture

.PHONY: $(addsuffix -tile,$(TILE_STAGES))
$(addsuffix -tile,$(TILE_STAGES)):
	@$(MAKE) --no-print-directory BLOCK=tfo_tile $(@:-tile=)

-include flow/tfo_top/top.mk

# ---------------------------------------------------------------------
# Stages of one block
# ---------------------------------------------------------------------
ifdef BLOCK

include flow/$(BLOCK)/config.mk

BLOCK_DIR          := build/$(BLOCK)
STAMP_DIR          := $(BLOCK_DIR)/stamps
LOG_DIR            := $(BLOCK_DIR)/logs
export RESULTS_DIR := $(abspath $(BLOCK_DIR))
export SYNTH_DIR   := $(RESULTS_DIR)

FLOW_LIB    := $(addprefix flow/lib/,setup.tcl pins.tcl scan.tcl report.tcl)
FLOW_HOOKS  := $(sort $(wildcard tools/hooks/*.tcl))
LAYOUT_VARS := DESIGN_NAME PLATFORM_DIR TECH_LEF SC_LEF LIB_FILES DONT_USE_CELLS \
               MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPAIR_DESIGN_ARGS
FLOOR_VARS  := SCAN_AREA_FACTOR TREE_AREA_FACTOR CORE_UTILIZATION CORE_ASPECT_RATIO \
               CORE_MARGIN PLACE_SITE TAP_CELL_NAME TAP_DISTANCE PIN_EDGE PIN_LAYER \
               PIN_SPAN SCAN_FLOP_CELL
PLACE_VARS  := PLACE_DENSITY SCAN_CHAINS SCAN_CHAIN_MAX SCAN_TAIL_EXCLUDE

values   = $(foreach name,$(1),$(name)=$($(name)))
timed    = /usr/bin/time -f '%e s, %M kB' -o $(LOG_DIR)/$(1).time
logged   = > $(LOG_DIR)/$(1).log 2>&1 || { tail -n 20 $(LOG_DIR)/$(1).log; exit 1; }

# A stamp holds the hash of a stage's inputs and is rewritten only when
# that hash changes, so a stage reruns on new content, never on new dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

.PHONY: synth floorplan place ci picture FORCE
synth:     $(BLOCK_DIR)/synth.v
floorplan: $(BLOCK_DIR)/floorplan.odb
place:     $(BLOCK_DIR)/placed.odb
picture:   $(BLOCK_DIR)/placed.png

# Synthesis
$(STAMP_DIR)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(call values,DESIGN_NAME LIB_FILES TECH_LEF SC_LEF DONT_USE_CELLS SYNTH_DONT_USE SYNTH_EFFORT))

$(BLOCK_DIR)/synth.v: $(STAMP_DIR)/synth
	@mkdir -p $(LOG_DIR) $(BLOCK_DIR)/stages
	$(call timed,synth) $(SYNTH_RUN) $(call logged,synth)

# Floorplan, scan swap, grid and pins
$(STAMP_DIR)/floorplan: $(BLOCK_DIR)/synth.v FORCE
	$(call stamp,$(BLOCK_DIR)/synth.v $(SDC_FILE) $(PIN_ORDER_FILE) $(FLOW_LIB) $(FLOW_HOOKS) flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/floorplan.tcl,$(PNR_VERSION) $(call values,$(LAYOUT_VARS) $(FLOOR_VARS)))

$(BLOCK_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan
	@mkdir -p $(LOG_DIR)
	$(call timed,floorplan) $(PNR_RUN) flow/$(BLOCK)/floorplan.tcl $(call logged,floorplan)

# Placement, scan stitching and design repair
$(STAMP_DIR)/place: $(BLOCK_DIR)/floorplan.odb FORCE
	$(call stamp,$(BLOCK_DIR)/floorplan.odb $(SDC_FILE) $(FLOW_LIB) $(FLOW_HOOKS) flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/place.tcl,$(PNR_VERSION) $(call values,$(LAYOUT_VARS) $(PLACE_VARS)))

$(BLOCK_DIR)/placed.odb: $(STAMP_DIR)/place
	@mkdir -p $(LOG_DIR)
	$(call timed,place) $(PNR_RUN) flow/$(BLOCK)/place.tcl $(call logged,place)
	@grep -A4 '^Setup at SS' $(BLOCK_DIR)/reports/place_summary.txt || true

# Checks held on every landing, in each mode's constraints
ci: $(BLOCK_DIR)/placed.odb
	@status=0; \
	for sdc in $(SDC_FILE) $(SHIFT_SDC_FILE); do \
	  log=$(LOG_DIR)/checks_$$(basename $$sdc .sdc).log; \
	  CHECK_SDC=$$sdc $(PNR_RUN) flow/lib/checks.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(FAIL|checks):' $$log || { echo "checks: no verdict in $$log"; status=1; }; \
	done; \
	$(PYTHON) flow/check_floorplan.py --level $(BLOCK) --def $(BLOCK_DIR)/placed.def || status=1; \
	exit $$status

# Picture of the placed block
$(BLOCK_DIR)/placed.png: $(BLOCK_DIR)/placed.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -no_splash -exit flow/lib/picture.tcl $(call logged,picture)

endif
