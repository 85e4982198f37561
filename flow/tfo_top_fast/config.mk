# =====================================================================
# config.mk
# Settings of tfo_top in the 1.2 GHz grade
# =====================================================================

# The tiles placed are the grade's own, so their views and GDS come from
# its tile build. The release settings read these names first.
TILE_VIEW_DIR              ?= build/tfo_tile_fast/views
export TILE_GDS            ?= build/tfo_tile_fast/final/tfo_tile.gds
export CTS_CLUSTER_SIZE    ?= 24

include flow/tfo_top/config.mk

SCRIPT_DIR                  = flow/tfo_top
PLACED_BLOCK                = tfo_tile_fast

# ---------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------
export RTL_DEFINES          = TFO_GRADE_FAST=1
export SDC_FILE             = constraints/tfo_top_fast.func.sdc
export SHIFT_SDC_FILE       = constraints/tfo_top_fast.shift.sdc
export MBIST_SDC_FILE       = constraints/tfo_top_fast.mbist.sdc

# ---------------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------------
# The array follows the grade's die, so its feed points have a file of
# their own, signoff/tfo_top_fast.bumps.toml.
BUMPS_TARGET                = bumps-top-fast
