# ============================================================================
# Makefile  Implementation flow for both levels
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

LEVEL   ?= pfom_corr
THREADS := 4

# Settings come from the level's file alone, never from the environment
# that a calling make exported
LEVEL_SETTINGS := DESIGN RTL_FILES BLACKBOXES MACROS BLOCKS BLOCK_MACROS SDC_FUNC SDC_SHIFT \
  DIE_WIDTH DIE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y UTILIZATION UTILIZATION_LIMIT MACRO_HALO \
  MAX_HEIGHT SIGNAL_LAYERS PIN_LAYER SOUTH_PIN_LAYER REGION_WIDTH CHANNEL_WIDTH PARTITION_GAP \
  CLOCK_CHANNEL NARROW_BAND SCAN_CHAINS RAIL_WIDTH STRAP_LAYER STRAP_WIDTH STRAP_PITCH \
  STRAP_OFFSET STRAP_SPACING MACRO_STRAP_WIDTH MACRO_STRAP_PITCH MACRO_STRAP_OFFSET \
  TOP_STRAP_LAYER TOP_STRAP_WIDTH TOP_STRAP_PITCH TOP_STRAP_OFFSET PLACE_DENSITY PLACE_PADDING REPAIR_TNS \
  CTS_BUFFER_DISTANCE HOLD_MARGIN CLOCK_LAYERS ROUTE_SETUP_MARGIN OVERFLOW_LIMIT ECO_ROUNDS \
  ABC_MODULE_TARGETS CTS_REGISTER_MACROS ROUTE_REPAIR DRT_END_ITER PREFIX_ADDERS \
  PLACE_TIMING_DRIVEN SPECTRUM_BLOCKED_LAYERS ECO_SETUP_MARGIN ABC_KEEP_STRUCTURE SYNTH_KEEP_REGISTERS \
  CLOCK_STRUCTURE TRUNK_SPACING FLOORPLAN_PLACE_SETTINGS
$(foreach name,$(LEVEL_SETTINGS),$(eval $(name) :=))

include flow/$(LEVEL).mk

BUILD_DIR := build/$(LEVEL)
FLOW_DIR  := flow

# ============================================================================
# Kit views
# ============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TECH_LEF    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS  := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)

