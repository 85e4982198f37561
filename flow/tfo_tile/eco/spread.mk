# =====================================================================
# spread.mk
# Clock-cell spreading ECO targets of tfo_tile
# =====================================================================

# The strapped tile is read and never written. The cells to move and the
# cells' power are the committed inputs in floorplan/eco: the clock-tree
# cells at or above SPREAD_FRACTION of either rail's worst over both
# levels with the strapped tile, and the frozen tile's sign-off power.
# spread-cells-tile lists the cells again from a combined IR folder.
SPREAD_INPUT    ?= build/tfo_tile/straps/tfo_tile.odb
SPREAD_OUTPUT   ?= build/tfo_tile/spread
SPREAD_IR       ?= build/tfo_top/combined_ir_straps
SPREAD_FRACTION ?= 0.8
SPREAD_CELLS    ?= floorplan/eco/tfo_tile_clock_cells.tsv
SPREAD_POWER_GZ ?= floorplan/eco/tfo_tile_power.tsv.gz
SPREAD_POWER    ?= $(SPREAD_OUTPUT)/power.tsv

.PHONY: spread-clocks-tile spread-gds-tile spread-views-tile spread-clock-slew-tile spread-cells-tile \
        tile-spread-clocks tile-spread-gds tile-spread-views tile-spread-clock-slew tile-spread-cells
spread-clocks-tile spread-gds-tile spread-views-tile spread-clock-slew-tile spread-cells-tile:
	@$(MAKE) --no-print-directory BLOCK=tfo_tile tile-$(@:-tile=)

tile-spread-cells:
	@mkdir -p $(SPREAD_OUTPUT)
	$(PYTHON) flow/tfo_tile/eco/clock_cells.py --ir $(SPREAD_IR) --def $(SPREAD_INPUT:.odb=.def) \
	  --lef $(SC_LEF) --volts $(IR_VOLTS) --fraction $(SPREAD_FRACTION) --out $(SPREAD_OUTPUT)/clock_cells.tsv

# Reports go to the ECO's own folder, so RESULTS_DIR is moved there
tile-spread-clocks:
	@mkdir -p $(SPREAD_OUTPUT)
	gunzip -c $(SPREAD_POWER_GZ) > $(SPREAD_POWER)
	SPREAD_INPUT=$(SPREAD_INPUT) SPREAD_OUTPUT=$(SPREAD_OUTPUT) SPREAD_CELLS=$(SPREAD_CELLS) \
	SPREAD_POWER=$(SPREAD_POWER) RESULTS_DIR=$(abspath $(SPREAD_OUTPUT)) \
	  $(PNR_RUN) flow/tfo_tile/eco/spread_clocks.tcl > $(SPREAD_OUTPUT)/spread.log 2>&1 \
	  || { tail -n 20 $(SPREAD_OUTPUT)/spread.log; exit 1; }
	@grep -E '^(FAIL|spread|timing|pin constants):' $(SPREAD_OUTPUT)/spread.log

ifneq ($(filter tfo_tile tfo_tile_fast,$(BLOCK)),)

SPREAD_DESIGN := $(SPREAD_OUTPUT)/tfo_tile
SPREAD_VIEWS  := $(SPREAD_OUTPUT)/views/tfo_tile

tile-spread-gds: $(SPREAD_DESIGN).gds
tile-spread-views:
	@$(MAKE) --no-print-directory BLOCK=$(BLOCK) $(SPREAD_VIEWS).lef \
	  $(foreach corner,$(VIEW_CORNERS),$(SPREAD_VIEWS)_$(corner).lib)

$(SPREAD_DESIGN).gds: $(SPREAD_DESIGN).def
	$(KLAYOUT_PYTHON) flow/lib/gds.py --def $< --lef $(TECH_LEF) $(SC_LEF) --cells $(CELL_GDS) --out $@ \
	  > $(SPREAD_OUTPUT)/gds.log 2>&1 || { tail -n 20 $(SPREAD_OUTPUT)/gds.log; exit 1; }
	@tail -n 1 $(SPREAD_OUTPUT)/gds.log

