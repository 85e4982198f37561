# =====================================================================
# config.mk
# Settings of tfo_tile in the 1.2 GHz grade
# =====================================================================

# The grade builds the release tile's module from the same RTL files,
# selected by its define, with the release settings and stage scripts
# changed only where listed here.
include flow/tfo_tile/config.mk

SCRIPT_DIR                  = flow/tfo_tile

# ---------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------
export RTL_DEFINES          = TFO_GRADE_FAST=1
export SDC_FILE             = constraints/tfo_tile_fast.func.sdc

# ---------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------
export ECO_SPEF_DIR         = build/signoff/tfo_tile_fast/parasitics