SLOW_STDCELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_STDCELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_STDCELL_LIB  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The SRAM views have no -40 C corner, so their -55 C view stands in at fast
SLOW_MACRO_LIBS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SYNTH_LIBS      := $(SLOW_MACRO_LIBS) $(foreach macro,$(BLOCK_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
FAST_MACRO_LIBS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
TYP_MACRO_LIBS  := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Hardened partition views, for the top
BLOCK_VIEWS := $(foreach block,$(BLOCKS),build/$(block)/views)
BLOCK_LEFS  := $(foreach block,$(BLOCKS),build/$(block)/views/$(block).lef)
BLOCK_FILES := $(foreach block,$(BLOCKS),$(foreach view,$(block).lef $(block)_slow.lib $(block)_fast.lib $(block)_typ.lib,build/$(block)/views/$(view)))

SLOW_LIBS := $(SLOW_STDCELL_LIB) $(SLOW_MACRO_LIBS) $(foreach block,$(BLOCKS),build/$(block)/views/$(block)_slow.lib)
FAST_LIBS := $(FAST_STDCELL_LIB) $(FAST_MACRO_LIBS) $(foreach block,$(BLOCKS),build/$(block)/views/$(block)_fast.lib)
TYP_LIBS  := $(TYP_STDCELL_LIB) $(TYP_MACRO_LIBS) $(foreach block,$(BLOCKS),build/$(block)/views/$(block)_typ.lib)

# ============================================================================
# Flow settings
# ============================================================================

CLOCK_PERIOD_PS := 9708
ABC_DRIVER_CELL := sg13g2_buf_4
ABC_LOAD_FF     := 6
DONT_USE_CELLS  := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

export DESIGN LEVEL BUILD_DIR FLOW_DIR THREADS PLATFORM_DIR
export RTL_FILES BLACKBOXES MACROS BLOCKS DONT_USE_CELLS CLOCK_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF ABC_MODULE_TARGETS ABC_KEEP_STRUCTURE SYNTH_KEEP_REGISTERS
export TECH_LEF STDCELL_LEF MACRO_LEFS BLOCK_LEFS SLOW_STDCELL_LIB
export SLOW_MACRO_LIBS SYNTH_LIBS SLOW_LIBS FAST_LIBS TYP_LIBS SDC_FUNC SDC_SHIFT
export DIE_WIDTH CORE_MARGIN_X CORE_MARGIN_Y UTILIZATION UTILIZATION_LIMIT MACRO_HALO MAX_HEIGHT
export SIGNAL_LAYERS PIN_LAYER SOUTH_PIN_LAYER SCAN_CHAINS PLACE_DENSITY PLACE_PADDING REPAIR_TNS
export RAIL_WIDTH STRAP_LAYER STRAP_WIDTH STRAP_PITCH STRAP_OFFSET STRAP_SPACING
export TOP_STRAP_LAYER TOP_STRAP_WIDTH TOP_STRAP_PITCH TOP_STRAP_OFFSET
export MACRO_STRAP_WIDTH MACRO_STRAP_PITCH MACRO_STRAP_OFFSET
export DIE_HEIGHT REGION_WIDTH CHANNEL_WIDTH PARTITION_GAP CLOCK_CHANNEL NARROW_BAND
export CTS_BUFFER_DISTANCE HOLD_MARGIN CLOCK_LAYERS ROUTE_SETUP_MARGIN OVERFLOW_LIMIT ECO_ROUNDS
export CTS_REGISTER_MACROS ROUTE_REPAIR DRT_END_ITER PREFIX_ADDERS PLACE_TIMING_DRIVEN SPECTRUM_BLOCKED_LAYERS ECO_SETUP_MARGIN
export CLOCK_STRUCTURE TRUNK_SPACING

# ============================================================================
# Content stamps
# ============================================================================

# A stamp is rewritten only when the hash of its inputs or settings changes,
# so a stage reruns on new content and never on a new date alone
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "changed: $(@F)"; fi
endef

define run_openroad
@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
@start=$$(date +%s); \
QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) $(FLOW_DIR)/$(1).tcl 2>&1 | tee $(BUILD_DIR)/logs/$(1).log; \
echo "runtime_s $$(( $$(date +%s) - start ))" | tee -a $(BUILD_DIR)/logs/$(1).log
endef

STAMPS     := $(BUILD_DIR)/stamps
COMMON     := $(FLOW_DIR)/load.tcl
SETTINGS    = $(foreach name,$(1),$(name)=$($(name)))

# ============================================================================
# Stages
# ============================================================================

.PHONY: eco-top signoff tmem-reset flat-timing flat-timing-eco scan-shift scan-shift-eco script synth floorplan scan pdn global_place place cts global_route detail_route eco final gds views check-plan show-check-failures ci clean-level block-views FORCE

synth:        $(BUILD_DIR)/1_synth.v
floorplan:    $(BUILD_DIR)/2_floorplan.odb
scan:         $(BUILD_DIR)/3_scan.odb
pdn:          $(BUILD_DIR)/4_pdn.odb
global_place: $(BUILD_DIR)/5_global_place.odb
place:        $(BUILD_DIR)/6_detail_place.odb
cts:          $(BUILD_DIR)/7_cts.odb
global_route: $(BUILD_DIR)/8_global_route.odb
detail_route: $(BUILD_DIR)/9_detail_route.odb
eco:          $(BUILD_DIR)/9_eco.odb
final:        $(BUILD_DIR)/10_final.odb
gds:          $(BUILD_DIR)/10_final.gds

# 1 Synthesis
$(STAMPS)/1_synth: FORCE
	$(call stamp,$(RTL_FILES) $(FLOW_DIR)/1_synth.tcl $(FLOW_DIR)/abc_delay.script $(SLOW_STDCELL_LIB) $(SYNTH_LIBS),$(call SETTINGS,DESIGN BLACKBOXES DONT_USE_CELLS CLOCK_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF ABC_MODULE_TARGETS ABC_KEEP_STRUCTURE SYNTH_KEEP_REGISTERS PREFIX_ADDERS))

$(BUILD_DIR)/1_synth.v: $(STAMPS)/1_synth
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@start=$$(date +%s); \
	yosys -c $(FLOW_DIR)/1_synth.tcl 2>&1 | tee $(BUILD_DIR)/logs/1_synth.log; \
	echo "runtime_s $$(( $$(date +%s) - start ))" | tee -a $(BUILD_DIR)/logs/1_synth.log

# 2 Floorplan
$(STAMPS)/2_floorplan: $(BUILD_DIR)/1_synth.v $(if $(BLOCKS),block-views) FORCE
	$(call stamp,$(BUILD_DIR)/1_synth.v $(COMMON) $(SDC_FUNC) $(FLOW_DIR)/2_floorplan.tcl $(FLOW_DIR)/floorplan_$(LEVEL).tcl $(BLOCK_FILES),$(call SETTINGS,DIE_WIDTH DIE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y UTILIZATION MACRO_HALO MAX_HEIGHT SIGNAL_LAYERS PIN_LAYER SOUTH_PIN_LAYER REGION_WIDTH CHANNEL_WIDTH PARTITION_GAP CLOCK_CHANNEL NARROW_BAND STRAP_WIDTH STRAP_PITCH STRAP_OFFSET STRAP_SPACING SPECTRUM_BLOCKED_LAYERS $(FLOORPLAN_PLACE_SETTINGS)))

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call run_openroad,2_floorplan)

