# ============================================================================
# Makefile : synthesis, floorplan and placement of both levels
# ============================================================================

# Thread counts are pinned, since placement and routing repeat exactly only
# at a fixed count: these are the counts of the signed-off runs.
THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
BUILD     ?= build
YOSYS     ?= yosys
OPENROAD  ?= openroad
PYTHON    ?= python3

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_PKG   ?= rtl/match_pkg.sv
RTL_FILES ?= $(RTL_PKG) $(filter-out rtl/match_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The tile reads only its own modules, so that top edits leave it built
match_tile_RTL   := $(RTL_PKG) $(addprefix rtl/,clock_gate.sv dot_product.sv \
  logit_scaler.sv weight_table.sv softmax_state.sv lane.sv match_tile.sv)
match_engine_RTL := $(RTL_FILES)

# ----------------------------------------------------------------------------
# Platform views
# ----------------------------------------------------------------------------

LIB_DIR := $(PLATFORM)/lib/NLDM
LEF_DIR := $(PLATFORM)/lef

# RVT gives the flops and the clock gates; SLVT is left to timing repair
VT ?= RVT LVT

vt_tag = $(patsubst %VT,%,$(1))
cell_libs = $(foreach vt,$(VT),$(foreach group,AO INVBUF OA SIMPLE,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIBS_SS   := $(filter-out %_250407.lib.gz,$(call cell_libs,SS))
LIBS_FF   := $(filter-out %_250407.lib.gz,$(call cell_libs,FF))
LIBS_TT   := $(filter-out %_250407.lib.gz,$(call cell_libs,TT))
FLOP_LIB  := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

SRAM_MACROS := fakeram7_256x256 fakeram_256x128
SRAM_LIBS   := $(foreach macro,$(SRAM_MACROS),$(LIB_DIR)/$(macro).lib)
SRAM_LEFS   := $(foreach macro,$(SRAM_MACROS),$(LEF_DIR)/$(macro).lef)

# The SRAM views as the flow's stages read them, with the inputs' 227 ps
# limit (specification, section 11.4) held at every input pin
SRAM_FLOW_LIBS := $(foreach macro,$(SRAM_MACROS),$(BUILD)/sram/$(macro).lib)

# Abstract and timing views of the hardened tile, as read by the top
TILE_LEF    ?= $(BUILD)/match_tile/match_tile.lef
TILE_LIB_SS ?= $(BUILD)/match_tile/match_tile.ss.lib
TILE_LIB_FF ?= $(BUILD)/match_tile/match_tile.ff.lib
TILE_LIB_TT ?= $(BUILD)/match_tile/match_tile.tt.lib
TILE_GDS    ?= $(BUILD)/match_tile/6_final.gds

# ----------------------------------------------------------------------------
# Settings shared by the stages
# ----------------------------------------------------------------------------

export THREADS PLATFORM
export TECH_LEF CELL_LEFS LIBS_SS LIBS_FF LIBS_TT
export CLOCK_PERIOD_PS := 1111
export DRIVER_CELL     := BUFx2_ASAP7_75t_R
export PORT_LOAD_FF    := 5
export TIEHI_CELL      := TIEHIx1_ASAP7_75t_R H
export TIELO_CELL      := TIELOx1_ASAP7_75t_R L
export BUFFER_CELL     := BUFx2_ASAP7_75t_R A Y
export TAP_CELL        := TAPCELL_ASAP7_75t_R
export SITE            := asap7sc7p5t
export DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*
export SCAN_PKG        := $(RTL_PKG)
export SYNTH_LIBS      := $(LIBS_SS)
export SYNTH_FLOP_LIB  := $(FLOP_LIB)

# Per level
match_tile_ROUTING_LAYER   := M6
match_engine_ROUTING_LAYER := M7
match_tile_BLACKBOXES      :=
match_engine_BLACKBOXES    := match_tile $(SRAM_MACROS)
match_tile_MACRO_LEFS      :=
match_engine_MACRO_LEFS    := $(SRAM_LEFS) $(TILE_LEF)
match_tile_MACRO_LIBS_SS   :=
match_engine_MACRO_LIBS_SS := $(SRAM_FLOW_LIBS) $(TILE_LIB_SS)
match_tile_MACRO_LIBS_FF   :=
match_engine_MACRO_LIBS_FF := $(SRAM_FLOW_LIBS) $(TILE_LIB_FF)
match_tile_MACRO_LIBS_TT   :=
match_engine_MACRO_LIBS_TT := $(SRAM_FLOW_LIBS) $(TILE_LIB_TT)
match_tile_SYNTH_MACROS    :=
match_engine_SYNTH_MACROS  := $(SRAM_LIBS)
match_tile_FLOORPLAN       := flow/tile_floorplan.py
match_engine_FLOORPLAN     := flow/top_floorplan.py
match_tile_FLOORPLAN_DEPS  :=
match_engine_FLOORPLAN_DEPS := flow/top_pins.py
match_tile_PDN             := flow/tile_pdn.tcl
match_engine_PDN           := flow/top_pdn.tcl
match_tile_CLOCK_SCRIPT    :=
match_engine_CLOCK_SCRIPT  := flow/top_clock.tcl
match_tile_CLOCK_SCRIPT_DEPS   :=
match_engine_CLOCK_SCRIPT_DEPS := flow/clock_table.tcl

# The top's key-read channel crowds the horizontal layers over the SRAM
# stacks (416 gcells over at 0.25 on every layer), and M4 to M7 are under
# 15% used, so the top derates them less.
match_tile_GRT_ADJUSTMENTS   :=
match_engine_GRT_ADJUSTMENTS := M2-M3 0.25 M4-M7 0.10
match_tile_MACRO_GDS       :=
match_engine_MACRO_GDS     := $(TILE_GDS)

# The routed database that fill and GDS start from. The top's goes through
# ECO passes on the routed database first (5_3_eco: compute-clock balance,
# slew, setup and hold repair; 5_4_eco: the same repair on the pass before's
# routing and extraction, without the balance; 5_5_clear: the nets that the
# last pass left marked routed again, see flow/clear_markers.tcl); the tile,
# signed off as routed, does not. With the 30% slew margin after the tree, the first pass
# of run E05 left no violation in the flow's timing, so the third pass
# (5_5_eco) that runs E01 to E03 needed is no longer part of the flow.
match_tile_ROUTED          := 5_route
match_engine_ROUTED        := 5_5_clear
match_engine_ECO_CLOCK_BALANCE := 1
routed_spef = $(BUILD)/$(1)/$($(1)_ROUTED).spef

ECO_MARGINS     ?= ECO_SLEW_MARGIN=10 ECO_SLEW_MARGIN_PS=10 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=2

upper = $(subst ss,SS,$(subst ff,FF,$(subst tt,TT,$(1))))

level_env = DESIGN=$(1) OUT=$(BUILD)/$(1) \
  MAX_ROUTING_LAYER=$($(1)_ROUTING_LAYER) \
  MACRO_LEFS="$($(1)_MACRO_LEFS)" \
  MACRO_LIBS_SS="$($(1)_MACRO_LIBS_SS)" MACRO_LIBS_FF="$($(1)_MACRO_LIBS_FF)" \
  SDC_FUNC=constraints/$(1).func.sdc SDC_SHIFT=constraints/$(1).shift.sdc

.PHONY: all synth-tile floorplan-tile place-tile synth-top floorplan-top \
  place-top tile-views check-floorplan check-floorplan-selftest ci-flow \
  ci-flow-selftest ci-folder pictures check-floorplan-selftest-tile \
  check-floorplan-selftest-top clean-tile clean-top
.PHONY: route-tile final-tile cts-top route-top eco-top final-top check-view-limit-selftest

all: place-tile

synth-tile:     $(BUILD)/match_tile/1_synth.odb
floorplan-tile: $(BUILD)/match_tile/2_floorplan.odb
place-tile:     $(BUILD)/match_tile/3_place.odb
synth-top:      $(BUILD)/match_engine/1_synth.odb
floorplan-top:  $(BUILD)/match_engine/2_floorplan.odb
place-top:      $(BUILD)/match_engine/3_place.odb
route-tile:     $(BUILD)/match_tile/5_route.odb
final-tile:     $(BUILD)/match_tile/6_final.odb $(BUILD)/match_tile/6_final.gds
tile-views:     $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF) $(TILE_LIB_TT)
cts-top:        $(BUILD)/match_engine/4_cts.odb
route-top:      $(BUILD)/match_engine/5_route.odb
eco-top:        $(BUILD)/match_engine/5_3_eco.odb
final-top:      $(BUILD)/match_engine/6_final.odb $(BUILD)/match_engine/6_final.gds

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

# ----------------------------------------------------------------------------
# Source stamps
# ----------------------------------------------------------------------------

# Stages depend on a checksum of each source file, rewritten only when the
# file's content changes, so that a fresh checkout beside a kept build folder
# redoes only the stages whose inputs changed.
#
# A pattern rule names its checksums by a list or by second expansion
# ($$*), never with % in the checksum's name: GNU make 4.4.1 remakes such a
# rule's target, with all prerequisites older, once the same checksum was
# updated earlier in the run ("due to: unknown reasons"; a target naming the
# tile's placed database remade the tile from its clock tree on in run R01).
# check-make-stamps shows it on a small copy (tests/cases/make_remake).
STAMPS := $(BUILD)/stamps
src = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.$$$$; if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# SRAM views for the flow
# ----------------------------------------------------------------------------

$(BUILD)/sram/%.lib: $(LIB_DIR)/%.lib $(call src,flow/sram_limits.py)
	$(PYTHON) flow/sram_limits.py $< $@

# ----------------------------------------------------------------------------
# 1 Synthesis and scan replacement
# ----------------------------------------------------------------------------

$(BUILD)/%/1_synth.v: $$(call src,$$($$*_RTL)) $(call src,flow/synth.tcl)
	mkdir -p $(@D)
	$(call level_env,$*) SYNTH_BLACKBOXES="$($*_BLACKBOXES)" \
	  MACRO_LIBS="$($*_SYNTH_MACROS)" RTL_FILES="$($*_RTL)" \
	  $(YOSYS) -q -l $(@D)/1_synth.log -c flow/synth.tcl

$(BUILD)/%/1_synth.odb: $(BUILD)/%/1_synth.v $(call src,flow/scan_swap.py) $$($$*_MACRO_LEFS)
	$(call level_env,$*) $(OPENROAD) -python -exit -threads $(THREADS) \
	  -log $(@D)/1_scan_swap.log flow/scan_swap.py $< $@

# ----------------------------------------------------------------------------
# 2 Floorplan and power grid
# ----------------------------------------------------------------------------

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/1_synth.odb $$(call src,$$($$*_FLOORPLAN)) $$(call src,$$($$*_FLOORPLAN_DEPS))
	$(call level_env,$*) $(OPENROAD) -python -exit -threads $(THREADS) \
	  -log $(@D)/2_1_floorplan.log $($*_FLOORPLAN) $< $@

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_1_floorplan.odb $$(call src,$$($$*_PDN))
	$(call level_env,$*) IN_DB=$< OUT_DB=$@ $(OPENROAD) -exit \
	  -threads $(THREADS) -log $(@D)/2_2_pdn.log $($*_PDN)

# ----------------------------------------------------------------------------
# 3 Placement and scan stitching
# ----------------------------------------------------------------------------

$(BUILD)/%/3_1_gplace.odb: $(BUILD)/%/2_floorplan.odb $(call src,flow/place.tcl) \
    $$(call src,constraints/$$*.func.sdc) $$($$*_MACRO_LIBS_SS) $$($$*_MACRO_LIBS_FF)
	$(call level_env,$*) PLACE_STEP=global IN_DB=$< OUT_DB=$@ \
	  $(OPENROAD) -exit -threads $(THREADS) -log $(@D)/3_1_gplace.log \
	  flow/place.tcl

$(BUILD)/%/3_2_stitch.odb: $(BUILD)/%/3_1_gplace.odb $(call src,flow/scan_stitch.py) $(call src,$(RTL_PKG))
	$(call level_env,$*) $(OPENROAD) -python -exit -threads $(THREADS) \
	  -log $(@D)/3_2_stitch.log flow/scan_stitch.py $< $@

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_2_stitch.odb $(call src,flow/place.tcl) \
    $$(call src,constraints/$$*.func.sdc) $$($$*_MACRO_LIBS_SS) $$($$*_MACRO_LIBS_FF)
	$(call level_env,$*) PLACE_STEP=detail IN_DB=$< OUT_DB=$@ \
	  TIMING_REPORT=$(@D)/3_place.timing.txt \
	  $(OPENROAD) -exit -threads $(THREADS) -log $(@D)/3_3_place.log \
	  flow/place.tcl

# ----------------------------------------------------------------------------
# 4 Clock tree and timing repair
# ----------------------------------------------------------------------------

$(BUILD)/%/4_cts.odb $(BUILD)/%/4_cts.timing.txt: $(BUILD)/%/3_place.odb $(call src,flow/cts.tcl) \
    $$(call src,$$($$*_CLOCK_SCRIPT) $$($$*_CLOCK_SCRIPT_DEPS)) $$($$*_CLOCK_TABLE) \
    $$(call src,constraints/$$*.func.sdc) $$($$*_MACRO_LIBS_SS) $$($$*_MACRO_LIBS_FF)
	$(call level_env,$*) IN_DB=$< OUT_DB=$(@D)/4_cts.odb \
	  $(if $($*_CLOCK_SCRIPT),TOP_CLOCK_SCRIPT=$($*_CLOCK_SCRIPT) \
	  TILE_CLOCK_TABLE=$($*_CLOCK_TABLE) \
	  CTS_SRAM_MASTERS="$(SRAM_MACROS)" CTS_BLOCK_MASTERS=match_tile) \
	  TIMING_REPORT=$(@D)/4_cts.timing.txt \
	  $(OPENROAD) -exit -threads $(THREADS) -log $(@D)/4_cts.log flow/cts.tcl

# ----------------------------------------------------------------------------
# 5 Global and detailed routing
# ----------------------------------------------------------------------------

# Detailed routing takes most of the run, so it gets more threads
ROUTE_THREADS ?= 10

$(BUILD)/%/5_1_grt.odb $(BUILD)/%/5_1_grt.timing.txt: $(BUILD)/%/4_cts.odb $(call src,flow/route.tcl) \
    $$(call src,constraints/$$*.func.sdc) $$($$*_MACRO_LIBS_SS) $$($$*_MACRO_LIBS_FF)
	$(call level_env,$*) ROUTE_STEP=global IN_DB=$< OUT_DB=$(@D)/5_1_grt.odb \
	  $(if $($*_GRT_ADJUSTMENTS),GRT_ADJUSTMENTS="$($*_GRT_ADJUSTMENTS)") \
	  TIMING_REPORT=$(@D)/5_1_grt.timing.txt \
	  $(OPENROAD) -exit -threads $(THREADS) -log $(@D)/5_1_grt.log flow/route.tcl

$(BUILD)/%/5_route.odb $(BUILD)/%/5_route.timing.txt: $(BUILD)/%/5_1_grt.odb $(call src,flow/route.tcl)
	$(call level_env,$*) ROUTE_STEP=detail THREADS=$(ROUTE_THREADS) IN_DB=$< \
	  OUT_DB=$(@D)/5_route.odb TIMING_REPORT=$(@D)/5_route.timing.txt \
	  $(OPENROAD) -exit -threads $(ROUTE_THREADS) -log $(@D)/5_2_route.log \
	  flow/route.tcl

# ----------------------------------------------------------------------------
# 5_3 ECO on the routed database (the top)
# ----------------------------------------------------------------------------

# The ECO passes ran at 8 threads up to run R07. Their detailed routing
# takes most of the top's run (2 h 48 min of R07's 5 h 41 min), and nothing
# else runs beside them, so they get 12 threads: about 27 GB at the router's
# peak, from R07's 18.8 GB at 8.
ECO_THREADS ?= 12

# An ECO pass is flow/eco.tcl run by flow/eco_pass.sh, which routes the
# pass again in a new session (flow/eco_retry.tcl) from the database that
# eco.tcl writes before its detailed routing, when the router stops on
# DRT-1231 (a pin without an access point) at a net that the pass did not
# change, as the first pass of trials T22 and T25 did.
ECO_SCRIPTS := flow/eco.tcl flow/eco_session.tcl flow/eco_route.tcl flow/eco_retry.tcl flow/eco_pass.sh

# Reads the router's extraction, balances the compute clock, repairs slew,
# setup and hold in the functional mode, legalises only new and resized
# cells, reroutes only the nets whose pins changed or moved, and extracts
# again.
$(BUILD)/%/5_3_eco.odb $(BUILD)/%/5_3_eco.spef $(BUILD)/%/5_3_eco.timing.txt: \
    $(BUILD)/%/5_route.odb $(call src,$(ECO_SCRIPTS) flow/eco_clock.tcl flow/clock_table.tcl) \
    $$($$*_CLOCK_TABLE) $$(call src,constraints/$$*.func.sdc) $$($$*_MACRO_LIBS_SS) $$($$*_MACRO_LIBS_FF)
	$(call level_env,$*) IN_DB=$< IN_SPEF=$(@D)/5_route.spef \
	  OUT_DB=$(@D)/5_3_eco.odb OUT_SPEF=$(@D)/5_3_eco.spef \
	  TIMING_REPORT=$(@D)/5_3_eco.timing.txt \
	  $(if $($*_GRT_ADJUSTMENTS),GRT_ADJUSTMENTS="$($*_GRT_ADJUSTMENTS)") \
	  $(ECO_MARGINS) ECO_CLOCK_BALANCE=$(or $($*_ECO_CLOCK_BALANCE),0) \
	  TILE_CLOCK_TABLE=$($*_CLOCK_TABLE) THREADS=$(ECO_THREADS) OPENROAD=$(OPENROAD) \
	  sh flow/eco_pass.sh $(@D)/5_3_eco.log

# A repair pass mends what the pass before left after its rerouting: in run
# E01 one pin 4.5 ps over the slew limit and one scan input 0.8 ps short of
# hold at sign-off, in run E02 one pin 0.2 ps over the slew limit. It runs
# the same script on the database and extraction of the pass before, without
# the balance and with the hold margin raised to 5 ps; the script's own
# reports (congestion, router markers, slew list) go to a folder of their
# own. Arguments: the pass before, this pass.
define eco_repair_pass
	mkdir -p $(@D)/$(2)
	$(call level_env,$*) IN_DB=$(@D)/$(1).odb IN_SPEF=$(@D)/$(1).spef OUT=$(@D)/$(2) \
	  OUT_DB=$(@D)/$(2).odb OUT_SPEF=$(@D)/$(2).spef \
	  TIMING_REPORT=$(@D)/$(2).timing.txt \
	  $(if $($*_GRT_ADJUSTMENTS),GRT_ADJUSTMENTS="$($*_GRT_ADJUSTMENTS)") \
	  ECO_SLEW_MARGIN=10 ECO_SLEW_MARGIN_PS=10 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 ECO_CLOCK_BALANCE=0 \
	  THREADS=$(ECO_THREADS) OPENROAD=$(OPENROAD) \
	  sh flow/eco_pass.sh $(@D)/$(2).log
endef

$(BUILD)/%/5_4_eco.odb $(BUILD)/%/5_4_eco.spef $(BUILD)/%/5_4_eco.timing.txt: \
    $(BUILD)/%/5_3_eco.odb $(call src,$(ECO_SCRIPTS)) \
    $$(call src,constraints/$$*.func.sdc) $$($$*_MACRO_LIBS_SS) $$($$*_MACRO_LIBS_FF)
	$(call eco_repair_pass,5_3_eco,5_4_eco)

# The second pass's router ended run R06 with one marker that its 64
# iterations did not clear (an M2 via beside g_tile[3]'s abstract). This step
# routes the nets that the pass's final marker report names again, with
# obstructions on the marker's layer and the routing layers beside it along
# the block edge that a marker touches; with no marker it passes the
# database through. Same thread count as the ECO passes.
$(BUILD)/%/5_5_clear.odb $(BUILD)/%/5_5_clear.spef $(BUILD)/%/5_5_clear.timing.txt: \
    $(BUILD)/%/5_4_eco.odb $(call src,flow/clear_markers.tcl flow/drc_markers.tcl) \
    $$(call src,constraints/$$*.func.sdc) $$($$*_MACRO_LIBS_SS) $$($$*_MACRO_LIBS_FF)
	mkdir -p $(@D)/5_5_clear
	$(call level_env,$*) IN_DB=$< IN_SPEF=$(@D)/5_4_eco.spef \
	  IN_MARKERS=$(@D)/5_4_eco/5_3_eco.drc.rpt OUT=$(@D)/5_5_clear \
	  OUT_DB=$(@D)/5_5_clear.odb OUT_SPEF=$(@D)/5_5_clear.spef \
	  TIMING_REPORT=$(@D)/5_5_clear.timing.txt \
	  $(if $($*_GRT_ADJUSTMENTS),GRT_ADJUSTMENTS="$($*_GRT_ADJUSTMENTS)") \
	  THREADS=$(ECO_THREADS) \
	  $(OPENROAD) -exit -threads $(ECO_THREADS) -log $(@D)/5_5_clear.log flow/clear_markers.tcl


# ----------------------------------------------------------------------------
# 6 Fill, netlist and GDS
# ----------------------------------------------------------------------------

# Fillers in every flavour used, since each keeps to its own implant
FILL_CELLS := $(foreach vt,$(VT),$(addsuffix _ASAP7_75t_$(call vt_tag,$(vt)),FILLERxp5 FILLER))
CELL_GDS   := $(foreach vt,$(VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.gds $(BUILD)/%/6_final.v: \
    $(BUILD)/$$*/$$($$*_ROUTED).odb $(call src,flow/final.tcl) $$($$*_MACRO_GDS)
	$(call level_env,$*) IN_DB=$< OUT_STEM=$(@D)/6_final \
	  FILL_CELLS="$(FILL_CELLS)" CELL_GDS="$(CELL_GDS)" MACRO_GDS="$($*_MACRO_GDS)" \
	  MERGE_SCRIPT=$(FLOW_HOME)/util/def2stream.py \
	  $(OPENROAD) -exit -threads $(THREADS) -log $(@D)/6_final.log flow/final.tcl

# ----------------------------------------------------------------------------
# Tile views for the top
# ----------------------------------------------------------------------------

# The top reads the routed tile: its abstract, and a timing view a corner
# from the tile's own parasitics, each corner in a session of its own.
TILE_DB   := $(BUILD)/match_tile/6_final.odb
TILE_SPEF := $(BUILD)/match_tile/5_route.spef

# The abstract closes M1 to M6 over the whole outline and keeps the pins that
# the floorplan placed, so it is the same from the floorplan on and lets the
# top start while the tile is routed.
$(TILE_LEF): $(BUILD)/match_tile/2_floorplan.odb $(call src,flow/tile_abstract.tcl)
	TILE_ABSTRACT_SOURCE=$< TILE_LEF=$@ $(OPENROAD) -exit -threads $(THREADS) \
	  -log $(@D)/2_abstract.log flow/tile_abstract.tcl

# Each view then gets its tables over the port edges and its supply pins,
# at the corner's nominal voltage from the cell libraries.
VIEW_STEPS := flow/views.tcl flow/view_tables.py flow/liberty_supplies.py flow/liberty_text.py

# Arguments: corner, cell libraries
define view_finish
	$(PYTHON) flow/view_tables.py $@ --grid $(basename $@).grid
	$(PYTHON) flow/liberty_supplies.py $@ --cell-libs $(2)
endef

$(BUILD)/match_tile/match_tile.%.lib: $(TILE_DB) $(TILE_SPEF) $(call src,$(VIEW_STEPS)) \
    $(call src,constraints/match_tile.func.sdc)
	$(call level_env,match_tile) IN_DB=$< IN_SPEF=$(TILE_SPEF) OUT_LIB=$@ \
	  VIEW_CORNER=$* VIEW_LIBS="$(LIBS_$(call upper,$*))" VIEW_MACRO_LIBS= \
	  $(OPENROAD) -exit -threads $(THREADS) -log $(@D)/6_view_$*.log flow/views.tcl
	$(call view_finish,$*,$(LIBS_$(call upper,$*)))

# The view's writer must refuse an input limit of 310 ps on the routed tile:
# an edge of 310 ps at the inputs leaves first loads over the cells' 320 ps.
VIEW_SELFTEST := $(BUILD)/checks/view_limit

check-view-limit-selftest:
	@$(call require_files,$(TILE_DB) $(TILE_SPEF))
	rm -rf $(VIEW_SELFTEST) && mkdir -p $(VIEW_SELFTEST)
	@if $(call level_env,match_tile) IN_DB=$(TILE_DB) IN_SPEF=$(TILE_SPEF) \
	    OUT_LIB=$(VIEW_SELFTEST)/match_tile.ss.lib VIEW_CORNER=ss VIEW_LIBS="$(LIBS_SS)" \
	    VIEW_MACRO_LIBS= VIEW_INPUT_MAX_TRANSITION=310 \
	    $(OPENROAD) -exit -threads $(THREADS) -log $(VIEW_SELFTEST)/view.log flow/views.tcl \
	    > $(VIEW_SELFTEST)/view.out 2>&1; then \
	  echo "selftest: an input limit of 310 ps was written into the tile's view"; exit 1; fi
	@grep 'inputs at 310 ps' $(VIEW_SELFTEST)/view.log
	@grep -q 'an input transition of 310 ps leaves [0-9]* pins of match_tile over their slew limit' \
	    $(VIEW_SELFTEST)/view.out || \
	  { echo "selftest: the view stopped, but not on the input limit"; exit 1; }
	@echo "selftest: an input limit of 310 ps was refused"

# The tile's flops behind its clock pin, by the slew at that pin, from the
# routed tile's netlist and parasitics at each corner. The top's tree and its
# clock balance read the slow corner's table.
$(BUILD)/match_tile/clock_table.%.txt: $(BUILD)/match_tile/6_final.v $(TILE_SPEF) \
    $(call src,flow/tile_clock_table.tcl) $(call src,constraints/match_tile.func.sdc)
	TABLE_CORNER=$* TABLE_LIBS="$(LIBS_$(call upper,$*))" TILE_NETLIST=$< \
	  TILE_SPEF=$(TILE_SPEF) TILE_SDC=constraints/match_tile.func.sdc TABLE_OUT=$@ \
	  $(STA) -no_init -no_splash -exit flow/tile_clock_table.tcl > $(@D)/clock_table_$*.log 2>&1 \
	  || { grep -E '^Error' $(@D)/clock_table_$*.log; exit 1; }

TILE_CLOCK_TABLE := $(BUILD)/match_tile/clock_table.ss.txt
match_tile_CLOCK_TABLE   :=
match_engine_CLOCK_TABLE := $(TILE_CLOCK_TABLE)

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

check_env = $(call level_env,$(1)) SCAN_PKG=$(RTL_PKG)

# The placed databases are read as they stand and are not prerequisites, so
# that a check never starts a flow stage; a missing database fails the check.
require_files = for file in $(1); do test -s "$$file" || \
	  { echo "FAIL  missing input $$file"; exit 1; }; done

check-floorplan: flow/check_floorplan.py
	@$(call require_files,$(BUILD)/match_tile/3_place.odb $(BUILD)/match_engine/3_place.odb)
	$(call check_env,match_tile) $(OPENROAD) -python -exit \
	  flow/check_floorplan.py $(BUILD)/match_tile/3_place.odb
	$(call check_env,match_engine) $(OPENROAD) -python -exit \
	  flow/check_floorplan.py $(BUILD)/match_engine/3_place.odb

check-floorplan-selftest: check-floorplan-selftest-tile check-floorplan-selftest-top

# A copy of the placed tile with key_valid moved to the north edge must fail
check-floorplan-selftest-tile: flow/check_floorplan.py
	@$(call require_files,$(BUILD)/match_tile/3_place.odb)
	mkdir -p $(BUILD)/match_tile/selftest
	printf '%s\n' "read_db $(BUILD)/match_tile/3_place.odb" \
	  'set die [ord::get_die_area]' \
	  'set x [expr {([lindex $$die 0] + [lindex $$die 2]) / 2}]' \
	  'place_pin -pin_name key_valid -layer M5 -location [list $$x [lindex $$die 3]] -pin_size {0.024 0.2} -force_to_die_boundary' \
	  "write_db $(BUILD)/match_tile/selftest/north_pin.odb" \
	  | $(OPENROAD) -no_init -exit > $(BUILD)/match_tile/selftest/north_pin.log
	$(call check_env,match_tile) $(OPENROAD) -python -exit \
	  flow/check_floorplan.py $(BUILD)/match_tile/3_place.odb
	if $(call check_env,match_tile) $(OPENROAD) -python -exit \
	    flow/check_floorplan.py $(BUILD)/match_tile/selftest/north_pin.odb; then \
	  echo "selftest: the moved pin was not caught"; exit 1; \
	else \
	  echo "selftest: the moved pin was caught"; \
	fi

# A copy of the placed top with one tile moved onto the keep-out must fail
check-floorplan-selftest-top: flow/check_floorplan.py
	@$(call require_files,$(BUILD)/match_engine/3_place.odb)
	mkdir -p $(BUILD)/match_engine/selftest
	printf '%s\n' "read_db $(BUILD)/match_engine/3_place.odb" \
	  'set block [ord::get_db_block]' \
	  'set die [$$block getDieArea]' \
	  'set tile [$$block findInst {g_tile\[2\].u_tile}]' \
	  '$$tile setPlacementStatus PLACED' \
	  '$$tile setLocation [expr {[$$die dx] / 3 - [[$$tile getMaster] getWidth] / 2}] [[$$tile getBBox] yMin]' \
	  "write_db $(BUILD)/match_engine/selftest/tile_in_keep_out.odb" \
	  | $(OPENROAD) -no_init -exit > $(BUILD)/match_engine/selftest/tile_in_keep_out.log
	if $(call check_env,match_engine) $(OPENROAD) -python -exit \
	    flow/check_floorplan.py $(BUILD)/match_engine/selftest/tile_in_keep_out.odb; then \
	  echo "selftest: the tile in the keep-out was not caught"; exit 1; \
	else \
	  echo "selftest: the tile in the keep-out was caught"; \
	fi

# ----------------------------------------------------------------------------
# CI: tile through global placement, then the stage checks
# ----------------------------------------------------------------------------

CI_DB  := $(BUILD)/match_tile/3_1_gplace.odb
CI_DIR := $(BUILD)/match_tile/ci

ci_checks = $(call level_env,match_tile) IN_DB=$(1) SDC=$(2) CHECK_DIR=$(CI_DIR) \
  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/ci_checks.tcl

# The flow builds into a folder of its own, so that it never mixes with the
# working build.
ci-folder:
	@if [ "$(BUILD)" = build ]; then \
	  echo "ci-flow: name a build folder of its own, such as BUILD=/tmp/ci"; exit 1; fi

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every register behind a clock gate is unclocked. The shift SDC
# is checked for names only, and its endpoints are left to sign-off.
ci-flow: ci-folder $(CI_DB) flow/ci_checks.tcl
	mkdir -p $(CI_DIR)
	$(call ci_checks,$(CI_DB),constraints/match_tile.func.sdc) \
	  > $(CI_DIR)/func.log 2>&1 || { grep -E '^(FAIL|ci_checks)' $(CI_DIR)/func.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(CI_DIR)/func.log
	CHECKS=sdc $(call ci_checks,$(CI_DB),constraints/match_tile.shift.sdc) \
	  > $(CI_DIR)/shift.log 2>&1 || { grep -E '^(FAIL|ci_checks)' $(CI_DIR)/shift.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(CI_DIR)/shift.log
	@echo "ci-flow: match_tile passed the stage checks in $(BUILD)"

# Each check must fail once on a faulty input: a misspelled port, a dropped
# output budget, a cell cut from VDD and an SRAM off the site grid.
ci_expect_fail = if $(call ci_checks,$(1),$(2)) > $(CI_DIR)/$(3).log 2>&1; then \
	  echo "ci-flow-selftest: $(3) passed the checks"; exit 1; fi; \
	grep -q '^FAIL  $(4)' $(CI_DIR)/$(3).log || \
	  { echo "ci-flow-selftest: $(3) failed, but not on $(4)"; exit 1; }; \
	grep '^FAIL  $(4)' $(CI_DIR)/$(3).log; \
	echo "ci-flow-selftest: $(3) caught"

ci-flow-selftest: ci-folder $(CI_DB) flow/ci_checks.tcl flow/ci_faults.tcl
	mkdir -p $(CI_DIR)
	sed 's/get_ports scan_en\]/get_ports scan_enable]/' constraints/match_tile.func.sdc \
	  > $(CI_DIR)/misspelled_port.sdc
	sed '/set_output_delay/d' constraints/match_tile.func.sdc > $(CI_DIR)/no_output_delay.sdc
	IN_DB=$(CI_DB) OUT_DIR=$(CI_DIR) FAULT_MACRO=fakeram_256x128 \
	  FAULT_MACRO_LEF=$(LEF_DIR)/fakeram_256x128.lef \
	  $(OPENROAD) -exit -no_splash flow/ci_faults.tcl > $(CI_DIR)/faults.log 2>&1
	@$(call ci_expect_fail,$(CI_DB),$(CI_DIR)/misspelled_port.sdc,misspelled_port,sdc objects)
	@$(call ci_expect_fail,$(CI_DB),$(CI_DIR)/no_output_delay.sdc,no_output_delay,constrained)
	@$(call ci_expect_fail,$(CI_DIR)/no_supply.odb,constraints/match_tile.func.sdc,no_supply,supply pins)
	@$(call ci_expect_fail,$(CI_DIR)/off_grid_macro.odb,constraints/match_tile.func.sdc,off_grid_macro,placement)
	@echo "ci-flow-selftest: every check failed on its faulty input"

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

PICTURE_LIMIT := 307200

pictures: doc/images/match_tile_placed.png doc/images/match_engine_placed.png \
  doc/images/match_tile_routed.png doc/images/match_engine_routed.png

# Routed views show the signal layers only, under the power straps
doc/images/match_tile_routed.png: $(BUILD)/match_tile/6_final.odb flow/picture.py
	mkdir -p $(@D)
	$(PYTHON) flow/picture.py $< $@ --width 700 --layers M2,M3,M4,M5
	test $$(stat -c %s $@) -lt $(PICTURE_LIMIT)

doc/images/match_engine_routed.png: $(BUILD)/match_engine/6_final.odb $(TILE_LEF) \
    flow/picture.py
	mkdir -p $(@D)
	$(PYTHON) flow/picture.py $< $@ --lef $(TILE_LEF) --width 1600 --layers M4,M5,M6,M7
	test $$(stat -c %s $@) -lt $(PICTURE_LIMIT)

doc/images/match_tile_placed.png: $(BUILD)/match_tile/3_place.odb flow/picture.py
	mkdir -p $(@D)
	$(PYTHON) flow/picture.py $< $@ --width 700
	test $$(stat -c %s $@) -lt $(PICTURE_LIMIT)

# The top leaves out M6 to M9, whose grid would hide the cells and the keep-out
doc/images/match_engine_placed.png: $(BUILD)/match_engine/3_place.odb $(TILE_LEF) \
    flow/picture.py
	mkdir -p $(@D)
	$(PYTHON) flow/picture.py $< $@ --lef $(TILE_LEF) --width 1600 --layers M4,M5
	test $$(stat -c %s $@) -lt $(PICTURE_LIMIT)

clean-tile:
	rm -rf $(BUILD)/match_tile

clean-top:
	rm -rf $(BUILD)/match_engine

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

include ci.mk
include checks.mk
include own_checks.mk
include signoff.mk
include full_frame.mk
include formal.mk
include review.mk