# The view script of the strap ECO serves here, pointed at this folder
$(SPREAD_VIEWS).lef: $(SPREAD_DESIGN).odb
	@mkdir -p $(@D)
	env VIEW=lef ECO_IR_OUTPUT=$(SPREAD_OUTPUT) RESULTS_DIR=$(abspath $(SPREAD_OUTPUT)) \
	  $(PNR_RUN) flow/tfo_tile/eco/views_eco.tcl > $(SPREAD_OUTPUT)/views_lef.log 2>&1 \
	  || { tail -n 20 $(SPREAD_OUTPUT)/views_lef.log; exit 1; }

$(SPREAD_VIEWS)_%.lib: $(SPREAD_DESIGN).odb $(SPREAD_DESIGN).spef
	@mkdir -p $(@D)
	env VIEW=$* ECO_IR_OUTPUT=$(SPREAD_OUTPUT) RESULTS_DIR=$(abspath $(SPREAD_OUTPUT)) \
	  $(PNR_RUN) flow/tfo_tile/eco/views_eco.tcl > $(SPREAD_OUTPUT)/views_$*.log 2>&1 \
	  || { tail -n 20 $(SPREAD_OUTPUT)/views_$*.log; exit 1; }

# The slew script reads final/ under RESULTS_DIR, which here holds a
# link to the spread tile, so that no layout stage is read or rebuilt.
SPREAD_SLEW := $(SPREAD_OUTPUT)/clock_slew

tile-spread-clock-slew: $(SPREAD_DESIGN).odb
	@mkdir -p $(SPREAD_SLEW)/final
	@ln -sf $(abspath $(SPREAD_DESIGN).odb) $(SPREAD_SLEW)/final/tfo_tile.odb
	@status=0; \
	for sdc in $(SDC_FILE) $(SHIFT_SDC_FILE); do \
	  mode=$$(basename $$sdc .sdc); mode=$${mode##*.}; \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(SPREAD_SLEW)/clock_slew_$${mode}_$$corner.log; \
	    CHECK_SDC=$$sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner RESULTS_DIR=$(abspath $(SPREAD_SLEW)) \
	      $(PNR_RUN) flow/lib/clock_slew.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(FAIL|clock slew):' $$log || { echo "clock slew: no verdict in $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

endif

# ---------------------------------------------------------------------
# Power table for the combined analysis
# ---------------------------------------------------------------------
# The combined analysis takes every cell's power from a sign-off run by
# name, and the fill placed again after the move has new names. Fill
# draws no power, so each new fill cell is added to a copy of the
# frozen tile's table at zero, and the top's results are linked.
SPREAD_SIGNOFF    ?= $(SPREAD_OUTPUT)/signoff
SPREAD_TILE_LEVEL ?= tfo_tile
SPREAD_TOP_LEVEL  ?= tfo_top

.PHONY: spread-power-table
spread-power-table: $(SPREAD_OUTPUT)/tfo_tile.def
	@mkdir -p $(SPREAD_SIGNOFF)/$(SPREAD_TILE_LEVEL)/power
	@ln -sfn $(abspath $(SIGNOFF_OUT)/$(SPREAD_TOP_LEVEL)) $(SPREAD_SIGNOFF)/$(SPREAD_TOP_LEVEL)
	awk 'FNR == NR { known[$$1] = 1; print; next } \
	     /^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
	     inside && $$1 == "-" && $$3 ~ /^(FILLER|DECAP)/ && !($$2 in known) { print $$2 "\t" $$3 "\t0.0\t0.0\t0.0\t0.0"; added++ } \
	     END { print "spread: " added + 0 " fill cells added at zero power" > "/dev/stderr" }' \
	  $(SIGNOFF_OUT)/$(SPREAD_TILE_LEVEL)/power/instances.tsv $< > $(SPREAD_SIGNOFF)/$(SPREAD_TILE_LEVEL)/power/instances.tsv