# 3 Scan flops
$(STAMPS)/3_scan: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb $(COMMON) $(SDC_FUNC) $(FLOW_DIR)/3_scan.tcl,$(call SETTINGS,SCAN_CHAINS))

$(BUILD_DIR)/3_scan.odb: $(STAMPS)/3_scan
	$(call run_openroad,3_scan)

# 4 Power grid
$(STAMPS)/4_pdn: $(BUILD_DIR)/3_scan.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_scan.odb $(COMMON) $(SDC_FUNC) $(FLOW_DIR)/4_pdn.tcl $(FLOW_DIR)/pdn_$(LEVEL).tcl,$(call SETTINGS,RAIL_WIDTH STRAP_LAYER STRAP_WIDTH STRAP_PITCH STRAP_OFFSET STRAP_SPACING TOP_STRAP_LAYER TOP_STRAP_WIDTH TOP_STRAP_PITCH TOP_STRAP_OFFSET MACRO_STRAP_WIDTH MACRO_STRAP_PITCH MACRO_STRAP_OFFSET))

$(BUILD_DIR)/4_pdn.odb: $(STAMPS)/4_pdn
	$(call run_openroad,4_pdn)

# 5 Global placement
$(STAMPS)/5_global_place: $(BUILD_DIR)/4_pdn.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_pdn.odb $(COMMON) $(SDC_FUNC) $(FLOW_DIR)/5_global_place.tcl,$(call SETTINGS,PLACE_DENSITY PLACE_PADDING PLACE_TIMING_DRIVEN))

$(BUILD_DIR)/5_global_place.odb: $(STAMPS)/5_global_place
	$(call run_openroad,5_global_place)

# 6 Detailed placement and repair
$(STAMPS)/6_detail_place: $(BUILD_DIR)/5_global_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_global_place.odb $(COMMON) $(SDC_FUNC) $(FLOW_DIR)/6_detail_place.tcl $(FLOW_DIR)/scan_chains.tcl,$(call SETTINGS,REPAIR_TNS SCAN_CHAINS PLACE_PADDING))

$(BUILD_DIR)/6_detail_place.odb: $(STAMPS)/6_detail_place
	$(call run_openroad,6_detail_place)

