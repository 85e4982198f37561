# =====================================================================
# config.mk
# Synthesis and layout settings of tfo_tile
# =====================================================================

export DESIGN_NAME       = tfo_tile
export RTL_FILES         = rtl/common/tfo_pkg.sv \
                           $(filter-out %/tfo_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                           $(sort $(wildcard rtl/tile/*.sv))
export SDC_FILE          = constraints/tfo_tile.func.sdc
export SHIFT_SDC_FILE    = constraints/tfo_tile.shift.sdc

# ---------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------
LIB_DIR                  = $(PLATFORM_DIR)/lib/NLDM
VT_TAGS                  = RVT LVT SLVT

export TECH_LEF          = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF            = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

corner_libs              = $(foreach vt,$(VT_TAGS), \
                             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export LIB_FILES         = $(call corner_libs,SS)
export LIB_FILES_SS      = $(LIB_FILES)
export LIB_FILES_TT      = $(call corner_libs,TT)
export LIB_FILES_FF      = $(call corner_libs,FF)

# Flip-flops without a scan twin, latches and the narrow cells that
# crowd pin access stay out everywhere. Scan flops come only from the
# scan swap.
export DONT_USE_CELLS    = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* \
                           DFFASRHQNx1_* DHLx* DLLx*
export SYNTH_DONT_USE    = SDF*

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------
# The tree and repair allowance is corrected from the first routed tile,
# which came out at 54.2% with 1.15: 1.15 x 54.2 / 58 gives 1.075.
export SCAN_AREA_FACTOR  = 1.07
export TREE_AREA_FACTOR  = 1.075
export CORE_UTILIZATION  = 58
export CORE_ASPECT_RATIO = 0.5
# Four rows of margin keep the signal pins clear of the grid's straps
export CORE_MARGIN       = 1.08
export PLACE_SITE        = asap7sc7p5t
export TAP_CELL_NAME     = TAPCELL_ASAP7_75t_R
# Taps alternate between rows, so no cell is over 25 um from one
export TAP_DISTANCE      = 25

export PIN_ORDER_FILE    = floorplan/tile_pin_order.txt
export PIN_EDGE          = bottom
export PIN_LAYER         = M5
# Pins take the middle half of the edge, nearest the spine stage
export PIN_SPAN          = 0.5

# Cell pins and rails fill M1, so signal routes begin on M2, and M7 and
# above belong to the top level
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
export SCAN_FLOP_CELL    = SDFHx1
export SCAN_CHAINS       = 3
export SCAN_CHAIN_MAX    = 2000
# First stage of the synchronizers, which no chain may end on
export SCAN_TAIL_EXCLUDE = *stage1*

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
export PLACE_DENSITY     = 0.62

# ---------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------
export CLOCK_SLEW_LIMIT     = 60
export CLOCK_WIRE_LAYER     = M5
export CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 20
export SETUP_MARGIN         = 10
export HOLD_MARGIN          = 10

# The top straps each instance's tile_id and holds scan_en low outside
# shift. In mbist it holds the functional logic in reset, so the spine
# drives rst_n and its reset broadcast strobes low. Each set is timed and
# repaired on its own as well (flow/lib/pin_constants.tcl), with a wider
# margin, since those paths lost up to 15 ps from global to detailed
# routes where the rest gained.
export PIN_CONSTANT_MARGIN  = 30
MBIST_HELD_VALUES           = rst_n=0,bc_valid=0,bc_first=0,bc_last=0,bc_chip_valid=0,bc_param_valid=0,bc_unload=0
export PIN_CONSTANT_SETS    = $(foreach id,0 1 2 3 4 5 6 7,func_$(id):tile_id=$(id),scan_en=0 \
                                mbist_$(id):tile_id=$(id),scan_en=0,$(MBIST_HELD_VALUES))

# ---------------------------------------------------------------------
# Routing and fill
# ---------------------------------------------------------------------
# Each threshold flavour needs its own fill, which keeps its implant whole
FILL_MASTERS                = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS           = $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))
# Cells without logic, which the final netlist leaves out
export PHYSICAL_CELLS       = $(FILL_CELLS) $(TAP_CELL_NAME)
export RCX_RULES            = $(PLATFORM_DIR)/rcx_patterns.rules
export CELL_GDS             = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------
export VIEW_CORNERS         = ss tt ff

# ---------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------
# Parasitics of the last whole sign-off run, one file for each corner
export ECO_SPEF_DIR         = build/signoff/tfo_tile/parasitics
