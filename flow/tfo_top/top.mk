# =====================================================================
# top.mk
# Stage targets of tfo_top, included by the root Makefile
# =====================================================================

TOP_STAGES = synth floorplan place ci cts route clock-slew
TOP_EXTRAS = picture final-picture bumps check gds

.PHONY: $(addsuffix -top,$(TOP_STAGES) $(TOP_EXTRAS))
$(addsuffix -top,$(TOP_STAGES)):
	@$(MAKE) --no-print-directory BLOCK=tfo_top $(@:-top=)

$(addsuffix -top,$(TOP_EXTRAS)):
	@$(MAKE) --no-print-directory BLOCK=tfo_top top-$(@:-top=)

# ---------------------------------------------------------------------
# Picture, bumps, floorplan check and GDS
# ---------------------------------------------------------------------
# These rules run inside the block's own make, where config.mk has set
# the views and the results folder.
ifeq ($(BLOCK),tfo_top)

TOP_DIR := build/tfo_top

.PHONY: top-picture top-final-picture top-bumps top-check top-gds
top-picture: $(TOP_DIR)/placed.odb
	QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -no_splash -exit flow/tfo_top/picture.tcl \
	  > $(TOP_DIR)/logs/top_picture.log 2>&1

top-final-picture: $(TOP_DIR)/final/tfo_top.odb
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final $(PICTURE) -no_init -no_splash -exit flow/tfo_top/picture.tcl \
	  > $(TOP_DIR)/logs/top_final_picture.log 2>&1

top-bumps: $(TOP_DIR)/floorplan.odb
	$(PICTURE) -no_init -no_splash -exit -python flow/tfo_top/bumps.py --def $(TOP_DIR)/floorplan.def \
	  --toml signoff/tfo_top.bumps.toml --picture $(TOP_DIR)/bumps.png \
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