# 7 Clock tree and repair
$(STAMPS)/7_cts: $(BUILD_DIR)/6_detail_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/6_detail_place.odb $(COMMON) $(SDC_FUNC) $(FLOW_DIR)/7_cts.tcl $(if $(CLOCK_STRUCTURE),$(FLOW_DIR)/$(CLOCK_STRUCTURE)),$(call SETTINGS,CTS_BUFFER_DISTANCE HOLD_MARGIN REPAIR_TNS PLACE_PADDING CTS_REGISTER_MACROS CLOCK_STRUCTURE TRUNK_SPACING))

$(BUILD_DIR)/7_cts.odb: $(STAMPS)/7_cts
	$(call run_openroad,7_cts)

# 8 Global route and antenna repair
$(STAMPS)/8_global_route: $(BUILD_DIR)/7_cts.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_cts.odb $(COMMON) $(SDC_FUNC) $(FLOW_DIR)/8_global_route.tcl $(FLOW_DIR)/checked_route.tcl,$(call SETTINGS,SIGNAL_LAYERS CLOCK_LAYERS PLACE_PADDING ROUTE_SETUP_MARGIN ROUTE_REPAIR HOLD_MARGIN REPAIR_TNS OVERFLOW_LIMIT))

$(BUILD_DIR)/8_global_route.odb: $(STAMPS)/8_global_route
	$(call run_openroad,8_global_route)

# 9 Detailed route
$(STAMPS)/9_detail_route: $(BUILD_DIR)/8_global_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/8_global_route.odb $(COMMON) $(SDC_FUNC) $(FLOW_DIR)/9_detail_route.tcl,$(call SETTINGS,SIGNAL_LAYERS DRT_END_ITER))

$(BUILD_DIR)/9_detail_route.odb: $(STAMPS)/9_detail_route
	$(call run_openroad,9_detail_route)

# 9 Repair on extracted parasitics
$(STAMPS)/9_eco: $(BUILD_DIR)/9_detail_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/9_detail_route.odb $(COMMON) $(SDC_FUNC) $(FLOW_DIR)/9_eco.tcl,$(call SETTINGS,SIGNAL_LAYERS CLOCK_LAYERS REPAIR_TNS HOLD_MARGIN ECO_ROUNDS ECO_SETUP_MARGIN))

$(BUILD_DIR)/9_eco.odb: $(STAMPS)/9_eco
	$(call run_openroad,9_eco)

# 10 Fill, extraction and exports
$(STAMPS)/10_final: $(BUILD_DIR)/9_eco.odb FORCE
	$(call stamp,$(BUILD_DIR)/9_eco.odb $(COMMON) $(SDC_FUNC) $(FLOW_DIR)/10_final.tcl,)

$(BUILD_DIR)/10_final.odb: $(STAMPS)/10_final
	$(call run_openroad,10_final)

# GDS from the final DEF and the cell layouts
STREAM_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) $(BLOCK_LEFS)
STREAM_GDS  := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds) \
               $(foreach block,$(BLOCKS),build/$(block)/10_final.gds)

$(BUILD_DIR)/10_final.gds: $(BUILD_DIR)/10_final.odb $(FLOW_DIR)/stream_gds.py
	STREAM_LEFS="$(STREAM_LEFS)" STREAM_GDS="$(STREAM_GDS)" \
	  $(PYTHON_EXE) $(FLOW_DIR)/stream_gds.py 2>&1 | tee $(BUILD_DIR)/logs/10_final_gds.log

# A script of one's own in the level's settings, for inspection
script:
	openroad -exit -no_splash -threads $(THREADS) $(SCRIPT)

# ============================================================================
# Scan shift
# ============================================================================

# A pattern through every chain of the final netlists, the top with its
# partitions
scan-shift: $(BUILD_DIR)/10_final.odb
	tb/scan_shift.sh $(BUILD_DIR)/10_final.odb $(foreach block,$(BLOCKS),build/$(block)/10_final.odb)

# The same through the ECO partition
scan-shift-eco:
	SCAN_NAME=pfom_eco tb/scan_shift.sh $(BUILD_DIR)/10_final.odb build/pfom_corr_eco/10_final.odb

# ============================================================================
# Template writes cut by a reset
# ============================================================================

