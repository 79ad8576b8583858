# ============================================================================
# eco.mk  Saturation ECO on the frozen correlation partition
# ============================================================================

# Included at the end of the Makefile, after eco/eco.mk, whose eco-src
# target writes the patched copy of the sources. The frozen partition's
# database is read, never rebuilt from here: it stands in build/pfom_corr
# from its own run (make LEVEL=pfom_corr final).

ECO_SRC    := build/eco/src
ECO_BUILD  := build/pfom_corr_eco
ECO_START  := build/pfom_corr
ECO_STAMPS := $(ECO_BUILD)/stamps

# Threads of every ECO session, whatever the caller gives THREADS
ECO_THREADS := 8

# Hold margin of the repair round after the patch's route. With the frozen
# stage's 0.05 ns, a new scan flop's path to the next lane's chain missed
# hold by 0.009 ns at fast in sign-off (corr-eco-10).
ECO_HOLD_MARGIN := 0.1

# Rounds of repair on extracted parasitics after the patch's route. Each
# ends in a whole route, and the next reads its extraction: in corr-eco-13
# that route cost about 0.9 ns against the one round's own figure.
ECO_REPAIR_ROUNDS := 2

# Setup margin of the rounds' sizing, in ns: each whole route moves the
# slack of paths that the round did not touch, by up to 0.45 ns in
# corr-eco-15
ECO_SIZING_MARGIN := 0.2

# The lanes of the patched RTL are mapped on the structure that synthesis
# gives them, without ABC's rewriting, as the top maps its inverse
# transform. The accumulators' base selects then stay nets of their own,
# and the patch copies them alone and keeps the frozen adders behind them:
# with the frozen script's rewriting, ABC merged the selects into the
# adders, the patch copied all eight ripple adders, and their copies missed
# setup by 8.46 ns at slow in corr-eco-10 (3.10 ns on the placement's
# estimate; 0.21 ns with the lanes kept, in a trial of the same stage).
ECO_ABC_KEEP_STRUCTURE := pfom_corr_lane

# Setup margin of the last repair by sizing, in ns, on the stage's own
# extraction at sign-off's RC, which read corr-eco-20 0.021 ns below
# sign-off (-0.038 against -0.017 ns)
ECO_FINAL_MARGIN := 0.05

# Overflowed tiles that the patch's global route may leave: the flow's own
# gate. With the new cells partitioned across the memory columns' edges
# the patch leaves 77 (corr-eco-4), beside the south memory's west edge.
ECO_OVERFLOW_LIMIT := 100

.PHONY: eco-synth eco-route eco-views eco-check-failures

ifeq ($(LEVEL),pfom_corr)

eco-synth: $(ECO_BUILD)/1_synth.v
eco-route: $(ECO_BUILD)/10_final.gds
eco-views: $(ECO_BUILD)/views/pfom_corr.lef

# The frozen file list, taken from the patched copy
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

