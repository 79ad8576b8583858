# ============================================================================
# pfom_corr.mk  Correlation partition flow settings
# ============================================================================

DESIGN := pfom_corr

# ============================================================================
# Synthesis
# ============================================================================

RTL_FILES  := rtl/pfom_pkg.sv $(sort $(wildcard rtl/pfom_corr*.sv)) \
              rtl/pfom_sram_1024x64.sv rtl/pfom_clkgate.sv rtl/pfom_rstsync.sv
BLACKBOXES :=
MACROS     := RM_IHPSG13_1P_1024x64_c2_bm_bist
BLOCKS     :=
BLOCK_MACROS :=

# ============================================================================
# Constraints
# ============================================================================

SDC_FUNC  := constraints/pfom_corr.func.sdc
SDC_SHIFT := constraints/pfom_corr.shift.sdc

# ============================================================================
# Floorplan
# ============================================================================

DIE_WIDTH         := 935
CORE_MARGIN_X     := 4.80
CORE_MARGIN_Y     := 3.78
UTILIZATION       := 0.52
UTILIZATION_LIMIT := 0.02
MACRO_HALO        := 10
MAX_HEIGHT        := 1087
SIGNAL_LAYERS     := Metal2-Metal5
PIN_LAYER         := Metal3
SOUTH_PIN_LAYER   := Metal2

# ============================================================================
# Scan
# ============================================================================

SCAN_CHAINS := 8

# ============================================================================
# Power grid
# ============================================================================

RAIL_WIDTH       := 0.44
STRAP_LAYER      := TopMetal1
STRAP_WIDTH      := 2.20
STRAP_PITCH      := 75.60
STRAP_OFFSET     := 13.60
STRAP_SPACING    := 2.00
MACRO_STRAP_WIDTH  := 1.80
MACRO_STRAP_PITCH  := 12.00
MACRO_STRAP_OFFSET := 2.00

# ============================================================================
# Placement
# ============================================================================

PLACE_DENSITY := 0.62

# One site each side, for pin access in the dense lanes
PLACE_PADDING := 1
REPAIR_TNS    := 100

# ============================================================================
# Clock tree and repair
# ============================================================================

CTS_BUFFER_DISTANCE := 100
HOLD_MARGIN         := 0.05

# ============================================================================
# Routing
# ============================================================================

CLOCK_LAYERS := Metal3-Metal5

# Setup margin of the repair on global route parasitics
ROUTE_SETUP_MARGIN := 0.0
OVERFLOW_LIMIT     := 100

# The repair on global route parasitics runs inside an incremental route
ROUTE_REPAIR := incremental

# Detailed route iterations, enough to end clean
DRT_END_ITER := 64

# ============================================================================
# Repair on extracted parasitics
# ============================================================================

# Two rounds left -0.003 ns of setup and -0.004 ns on a broadcast
# feedthrough at sign-off (corr-route-11): a third, with a margin
ECO_ROUNDS       := 3
ECO_SETUP_MARGIN := 0.03