# The bench comes with the ECO's tests. The ECO's RTL must pass it and the
# frozen RTL, whose write address the reset clears, must fail it.
tmem-reset: eco-src
	bash $(ECO_SRC)/tb/tmem_reset.sh $(ECO_SRC)/rtl eco
	if bash $(ECO_SRC)/tb/tmem_reset.sh rtl frozen; then \
	  echo "the frozen RTL passed the cut-write bench"; exit 1; \
	fi
	grep -q "^TMEM FAIL [0-9]* of [0-9]* cut writes" build/tmem_reset/frozen/tmem_reset.log

# ============================================================================
# Flat timing
# ============================================================================

# Both levels' final netlists and SPEFs in one session a mode and corner
flat-timing:
	flow/flat_timing.sh

# The same with the ECO partition, whose flags the top then times
flat-timing-eco:
	FLAT_BLOCK_BUILD=build/pfom_corr_eco FLAT_SDC_EXTRA=constraints/pfom_eco.sdc FLAT_REPORT_ROOT=build/flat_eco \
	  flow/flat_timing.sh

# ============================================================================
# Plan check
# ============================================================================

check-plan: $(BUILD_DIR)/6_detail_place.odb
	@mkdir -p $(BUILD_DIR)/logs
	PLAN_CASE=$(PLAN_CASE) openroad -exit -no_splash -threads $(THREADS) $(FLOW_DIR)/check_plan.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_plan$(if $(PLAN_CASE),_case).log

# ============================================================================
# Partition views for the top
# ============================================================================

# One session a corner, since a session with several corners loaded writes
# the slow clock-to-output into every view
VIEWS_DIR := $(BUILD_DIR)/views

ifeq ($(LEVEL),pfom_corr)
views: $(VIEWS_DIR)/pfom_corr.lef

$(STAMPS)/views: $(BUILD_DIR)/10_final.odb FORCE
	$(call stamp,$(BUILD_DIR)/10_final.odb $(BUILD_DIR)/10_final.spef $(COMMON) $(SDC_FUNC) $(FLOW_DIR)/views.tcl $(SLOW_LIBS) $(FAST_LIBS) $(TYP_LIBS),)

$(VIEWS_DIR)/pfom_corr.lef: $(STAMPS)/views
	@mkdir -p $(VIEWS_DIR) $(BUILD_DIR)/logs
	for corner in slow fast typ; do \
	  start=$$(date +%s); \
	  VIEW_CORNER=$$corner openroad -exit -no_splash -threads $(THREADS) $(FLOW_DIR)/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_$$corner.log; \
	  echo "runtime_s $$(( $$(date +%s) - start ))" | tee -a $(BUILD_DIR)/logs/views_$$corner.log; \
	done
else
views:
	env -u MAKEFLAGS -u MFLAGS $(MAKE) LEVEL=pfom_corr views
endif

# The partition is built with its own settings, whatever this make was given
block-views:
	env -u MAKEFLAGS -u MFLAGS $(MAKE) LEVEL=pfom_corr views

# ============================================================================
# Continuous integration
# ============================================================================