define eco_openroad
@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
@start=$$(date +%s); \
BUILD_DIR=$(ECO_BUILD) ECO_START=$(ECO_START) THREADS=$(ECO_THREADS) OVERFLOW_LIMIT=$(ECO_OVERFLOW_LIMIT) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_FINAL_MARGIN=$(ECO_FINAL_MARGIN) ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) ECO_SIZING_MARGIN=$(ECO_SIZING_MARGIN) QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_splash -threads $(ECO_THREADS) $(FLOW_DIR)/$(1).tcl 2>&1 | tee $(ECO_BUILD)/logs/$(1).log; \
echo "runtime_s $$(( $$(date +%s) - start ))" | tee -a $(ECO_BUILD)/logs/$(1).log
endef

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The frozen script and settings, with the patched sources, and the lanes
# mapped on their own structure (ECO_ABC_KEEP_STRUCTURE)
$(ECO_STAMPS)/1_synth: eco-src FORCE
	@for file in $(ECO_SRC)/rtl/*.sv; do \
	  case " $(ECO_RTL_FILES) $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv)) " in \
	    *" $$file "*) ;; \
	    *) echo "eco-synth: $$file is not in the partition's file list"; exit 1 ;; \
	  esac; \
	done
	$(call stamp,$(ECO_RTL_FILES) $(FLOW_DIR)/1_synth.tcl $(FLOW_DIR)/abc_delay.script $(SLOW_STDCELL_LIB) $(SYNTH_LIBS),$(call SETTINGS,DESIGN BLACKBOXES DONT_USE_CELLS CLOCK_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF ABC_MODULE_TARGETS ECO_ABC_KEEP_STRUCTURE SYNTH_KEEP_REGISTERS PREFIX_ADDERS))

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/1_synth
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@start=$$(date +%s); \
	BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" THREADS=$(ECO_THREADS) ABC_KEEP_STRUCTURE="$(ECO_ABC_KEEP_STRUCTURE)" \
	  yosys -c $(FLOW_DIR)/1_synth.tcl 2>&1 | tee $(ECO_BUILD)/logs/1_synth.log; \
	echo "runtime_s $$(( $$(date +%s) - start ))" | tee -a $(ECO_BUILD)/logs/1_synth.log

# ============================================================================
# Patch, repair round, fill and exports
# ============================================================================

# The patch stage places, routes and repairs, and writes the repair stage's
# checkpoint, which the frozen final stage reads
$(ECO_STAMPS)/eco_patch: $(ECO_BUILD)/1_synth.v FORCE
	@test -f $(ECO_START)/10_final.odb -a -f $(ECO_START)/1_synth.v || \
	  { echo "eco-route: $(ECO_START)/10_final.odb and 1_synth.v are missing; make LEVEL=pfom_corr final builds them"; exit 1; }
	$(call stamp,$(ECO_BUILD)/1_synth.v $(ECO_START)/1_synth.v $(ECO_START)/10_final.odb $(COMMON) $(SDC_FUNC) $(FLOW_DIR)/eco_patch.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco_cones.tcl $(FLOW_DIR)/eco_netlist.tcl $(FLOW_DIR)/checked_route.tcl $(SLOW_LIBS),$(call SETTINGS,SIGNAL_LAYERS CLOCK_LAYERS PLACE_PADDING DRT_END_ITER SCAN_CHAINS REPAIR_TNS HOLD_MARGIN ECO_HOLD_MARGIN ECO_REPAIR_ROUNDS ECO_SIZING_MARGIN ECO_SETUP_MARGIN ECO_OVERFLOW_LIMIT))

$(ECO_BUILD)/9_eco_patch.odb: $(ECO_STAMPS)/eco_patch
	$(call eco_openroad,eco_patch)
	mv $(ECO_BUILD)/9_eco.odb $(ECO_BUILD)/9_eco_patch.odb

# Last setup repair by sizing, on the patch stage's routed database
$(ECO_STAMPS)/eco_sizing: $(ECO_BUILD)/9_eco_patch.odb FORCE
	$(call stamp,$(ECO_BUILD)/9_eco_patch.odb $(COMMON) $(SDC_FUNC) $(FLOW_DIR)/eco_sizing.tcl $(FLOW_DIR)/eco_common.tcl $(SLOW_LIBS) $(FAST_LIBS),$(call SETTINGS,CLOCK_LAYERS DRT_END_ITER REPAIR_TNS ECO_FINAL_MARGIN))

$(ECO_BUILD)/9_eco_sized.odb: $(ECO_STAMPS)/eco_sizing
	$(call eco_openroad,eco_sizing)

# Antenna repair until no net breaks the rule: the patch stage repairs once
# after its last detailed route and leaves what remains (two nets in
# corr-eco-18), and the sizing stage's route may leave more
$(ECO_STAMPS)/eco_antennas: $(ECO_BUILD)/9_eco_sized.odb FORCE
	$(call stamp,$(ECO_BUILD)/9_eco_sized.odb $(COMMON) $(SDC_FUNC) $(FLOW_DIR)/eco_antennas.tcl $(FLOW_DIR)/eco_common.tcl,$(call SETTINGS,CLOCK_LAYERS DRT_END_ITER))

$(ECO_BUILD)/9_eco.odb: $(ECO_STAMPS)/eco_antennas
	$(call eco_openroad,eco_antennas)

$(ECO_STAMPS)/10_final: $(ECO_BUILD)/9_eco.odb FORCE
	$(call stamp,$(ECO_BUILD)/9_eco.odb $(COMMON) $(SDC_FUNC) $(FLOW_DIR)/10_final.tcl,)

$(ECO_BUILD)/10_final.odb: $(ECO_STAMPS)/10_final
	$(call eco_openroad,10_final)

$(ECO_BUILD)/10_final.gds: $(ECO_BUILD)/10_final.odb $(FLOW_DIR)/stream_gds.py
	BUILD_DIR=$(ECO_BUILD) STREAM_LEFS="$(STREAM_LEFS)" STREAM_GDS="$(STREAM_GDS)" \
	  $(PYTHON_EXE) $(FLOW_DIR)/stream_gds.py 2>&1 | tee $(ECO_BUILD)/logs/10_final_gds.log

# ============================================================================
# Views
# ============================================================================

# One session a corner, as for the frozen partition
$(ECO_STAMPS)/views: $(ECO_BUILD)/10_final.odb FORCE
	$(call stamp,$(ECO_BUILD)/10_final.odb $(ECO_BUILD)/10_final.spef $(COMMON) $(SDC_FUNC) $(FLOW_DIR)/views.tcl $(SLOW_LIBS) $(FAST_LIBS) $(TYP_LIBS),)

$(ECO_BUILD)/views/pfom_corr.lef: $(ECO_STAMPS)/views
	@mkdir -p $(ECO_BUILD)/views $(ECO_BUILD)/logs
	for corner in slow fast typ; do \
	  start=$$(date +%s); \
	  BUILD_DIR=$(ECO_BUILD) VIEW_CORNER=$$corner openroad -exit -no_splash -threads $(ECO_THREADS) $(FLOW_DIR)/views.tcl 2>&1 | tee $(ECO_BUILD)/logs/views_$$corner.log; \
	  echo "runtime_s $$(( $$(date +%s) - start ))" | tee -a $(ECO_BUILD)/logs/views_$$corner.log; \
	done

# Each case edits the patched layout ahead of the checks, which must stop
# the stage with the fault that the case makes
ECO_CASES := eco_open_chain:scan_flop_.*_is_on_no_chain eco_rewired_gate:does_not_read_the_patched_cone

eco-check-failures: $(ECO_BUILD)/1_synth.v
	@for entry in $(ECO_CASES); do \
	  case=$${entry%%:*}; fault=$$(echo $${entry#*:} | tr _ ' '); \
	  mkdir -p $(ECO_BUILD)/$$case; cp $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/$$case/; \
	  if BUILD_DIR=$(ECO_BUILD)/$$case ECO_START=$(ECO_START) ECO_CASE=tests/cases/$$case.tcl THREADS=$(ECO_THREADS) \
	    openroad -exit -no_splash -threads $(ECO_THREADS) $(FLOW_DIR)/eco_patch.tcl > $(ECO_BUILD)/$$case/eco_patch.log 2>&1; then \
	    echo "the ECO stage passed tests/cases/$$case.tcl"; exit 1; \
	  fi; \
	  grep -q "^eco fault: .*$$fault" $(ECO_BUILD)/$$case/eco_patch.log || \
	    { echo "the ECO stage stopped on tests/cases/$$case.tcl without its fault"; tail -5 $(ECO_BUILD)/$$case/eco_patch.log; exit 1; }; \
	  echo "tests/cases/$$case.tcl: $$(grep -m1 '^eco fault' $(ECO_BUILD)/$$case/eco_patch.log)"; \
	done

else

# The partition's ECO is built with its own settings, whatever this make
# was given
eco-synth eco-route eco-views eco-check-failures:
	env -u MAKEFLAGS -u MFLAGS $(MAKE) LEVEL=pfom_corr $@

endif
