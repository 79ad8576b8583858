# ============================================================================
# handoff.mk  Hand-off folder of both levels, before and after the ECO
# ============================================================================

.PHONY: handoff

# ============================================================================
# Levels and runs
# ============================================================================

HANDOFF_LEVELS := pfom_corr pfom pfom_corr_eco pfom_eco

HANDOFF_RUN_pfom_corr     := corr-route-12
HANDOFF_RUN_pfom          := top-route-19
HANDOFF_RUN_pfom_corr_eco := corr-eco-26
HANDOFF_RUN_pfom_eco      := top-eco-7

# The view sessions of the top are small
HANDOFF_THREADS := 2

# Cell of the partition inside the top
HANDOFF_PARTITION := pfom_corr

# ============================================================================
# Sources of each level
# ============================================================================

# A partition level hands off its own views (VIEWS). A top level has none:
# its views are written from the database in NETLIST, timed with the
# partition views in BLOCK. The GDS comes from LAYOUT, the netlist and
# SPEF from NETLIST.
HANDOFF_DESIGN_pfom_corr      := pfom_corr
HANDOFF_LAYOUT_pfom_corr      := build/pfom_corr
HANDOFF_NETLIST_pfom_corr     := build/pfom_corr
HANDOFF_VIEWS_pfom_corr       := build/pfom_corr/views
HANDOFF_SDC_pfom_corr         := constraints/pfom_corr.func.sdc constraints/pfom_corr.shift.sdc

HANDOFF_DESIGN_pfom           := pfom
HANDOFF_LAYOUT_pfom           := build/pfom
HANDOFF_NETLIST_pfom          := build/pfom
HANDOFF_BLOCK_pfom            := build/pfom_corr/views
HANDOFF_SDC_pfom              := constraints/pfom.func.sdc constraints/pfom.shift.sdc

HANDOFF_DESIGN_pfom_corr_eco  := pfom_corr
HANDOFF_LAYOUT_pfom_corr_eco  := build/pfom_corr_eco
HANDOFF_NETLIST_pfom_corr_eco := build/pfom_corr_eco
HANDOFF_VIEWS_pfom_corr_eco   := build/pfom_corr_eco/views
HANDOFF_SDC_pfom_corr_eco     := constraints/pfom_corr.func.sdc constraints/pfom_corr.shift.sdc

# The top is unchanged by the ECO: its netlist and SPEF are the frozen
# top's, its GDS holds the ECO partition's layout. Its constraints of both
# modes are read with SDC_EXTRA after them, which times the partitions'
# rt_flag_o.
HANDOFF_DESIGN_pfom_eco       := pfom
HANDOFF_LAYOUT_pfom_eco       := build/pfom_eco
HANDOFF_NETLIST_pfom_eco      := build/pfom
HANDOFF_BLOCK_pfom_eco        := build/pfom_corr_eco/views
HANDOFF_SDC_pfom_eco          := constraints/pfom.func.sdc constraints/pfom.shift.sdc
HANDOFF_SDC_EXTRA_pfom_eco    := constraints/pfom_eco.sdc

# ============================================================================
# Target
# ============================================================================

HANDOFF_ITEMS := RUN DESIGN LAYOUT NETLIST VIEWS BLOCK SDC SDC_EXTRA

handoff:
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach item,$(HANDOFF_ITEMS),HANDOFF_$(item)_$(level)='$(HANDOFF_$(item)_$(level))')) \
	HANDOFF_LEVELS='$(HANDOFF_LEVELS)' HANDOFF_PARTITION=$(HANDOFF_PARTITION) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	flow/handoff.sh
