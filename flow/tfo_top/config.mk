# =====================================================================
# config.mk
# Synthesis and layout settings of tfo_top
# =====================================================================

export DESIGN_NAME       = tfo_top
export RTL_FILES         = rtl/common/tfo_pkg.sv \
                           $(filter-out %/tfo_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                           $(sort $(wildcard rtl/top/*.sv))
export SDC_FILE          = constraints/tfo_top.func.sdc
export SHIFT_SDC_FILE    = constraints/tfo_top.shift.sdc
export MBIST_SDC_FILE    = constraints/tfo_top.mbist.sdc

# ---------------------------------------------------------------------
# Tile views
# ---------------------------------------------------------------------
# The tiles are hardened blocks, timed here by their Liberty views. The
# tile flow writes these files, and a run may point them elsewhere.
TILE_VIEW_DIR           ?= build/tfo_tile/views
export TILE_LEF         ?= $(TILE_VIEW_DIR)/tfo_tile.lef
export TILE_LIB_SS      ?= $(TILE_VIEW_DIR)/tfo_tile_ss.lib
export TILE_LIB_TT      ?= $(TILE_VIEW_DIR)/tfo_tile_tt.lib
export TILE_LIB_FF      ?= $(TILE_VIEW_DIR)/tfo_tile_ff.lib
# The tile's views, whose content every stage of the top hashes
VIEW_INPUTS              = $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF)

# ---------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------
LIB_DIR                  = $(PLATFORM_DIR)/lib/NLDM
VT_TAGS                  = RVT LVT SLVT

# Macros come last, because the first library sets the time unit.
export TECH_LEF          = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF            = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                           $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                           $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                           $(abspath $(TILE_LEF))

corner_libs              = $(foreach vt,$(VT_TAGS), \
                             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                           $(LIB_DIR)/fakeram7_2048x39.lib \
                           $(LIB_DIR)/fakeram_256x128.lib

# The SRAM views are typical only and serve every corner.
export LIB_FILES         = $(call corner_libs,SS) $(abspath $(TILE_LIB_SS))
export LIB_FILES_SS      = $(LIB_FILES)
export LIB_FILES_TT      = $(call corner_libs,TT) $(abspath $(TILE_LIB_TT))
export LIB_FILES_FF      = $(call corner_libs,FF) $(abspath $(TILE_LIB_FF))

export DONT_USE_CELLS    = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* \
                           DFFASRHQNx1_* DHLx* DLLx*
export SYNTH_DONT_USE    = SDF*

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------
# The outline follows from the macros and the tile array; its margins
# and channels are set in floorplan.tcl.
export PLACE_SITE        = asap7sc7p5t
export TAP_CELL_NAME     = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE      = 25
export MACRO_HALO        = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
# Chains 0 to 23 belong to the tiles and run through them to the ports.
# The top's own flops form chains 24 to 26 on clk and 27 on s_axis_aclk.
export SCAN_FLOP_CELL    = SDFHx1
export SCAN_DOMAINS      = clk:24-26 s_axis_aclk:27
export SCAN_CHAIN_MAX    = 2000
export SCAN_TAIL_EXCLUDE = *stage1*
# Block pins held constant on purpose, which the timing view cannot see
# switching as one: each tile's id is strapped to its place, and scan_en
# is under case analysis in every mode
export TIED_MODEL_PINS   = u_tile_*/tile_id* u_tile_*/scan_en

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
export PLACE_DENSITY     = 0.60

# ---------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------
export CLOCK_SLEW_LIMIT     = 60
export CLOCK_WIRE_LAYER     = M5
# Hand-placed trunk of clk, with no wire between two of its buffers
# longer than the hop (um)
export TRUNK_BUFFER         = BUFx12f_ASAP7_75t_L
export TRUNK_HOP            = 64
export PAD_BUFFER           = BUFx4_ASAP7_75t_L
export RAM_CLOCK_BUFFER     = BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Sinks per leaf cluster. At 24 the west tree of this netlist came out a
# level short, and one net fed 19 leaf buffers and the three west SRAM
# buffers at 62.5 ps; at 20 it keeps the level. The grade keeps 24.
export CTS_CLUSTER_SIZE    ?= 20
export CTS_CLUSTER_DIAMETER = 20
export SETUP_MARGIN         = 10
export HOLD_MARGIN          = 10

# ---------------------------------------------------------------------
# Routing and fill
# ---------------------------------------------------------------------
FILL_MASTERS                = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS           = $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))
export PHYSICAL_CELLS       = $(FILL_CELLS) $(TAP_CELL_NAME)
export RCX_RULES            = $(PLATFORM_DIR)/rcx_patterns.rules
export CELL_GDS             = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export TILE_GDS            ?= build/tfo_tile/final/tfo_tile.gds
# The placed block, whose views and GDS its own make builds when missing
PLACED_BLOCK                = tfo_tile
PLACED_FILES                = $(VIEW_INPUTS) $(TILE_GDS)

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------
export VIEW_CORNERS         = ss tt ff