# The partition through placement with the flow's own checks and the plan
# check, then each check seen to fail on its bad input from tests/cases
# Failure of each flow check on its bad input, shown by hand, not in CI
show-check-failures:
	for case in pfom_corr_unmatched pfom_corr_unconstrained; do \
	  if $(MAKE) LEVEL=pfom_corr floorplan SDC_FUNC=tests/cases/$$case.sdc BUILD_DIR=build/pfom_corr/$$case; then \
	    echo "the flow passed tests/cases/$$case.sdc"; exit 1; \
	  fi; \
	done
	if $(MAKE) LEVEL=pfom_corr check-plan PLAN_CASE=tests/cases/plan_flipped_sram.tcl; then \
	  echo "check_plan passed a flipped SRAM"; exit 1; \
	fi
	grep -q "^macro orientation *FAIL" build/pfom_corr/logs/check_plan_case.log
	if $(MAKE) LEVEL=pfom_corr check-plan PLAN_CASE=tests/cases/plan_broken_chain.tcl; then \
	  echo "check_plan passed a broken scan chain"; exit 1; \
	fi
	grep -q "^scan chains *FAIL" build/pfom_corr/logs/check_plan_case.log
	if $(MAKE) LEVEL=pfom check-plan PLAN_CASE=tests/cases/plan_clock_pin_west.tcl; then \
	  echo "check_plan passed a clock pin away from P1"; exit 1; \
	fi
	grep -q "^pin sides *FAIL .* clk" build/pfom/logs/check_plan_case.log
	if SCAN_CASE=tests/cases/plan_broken_chain.tcl tb/scan_shift.sh build/pfom_corr/6_detail_place.odb; then \
	  echo "the scan shift passed a broken chain"; exit 1; \
	fi
	FLOW_DIR=$(FLOW_DIR) openroad -exit -no_splash tests/cases/route_overflow_cases.tcl
	if FLAT_BLOCK_NETLIST=tests/cases/flat_unlinked_partition.v FLAT_REPORT_ROOT=build/flat_cases flow/flat_timing.sh func fast; then \
	  echo "flat timing passed an unlinked partition"; exit 1; \
	fi
	if FLAT_SDC=tests/cases/flat_port_references.sdc FLAT_REPORT_ROOT=build/flat_cases flow/flat_timing.sh func fast; then \
	  echo "flat timing passed port delays off the top's registers"; exit 1; \
	fi
	grep -q "^port_delays_off_top .* FAIL" build/flat_cases/func_fast/flat_timing.log
	env -u MAKEFLAGS -u MFLAGS $(MAKE) LEVEL=pfom_corr eco-check-failures

# ============================================================================
# Continuous integration
# ============================================================================

# Function, flow, plan and early checks of both levels
ci:
	flow/ci.sh

# Both levels from the RTL to GDS, the sign-off command on each, and the
# project's own checks
signoff:
	flow/signoff.sh

clean-level:
	rm -rf $(BUILD_DIR)

# ============================================================================
# ECO of the partition and the top around it
# ============================================================================

include eco/eco.mk
include flow/eco.mk

# The top keeps its netlist, placement and routing; its GDS is streamed
# again from its DEF with the ECO partition's layout
ECO_TOP := build/pfom_eco

ifeq ($(LEVEL),pfom)
eco-top: $(ECO_TOP)/10_final.gds

$(ECO_TOP)/stamps/10_final_gds: $(BUILD_DIR)/10_final.odb eco-route eco-views FORCE
	$(call stamp,$(BUILD_DIR)/10_final.def build/pfom_corr_eco/10_final.gds build/pfom_corr_eco/views/pfom_corr.lef $(FLOW_DIR)/stream_gds.py $(FLOW_DIR)/eco_top_db.tcl,)

$(ECO_TOP)/10_final.gds: $(ECO_TOP)/stamps/10_final_gds
	@mkdir -p $(ECO_TOP)/logs
	cp $(BUILD_DIR)/10_final.def $(ECO_TOP)/10_final.def
	ECO_TOP_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) build/pfom_corr_eco/views/pfom_corr.lef" \
	  ECO_TOP_DEF=$(BUILD_DIR)/10_final.def ECO_TOP_ODB=$(ECO_TOP)/10_final.odb \
	  openroad -exit -no_splash $(FLOW_DIR)/eco_top_db.tcl 2>&1 | tee $(ECO_TOP)/logs/10_final_db.log
	BUILD_DIR=$(ECO_TOP) \
	  STREAM_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) build/pfom_corr_eco/views/pfom_corr.lef" \
	  STREAM_GDS="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds) build/pfom_corr_eco/10_final.gds" \
	  $(PYTHON_EXE) $(FLOW_DIR)/stream_gds.py 2>&1 | tee $(ECO_TOP)/logs/10_final_gds.log
else
eco-top:
	env -u MAKEFLAGS -u MFLAGS $(MAKE) LEVEL=pfom eco-top
endif

# ============================================================================
# Hand-off
# ============================================================================

include flow/handoff.mk

FORCE:
