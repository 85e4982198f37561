# =====================================================================
# top.mk
# Stage targets of tfo_top, included by the root Makefile
# =====================================================================

TOP_STAGES = synth floorplan place ci
TOP_EXTRAS = picture bumps check

.PHONY: $(addsuffix -top,$(TOP_STAGES) $(TOP_EXTRAS))
$(addsuffix -top,$(TOP_STAGES)):
	@$(MAKE) --no-print-directory BLOCK=tfo_top $(@:-top=)

$(addsuffix -top,$(TOP_EXTRAS)):
	@$(MAKE) --no-print-directory BLOCK=tfo_top top-$(@:-top=)

# ---------------------------------------------------------------------
# Picture, bumps and floorplan check
# ---------------------------------------------------------------------
# These rules run inside the block's own make, where config.mk has set
# the views and the results folder.
ifeq ($(BLOCK),tfo_top)

TOP_DIR := build/tfo_top

.PHONY: top-picture top-bumps top-check
top-picture: $(TOP_DIR)/placed.odb
	QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -no_splash -exit flow/tfo_top/picture.tcl \
	  > $(TOP_DIR)/logs/top_picture.log 2>&1

top-bumps: $(TOP_DIR)/floorplan.odb
	$(PICTURE) -no_init -no_splash -exit -python flow/tfo_top/bumps.py --def $(TOP_DIR)/floorplan.def \
	  --toml signoff/tfo_top.bumps.toml --picture $(TOP_DIR)/bumps.png \
	  > $(TOP_DIR)/logs/top_bumps.log 2>&1

top-check: $(TOP_DIR)/placed.odb
	$(PICTURE) -no_init -no_splash -exit -python flow/tfo_top/check_top_floorplan.py \
	  --def $(TOP_DIR)/placed.def

endif
