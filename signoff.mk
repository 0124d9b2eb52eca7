# ============================================================================
# signoff.mk : full build, hand-off views, sign-off and own checks
# ============================================================================

SIGNOFF ?= signoff
HANDOFF := $(BUILD)/handoff
CORNERS := ss ff tt
LEVELS  := match_tile match_engine

.PHONY: signoff signoff-build signoff-runs own-checks handoff check-keep-out \
  check-keep-out-selftest check-floorplan-final

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------

# For each level: GDS, abstract LEF, netlist, Liberty at each corner (each in
# a session of its own), SPEF, and SDC of each mode; and the manifest, with
# the reference model, which is part of the hand-off.
MODES            := func shift
HANDOFF_SUFFIXES := .gds .lef .v .spef $(MODES:%=.%.sdc) $(CORNERS:%=.%.lib)
HANDOFF_VIEWS    := $(foreach level,$(LEVELS),\
  $(addprefix $(HANDOFF)/$(level)/$(level),$(HANDOFF_SUFFIXES)))
HANDOFF_MODEL    := $(addprefix $(HANDOFF)/,$(sort $(wildcard model/*.py)))
HANDOFF_MANIFEST := $(HANDOFF)/MANIFEST
HANDOFF_SOURCE   ?= commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(if \
  $(shell git status --porcelain --untracked-files=no 2>/dev/null), with local changes)

.PHONY: handoff-as-built

handoff: $(HANDOFF_VIEWS) $(HANDOFF_MANIFEST)

# The views of the databases that make has built. With HANDOFF_AS_BUILT set,
# the databases and the tile's views are no prerequisites: the views are then
# written from them as they stand, as the checks read theirs, so that a build
# folder whose sources have since moved on gives its views without starting a
# flow stage. make handoff-as-built does that and fails on a missing input.
handoff_built = $(if $(HANDOFF_AS_BUILT),,$(1))

HANDOFF_INPUTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb \
  $(BUILD)/$(level)/6_final.gds $(BUILD)/$(level)/6_final.v $(call routed_spef,$(level))) \
  $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF) $(TILE_LIB_TT)

handoff-as-built:
	@$(call require_files,$(HANDOFF_INPUTS))
	$(MAKE) --no-print-directory handoff HANDOFF_AS_BUILT=1

$(HANDOFF)/%.gds: $$(call handoff_built,$(BUILD)/$$(*D)/6_final.gds)
	mkdir -p $(@D)
	cp $(BUILD)/$(*D)/6_final.gds $@

$(HANDOFF)/%.v: $$(call handoff_built,$(BUILD)/$$(*D)/6_final.v)
	mkdir -p $(@D)
	cp $(BUILD)/$(*D)/6_final.v $@

$(HANDOFF)/%.spef: $$(call handoff_built,$$(call routed_spef,$$(*D)))
	mkdir -p $(@D)
	cp $(call routed_spef,$(*D)) $@

$(HANDOFF)/match_tile/match_tile.lef: $(call handoff_built,$(TILE_LEF))
	mkdir -p $(@D)
	cp $(TILE_LEF) $@

$(HANDOFF)/match_tile/match_tile.%.lib: $$(call handoff_built,$(BUILD)/match_tile/match_tile.$$*.lib)
	mkdir -p $(@D)
	cp $(BUILD)/match_tile/match_tile.$*.lib $@

# The top's abstract keeps the tool's own obstructions, since nothing routes
# over it at a further level. They cover the whole core, so the monitor's
# keep-out is cut out of them on M1 to M5 and the implant layers, where the
# final DEF's blockages put it, for the monitor to be placed there.
$(HANDOFF)/match_engine/match_engine.lef: $(call handoff_built,$(BUILD)/match_engine/6_final.odb) \
    $(call src,flow/lef_keep_out.py)
	mkdir -p $(@D)
	printf '%s\n' "read_db $(BUILD)/match_engine/6_final.odb" "write_abstract_lef -bloat_occupied_layers $@.bloated" \
	  | $(OPENROAD) -no_init -exit -threads $(THREADS) > $(@D)/lef.log 2>&1 \
	  || { cat $(@D)/lef.log; exit 1; }
	$(PYTHON) flow/lef_keep_out.py $@.bloated --def $(BUILD)/match_engine/6_final.def \
	  --tech-lef $(TECH_LEF) -o $@
	rm $@.bloated

# One corner a session, like the tile's views
$(HANDOFF)/match_engine/match_engine.%.lib: \
    $(call handoff_built,$(BUILD)/match_engine/6_final.odb $(call routed_spef,match_engine) $(TILE_LIB_SS) $(TILE_LIB_FF) $(TILE_LIB_TT)) \
    $(SRAM_FLOW_LIBS) $(call src,$(VIEW_STEPS) constraints/match_engine.func.sdc)
	mkdir -p $(@D)
	$(call level_env,match_engine) IN_DB=$(BUILD)/match_engine/6_final.odb \
	  IN_SPEF=$(call routed_spef,match_engine) \
	  OUT_LIB=$@ VIEW_CORNER=$* VIEW_LIBS="$(LIBS_$(call upper,$*))" \
	  VIEW_MACRO_LIBS="$(match_engine_MACRO_LIBS_$(call upper,$*))" \
	  $(OPENROAD) -exit -threads $(THREADS) -log $(@D)/view_$*.log flow/views.tcl
	$(call view_finish,$*,$(LIBS_$(call upper,$*)))

# One mode a session, resolved on the routed layout at the slow corner.
# Arguments: mode.
define handoff_sdc
	mkdir -p $(@D)
	$(call level_env,$(*D)) IN_DB=$(BUILD)/$(*D)/6_final.odb IN_SPEF=$(call routed_spef,$(*D)) \
	  OUT_SDC=$@ VIEW_MODE=$(1) VIEW_LIBS="$(LIBS_SS)" VIEW_MACRO_LIBS="$($(*D)_MACRO_LIBS_SS)" \
	  $(OPENROAD) -exit -threads $(THREADS) -log $(@D)/sdc_$(1).log flow/handoff_sdc.tcl
endef

handoff_sdc_inputs = $(call handoff_built,$(BUILD)/$(*D)/6_final.odb $(call routed_spef,$(*D)) \
  $(if $(filter match_engine,$(*D)),$(TILE_LIB_SS))) $(if $(filter match_engine,$(*D)),$(SRAM_FLOW_LIBS)) \
  $(call src,flow/handoff_sdc.tcl constraints/$(*D).$(1).sdc)

$(HANDOFF)/%.func.sdc: $$(call handoff_sdc_inputs,func)
	$(call handoff_sdc,func)

$(HANDOFF)/%.shift.sdc: $$(call handoff_sdc_inputs,shift)
	$(call handoff_sdc,shift)

# The reference model as committed
$(HANDOFF)/model/%.py: model/%.py
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) $(HANDOFF_MODEL) $(call src,flow/handoff_manifest.py)
	$(PYTHON) flow/handoff_manifest.py write $@ --source "$(HANDOFF_SOURCE)" \
	  --views $(HANDOFF_VIEWS) --model $(HANDOFF_MODEL)

# ----------------------------------------------------------------------------
# Keep-out in the top's GDS
# ----------------------------------------------------------------------------

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_GDS        ?= $(BUILD)/match_engine/6_final.gds

check-keep-out: $(TOP_GDS) flow/check_keep_out.py
	$(KLAYOUT_PYTHON) flow/check_keep_out.py $(TOP_GDS)

# A copy of the top's GDS with one M3 wire drawn across the keep-out must fail
check-keep-out-selftest: $(TOP_GDS) flow/check_keep_out.py
	mkdir -p $(BUILD)/checks/keep_out
	$(KLAYOUT_PYTHON) -c "import klayout.db as k; l = k.Layout(); l.read('$(TOP_GDS)'); \
	  t = l.cell('match_engine'); b = t.bbox(); x = b.left + b.width() // 3; \
	  y = b.bottom + b.height() // 2; s = int(0.024 / l.dbu); \
	  t.shapes(l.layer(30, 0)).insert(k.Box(x - 40000, y - s, x + 40000, y + s)); \
	  l.write('$(BUILD)/checks/keep_out/wire_across.gds')"
	if $(KLAYOUT_PYTHON) flow/check_keep_out.py $(BUILD)/checks/keep_out/wire_across.gds; then \
	  echo "selftest: the wire across the keep-out was not caught"; exit 1; \
	else \
	  echo "selftest: the wire across the keep-out was caught"; \
	fi

# ----------------------------------------------------------------------------
# Floorplan targets on the final databases
# ----------------------------------------------------------------------------

check-floorplan-final: $(BUILD)/match_tile/6_final.odb $(BUILD)/match_engine/6_final.odb \
    flow/check_floorplan.py
	$(call check_env,match_tile) $(OPENROAD) -python -exit \
	  flow/check_floorplan.py $(BUILD)/match_tile/6_final.odb
	$(call check_env,match_engine) $(OPENROAD) -python -exit \
	  flow/check_floorplan.py $(BUILD)/match_engine/6_final.odb

# ----------------------------------------------------------------------------
# Full run
# ----------------------------------------------------------------------------

OWN_CHECKS := check-floorplan check-floorplan-final check-keep-out check-keep-out-selftest \
  check-scan-shift check-scan-shift-selftest check-reset-x check-reset-x-selftest \
  check-flat-timing check-clock-skew check-flat-slew check-slvt check-own-selftest \
  check-view-limit-selftest \
  check-handoff-readback check-handoff-readback-selftest \
  check-review-sram check-review-sram-selftest

signoff-build:
	$(MAKE) --no-print-directory final-tile tile-views final-top handoff

# One level's run, its verdict line kept; only SIGNOFF PASS counts. After a
# change that moves the main figures (cell area, slack), the full run is
# made with SIGNOFF_RUN_ARGS=--record, which renews runs/signoff.csv; that
# file is then committed, and every later run is judged against it.
SIGNOFF_RUN_ARGS ?=

signoff-run-%:
	@$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_RUN_ARGS) > $(BUILD)/signoff.$*.log 2>&1; \
	verdict=$$(tail -n 1 $(BUILD)/signoff.$*.log); \
	echo "$*: $$verdict"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac

signoff-runs:
	@status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory signoff-run-$$level || status=1; \
	done; \
	exit $$status

# The checks on the flat sessions share them and run one after another,
# beside the rest. Each check's verdict is printed in the list's order.
OWN_CHECKS_FLAT := check-flat-timing check-clock-skew check-own-selftest

# The scan shift check and its self-test simulate the netlists (about 50
# minutes together in run R07), so they run beside the rest too.
OWN_CHECKS_SCAN := check-scan-shift check-scan-shift-selftest

# The design review's cases on the top's tree stage (review.mk), the
# self-test after the cases, since it reads their figures
OWN_CHECKS_REVIEW := check-review-sram check-review-sram-selftest

own_check_loop = for check in $(1); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/own.$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  else \
	    echo "FAIL  $$check (see $(BUILD)/own.$$check.log)"; \
	  fi; \
	done

own-checks:
	@rm -f $(BUILD)/own.flat.out $(BUILD)/own.scan.out $(BUILD)/own.review.out $(BUILD)/own.rest.out
	@{ $(call own_check_loop,$(OWN_CHECKS_FLAT)); } > $(BUILD)/own.flat.out & \
	flat=$$!; \
	{ $(call own_check_loop,$(OWN_CHECKS_SCAN)); } > $(BUILD)/own.scan.out & \
	scan=$$!; \
	{ $(call own_check_loop,$(OWN_CHECKS_REVIEW)); } > $(BUILD)/own.review.out & \
	review=$$!; \
	{ $(call own_check_loop,$(filter-out $(OWN_CHECKS_FLAT) $(OWN_CHECKS_SCAN) $(OWN_CHECKS_REVIEW),$(OWN_CHECKS))); } > $(BUILD)/own.rest.out; \
	wait $$flat; \
	wait $$scan; \
	wait $$review; \
	status=0; \
	for check in $(OWN_CHECKS); do \
	  line=$$(grep -h -E "^(PASS|FAIL)  $$check( |$$)" $(BUILD)/own.flat.out $(BUILD)/own.scan.out $(BUILD)/own.review.out $(BUILD)/own.rest.out); \
	  if [ -z "$$line" ]; then line="FAIL  $$check (no verdict)"; fi; \
	  echo "$$line"; \
	  case "$$line" in PASS*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# The sign-off configurations name build/, so the full run builds there. A
# stage that fails stops only what depends on it, and the run still judges
# the rest. The tile's sign-off run starts once the tile and its views are
# built and runs beside the top's build; the top's runs beside the own
# checks. Neither has make prerequisites, so nothing is built twice at once.
# The views, a session a corner, are made three at a time once the level's
# final database stands (about 5 GB each at the top).
# The top's run reads the tile's run under build/signoff (its verdict on the
# same GDS, and its power), and a run empties its folder when it starts, so
# the top's run starts only once the tile's has ended. When no stage needs
# building, the two runs would otherwise start together, and the top's found
# no tile run (levels failed and the power lacked the tiles, R07 section 5).
signoff:
	@if [ "$(BUILD)" != build ]; then \
	  echo "signoff: the sign-off configurations read build/, so BUILD must be build"; \
	  exit 1; fi
	@status=0; \
	$(MAKE) --no-print-directory -k final-tile || status=1; \
	$(MAKE) --no-print-directory -k -j 3 tile-views || status=1; \
	$(MAKE) --no-print-directory signoff-run-match_tile > $(BUILD)/signoff-run.match_tile.out 2>&1 & \
	tile_run=$$!; \
	$(MAKE) --no-print-directory -k final-top || status=1; \
	$(MAKE) --no-print-directory -k -j 3 handoff || status=1; \
	wait $$tile_run || status=1; \
	$(MAKE) --no-print-directory signoff-run-match_engine > $(BUILD)/signoff-run.match_engine.out 2>&1 & \
	top_run=$$!; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	wait $$top_run || status=1; \
	cat $(BUILD)/signoff-run.match_tile.out $(BUILD)/signoff-run.match_engine.out; \
	if [ $$status -ne 0 ]; then echo "signoff: not signed off"; exit 1; fi; \
	echo "signoff: every level passed and every own check passed"

# ----------------------------------------------------------------------------
# Read-back of the hand-off views
# ----------------------------------------------------------------------------

STA ?= sta
READBACK_BUILD := $(BUILD)/checks/handoff_readback

# The views are read as they stand and are no prerequisites, so that the
# check never starts a flow stage; a missing view fails it. Arguments: the
# hand-off folder, the work folder, further options.
handoff_readback = $(PYTHON) flow/check_handoff_readback.py --handoff $(1) --work $(2) \
  --libs-ss "$(LIBS_SS)" --libs-ff "$(LIBS_FF)" --libs-tt "$(LIBS_TT)" --sram-libs "$(SRAM_LIBS)" \
  --lefs "$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" --openroad $(OPENROAD) --sta $(STA) \
  --klayout-python $(KLAYOUT_PYTHON) --jobs 4 $(3)

.PHONY: check-handoff-readback check-handoff-readback-selftest

check-handoff-readback:
	$(call handoff_readback,$(HANDOFF),$(READBACK_BUILD))

# It must fail on a hand-off without the top's FF Liberty, on a view with a
# misspelled pin (s_axis_tvalld), on an earliest output 5 ps later than the
# view's (m_axis_tdata[0] at SS), on a hold 5 ps short (m_axis_tready at SS),
# and on a view without supply pins (the tile at TT). Both ports lie within
# 1.2 ps of the database on R07's views, so 5 ps takes them past the 2 ps.
# Each faulty copy links to the hand-off and has a view and a manifest of its
# own; the arcs are compared only where the fault lies.
READBACK_SELFTEST := $(READBACK_BUILD)/selftest

# Arguments: case, mutant, view, port, options of the check, expected FAIL line
define readback_case
	rm -rf $(READBACK_SELFTEST)/$(1) && cp -rs $(abspath $(HANDOFF)) $(READBACK_SELFTEST)/$(1)
	$(PYTHON) flow/handoff_mutants.py $(2) --handoff $(READBACK_SELFTEST)/$(1) --view $(3) $(if $(4),--port '$(4)')
	@if $(call handoff_readback,$(READBACK_SELFTEST)/$(1),$(READBACK_SELFTEST)/$(1).work,$(5)) \
	    > $(READBACK_SELFTEST)/$(1).log 2>&1; then \
	  echo "selftest: $(1) was not caught"; exit 1; fi
	@grep '^FAIL' $(READBACK_SELFTEST)/$(1).log | head -5
	@grep -q -- '$(6)' $(READBACK_SELFTEST)/$(1).log || \
	  { echo "selftest: $(1) failed for another reason"; exit 1; }
	@echo "selftest: $(1) was caught"
endef

check-handoff-readback-selftest:
	rm -rf $(READBACK_SELFTEST) && mkdir -p $(READBACK_SELFTEST)
	cp -rs $(abspath $(HANDOFF)) $(READBACK_SELFTEST)/missing_view
	rm $(READBACK_SELFTEST)/missing_view/match_engine/match_engine.ff.lib
	@if $(call handoff_readback,$(READBACK_SELFTEST)/missing_view,$(READBACK_SELFTEST)/missing_view.work) \
	    > $(READBACK_SELFTEST)/missing_view.log 2>&1; then \
	  echo "selftest: the missing FF Liberty was not caught"; exit 1; fi
	@grep '^FAIL' $(READBACK_SELFTEST)/missing_view.log
	@grep -q '^FAIL  views         missing view match_engine/match_engine.ff.lib' $(READBACK_SELFTEST)/missing_view.log || \
	  { echo "selftest: the hand-off without its FF Liberty failed for another reason"; exit 1; }
	@echo "selftest: the missing FF Liberty was caught"
	$(call readback_case,misspelled_pin,rename-pin,match_engine/match_engine.ss.lib,s_axis_tvalid,\
	  --levels match_engine --corners ss,^FAIL  read-back .*ports of LEF and match_engine.ss.lib)
	$(call readback_case,early_later,early-later,match_engine/match_engine.ss.lib,m_axis_tdata[0],\
	  --levels match_engine --corners ss,^FAIL  optimistic    match_engine m_axis_tdata\[0\] earliest output at SS)
	$(call readback_case,hold_lower,hold-lower,match_engine/match_engine.ss.lib,m_axis_tready,\
	  --levels match_engine --corners ss,^FAIL  optimistic    match_engine m_axis_tready hold at SS)
	$(call readback_case,no_supplies,no-supplies,match_tile/match_tile.tt.lib,,\
	  --levels match_tile --corners tt,^FAIL  supplies      match_tile/match_tile.tt.lib: voltage_map VDD)

# ----------------------------------------------------------------------------
# Slack around the SRAMs, from the hand-off views
# ----------------------------------------------------------------------------

# For the integration notes: the worst setup and hold slack through each
# SRAM's read data and into its inputs at SS and FF, read from the hand-off
# views as they stand.
SRAM_BUDGETS := $(BUILD)/checks/sram_budgets

.PHONY: handoff-sram-budgets

handoff-sram-budgets:
	@$(call require_files,$(addprefix $(HANDOFF)/match_engine/match_engine,.v .spef .func.sdc) \
	  $(HANDOFF)/match_tile/match_tile.ss.lib $(HANDOFF)/match_tile/match_tile.ff.lib)
	mkdir -p $(SRAM_BUDGETS)
	for corner in ss ff; do \
	  libs="$(LIBS_SS)"; [ $$corner = ff ] && libs="$(LIBS_FF)"; \
	  SRAM_OUT=$(SRAM_BUDGETS)/$$corner.tsv SRAM_CORNER=$$corner \
	  SRAM_LIBS_ALL="$$libs $(SRAM_LIBS) $(HANDOFF)/match_tile/match_tile.$$corner.lib" \
	  SRAM_NETLIST=$(HANDOFF)/match_engine/match_engine.v SRAM_SPEF=$(HANDOFF)/match_engine/match_engine.spef \
	  SRAM_SDC=$(HANDOFF)/match_engine/match_engine.func.sdc \
	  $(STA) -no_init -no_splash -exit flow/sram_budgets.tcl > $(SRAM_BUDGETS)/$$corner.log 2>&1 & \
	done; wait
	cat $(SRAM_BUDGETS)/ss.tsv $(SRAM_BUDGETS)/ff.tsv

# ----------------------------------------------------------------------------
# Generated tables of doc/integration.rst
# ----------------------------------------------------------------------------

# The pin, supply and obstruction tables come from the top's hand-off LEF,
# the port arcs from its Liberty views; INTEGRATION_SOURCE names the run.
INTEGRATION_DOC    := doc/integration.rst
INTEGRATION_SOURCE ?= run R04

.PHONY: integration-tables check-integration-tables

integration_tables = $(PYTHON) flow/lef_pin_table.py $(HANDOFF)/match_engine/match_engine.lef \
	  --source "the top's hand-off LEF of $(INTEGRATION_SOURCE) with the keep-out opened by flow/lef_keep_out.py" \
	  --doc $(INTEGRATION_DOC) $(1) && \
	$(PYTHON) flow/lib_port_table.py --ss $(HANDOFF)/match_engine/match_engine.ss.lib \
	  --ff $(HANDOFF)/match_engine/match_engine.ff.lib \
	  --source "the top's hand-off Liberty views of $(INTEGRATION_SOURCE)" --doc $(INTEGRATION_DOC) $(1)

integration-tables:
	$(call integration_tables,)

check-integration-tables:
	$(call integration_tables,--check)
