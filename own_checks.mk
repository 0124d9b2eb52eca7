# ============================================================================
# own_checks.mk : flat timing, clock skew and SLVT share
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
BUILD     ?= build
PYTHON    ?= python3
STA       ?= sta

FLAT_BUILD := $(BUILD)/flat

.PHONY: check-flat-timing check-clock-skew check-slvt check-own-selftest \
  check-flat-slew check-flat-slew-selftest \
  check-flat-timing-selftest check-flat-annotation-selftest \
  check-clock-skew-selftest check-slvt-selftest flat-sessions flat-force

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

FLAT_TOP_NETLIST  ?= $(BUILD)/match_engine/6_final.v
FLAT_TOP_SPEF     ?= $(call routed_spef,match_engine)
FLAT_TILE_NETLIST ?= $(BUILD)/match_tile/6_final.v
FLAT_TILE_SPEF    ?= $(BUILD)/match_tile/5_route.spef
# The hand-off SDC, as the timer resolved it on the routed top, so that the
# port budgets count from the same register as in sign-off and in the
# integration notes (a top register near the mean of the top's registers).
# Resolved flat, the mean would take in the tiles' flops as well, 16.5 ps
# later at SS on run R03.
FLAT_SDC          ?= $(BUILD)/handoff/match_engine/match_engine.func.sdc

# Timing repair may pick SLVT cells, so the SLVT twin of every RVT library
# of the flow is read as well.
slvt_twins = $(filter-out $(LIBS_$(1)),$(foreach lib,$(LIBS_$(1)),\
  $(if $(findstring _RVT_$(1)_,$(lib)),$(subst _RVT_$(1)_,_SLVT_$(1)_,$(lib)))))

FLAT_LIBS_ss ?= $(LIBS_SS) $(call slvt_twins,SS) $(SRAM_LIBS)
FLAT_LIBS_ff ?= $(LIBS_FF) $(call slvt_twins,FF) $(SRAM_LIBS)

FLAT_TILES       ?= 8
FLAT_SKEW_LIMIT  ?= 100
SLVT_LIMIT       ?= 35
FLAT_THREADS     ?= 4
FLAT_TIMEOUT     ?= 3600

# ----------------------------------------------------------------------------
# Flat sessions, one corner each
# ----------------------------------------------------------------------------

# Stops with a FAIL line on the first input that is missing
flat_require = for file in $(1); do test -s "$$file" || \
	  { printf 'FAIL  %-14smissing input %s\n' "$(2)" "$$file"; exit 1; }; done

# Arguments: corner, folder, top netlist, constraints and, if not the usual
# one, tile SPEF
flat_session = $(call flat_require,$(3) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) \
	  $(or $(5),$(FLAT_TILE_SPEF)) $(4) $(FLAT_LIBS_$(1)),flat timing) && \
	mkdir -p $(2) && rm -f $(2)/results.txt $(2)/sinks.txt && \
	{ FLAT_CORNER=$(1) FLAT_DIR=$(2) FLAT_LIBS="$(FLAT_LIBS_$(1))" \
	  TOP_NETLIST=$(3) TOP_SPEF=$(FLAT_TOP_SPEF) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  TILE_SPEF=$(or $(5),$(FLAT_TILE_SPEF)) FLAT_SDC=$(4) \
	  timeout $(FLAT_TIMEOUT) $(STA) -no_init -no_splash -threads $(FLAT_THREADS) \
	  -exit flow/flat_timing.tcl > $(2)/session.log 2>&1; status=$$?; } && \
	if [ $$status -ne 0 ]; then \
	  grep -E '^Error' $(2)/session.log | head -5; \
	  echo "FAIL  flat timing   the $(1) session in $(2) stopped (exit $$status)"; exit 1; fi

# A changed input list reruns the sessions even when no file is newer
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) \
  $(FLAT_TILE_SPEF) $(FLAT_SDC) $(FLAT_LIBS_ss) $(FLAT_LIBS_ff)

$(FLAT_BUILD)/inputs.txt: flat-force
	@mkdir -p $(@D)
	@echo '$(FLAT_INPUTS)' | cmp -s - $@ || echo '$(FLAT_INPUTS)' > $@

flat-force:

$(FLAT_BUILD)/ss/results.txt $(FLAT_BUILD)/ff/results.txt: $(FLAT_BUILD)/%/results.txt: \
    $(FLAT_BUILD)/inputs.txt flow/flat_timing.tcl $(wildcard $(FLAT_INPUTS))
	@$(call flat_session,$*,$(@D),$(FLAT_TOP_NETLIST),$(FLAT_SDC))

flat-sessions: $(FLAT_BUILD)/ss/results.txt $(FLAT_BUILD)/ff/results.txt

flat_report = $(PYTHON) flow/flat_report.py --tiles $(FLAT_TILES) \
  --skew-limit $(FLAT_SKEW_LIMIT) --sdc $(FLAT_SDC)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-flat-timing: flat-sessions flow/flat_report.py
	$(flat_report) timing $(FLAT_BUILD)/flat_timing.txt $(FLAT_BUILD)/ss $(FLAT_BUILD)/ff

check-clock-skew: flat-sessions flow/flat_report.py
	$(flat_report) skew $(FLAT_BUILD)/clock_skew.txt $(FLAT_BUILD)/ss $(FLAT_BUILD)/ff

# Every pin flat at SS, the tiles' cells included, against its own slew limit
# (design review K1), and every SRAM input pin against its library's
# default_max_transition (design review K13). Arguments: folder, a limit
# that lowers every other, and a limit that lowers the SRAMs' own.
flat_slew = $(call flat_require,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) \
	  $(FLAT_TILE_SPEF) $(FLAT_SDC) $(FLAT_LIBS_ss),flat slew) && \
	mkdir -p $(1) && rm -f $(1)/flat_slew.txt && \
	{ FLAT_LIBS="$(FLAT_LIBS_ss)" TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_SDC=$(FLAT_SDC) \
	  FLAT_OUT=$(1)/flat_slew.txt FLAT_SLEW_DESIGN_LIMIT=$(2) FLAT_SRAM_SLEW_LIMIT=$(3) \
	  timeout $(FLAT_TIMEOUT) $(STA) -no_init -no_splash -threads $(FLAT_THREADS) \
	  -exit flow/flat_slew.tcl > $(1)/flat_slew.log 2>&1; status=$$?; } && \
	if [ $$status -ne 0 ]; then grep -E '^Error' $(1)/flat_slew.log | head -5; \
	  echo "FAIL  flat slew     the session in $(1) stopped (exit $$status)"; exit 1; fi && \
	grep '^FLAT_SLEW \(PASS\|FAIL\)$$' $(1)/flat_slew.txt > /dev/null || \
	  { echo "FAIL  flat slew     no verdict in $(1)/flat_slew.txt"; exit 1; }

check-flat-slew: flow/flat_slew.tcl
	@$(call flat_slew,$(FLAT_BUILD)/slew,)
	@cat $(FLAT_BUILD)/slew/flat_slew.txt
	@grep -q '^FLAT_SLEW PASS$$' $(FLAT_BUILD)/slew/flat_slew.txt || \
	  { echo "FAIL  flat slew     pins over their limit, flat at SS"; exit 1; }

slvt_check = $(PYTHON) flow/check_slvt.py --limit $(SLVT_LIMIT)

check-slvt: flow/check_slvt.py
	$(slvt_check) --top $(FLAT_TOP_NETLIST) --tile $(FLAT_TILE_NETLIST) \
	  --out $(FLAT_BUILD)/slvt.txt

# ----------------------------------------------------------------------------
# Self-tests on faulty copies
# ----------------------------------------------------------------------------

FLAT_SELFTEST := $(FLAT_BUILD)/selftest

check-own-selftest: check-flat-timing-selftest check-flat-annotation-selftest \
    check-clock-skew-selftest check-slvt-selftest check-flat-slew-selftest
	@echo "selftest: every own check failed on its faulty input"

# The compute clock cut from 1111 to 1000 ps must fail setup inside the
# tiles, which the unchanged inputs must pass.
check-flat-timing-selftest: $(FLAT_BUILD)/ss/results.txt flow/flat_report.py
	mkdir -p $(FLAT_SELFTEST)/tight_clock
	sed 's/^create_clock -name clk -period 1111\(\.0*\)\? /create_clock -name clk -period 1000 /' \
	  $(FLAT_SDC) > $(FLAT_SELFTEST)/tight_clock/func.sdc
	! cmp -s $(FLAT_SDC) $(FLAT_SELFTEST)/tight_clock/func.sdc
	@$(call flat_session,ss,$(FLAT_SELFTEST)/tight_clock/ss,$(FLAT_TOP_NETLIST),$(FLAT_SELFTEST)/tight_clock/func.sdc)
	@$(flat_report) timing $(FLAT_SELFTEST)/tight_clock/baseline.txt $(FLAT_BUILD)/ss \
	  > $(FLAT_SELFTEST)/tight_clock/baseline.log || true
	@grep -q '^  ss *tile *setup' $(FLAT_SELFTEST)/tight_clock/baseline.txt || \
	  { cat $(FLAT_SELFTEST)/tight_clock/baseline.log; echo "selftest: no tile setup figure on the unchanged inputs"; exit 1; }
	@if grep -q '^FAIL  flat timing   ss tile setup' $(FLAT_SELFTEST)/tight_clock/baseline.log; then \
	  echo "selftest: the unchanged inputs already fail tile setup at ss"; exit 1; fi
	@if $(flat_report) --sdc $(FLAT_SELFTEST)/tight_clock/func.sdc timing \
	    $(FLAT_SELFTEST)/tight_clock/flat_timing.txt $(FLAT_SELFTEST)/tight_clock/ss \
	    > $(FLAT_SELFTEST)/tight_clock/report.log; then \
	  echo "selftest: the 1000 ps clock passed"; exit 1; fi
	@grep '^FAIL' $(FLAT_SELFTEST)/tight_clock/report.log
	@grep -q '^FAIL  flat timing   ss tile setup' $(FLAT_SELFTEST)/tight_clock/report.log || \
	  { echo "selftest: the 1000 ps clock failed, but not on tile setup"; exit 1; }
	@echo "selftest: the 1000 ps clock was caught"

# A tile SPEF copy without ten of the nets that stay inside the tile must
# fail annotation in every tile instance, which the unchanged inputs must pass.
check-flat-annotation-selftest: $(FLAT_BUILD)/ss/results.txt flow/flat_report.py
	mkdir -p $(FLAT_SELFTEST)/open_spef
	$(call flat_require,$(FLAT_TILE_SPEF),flat timing)
	awk '/^\*D_NET/ { block = $$0 "\n"; inside = 1; next } \
	  inside { block = block $$0 "\n"; if (/^\*P /) port = 1; \
	    if (/^\*END/) { if (port || dropped >= 10) printf "%s", block; else dropped++; \
	      inside = 0; port = 0 }; next } \
	  { print }' $(FLAT_TILE_SPEF) > $(FLAT_SELFTEST)/open_spef/tile.spef
	test $$(grep -c '^\*D_NET' $(FLAT_TILE_SPEF)) -eq \
	  $$(( $$(grep -c '^\*D_NET' $(FLAT_SELFTEST)/open_spef/tile.spef) + 10 ))
	@$(call flat_session,ss,$(FLAT_SELFTEST)/open_spef/ss,$(FLAT_TOP_NETLIST),$(FLAT_SDC),$(FLAT_SELFTEST)/open_spef/tile.spef)
	@$(flat_report) timing $(FLAT_SELFTEST)/open_spef/baseline.txt $(FLAT_BUILD)/ss \
	  > $(FLAT_SELFTEST)/open_spef/baseline.log || true
	@grep -q '^  ss *g_tile\[0\]' $(FLAT_SELFTEST)/open_spef/baseline.txt || \
	  { cat $(FLAT_SELFTEST)/open_spef/baseline.log; echo "selftest: no annotation figures on the unchanged inputs"; exit 1; }
	@if grep -q 'tile nets not fully annotated' $(FLAT_SELFTEST)/open_spef/baseline.log; then \
	  echo "selftest: the unchanged inputs already fail tile annotation"; exit 1; fi
	@if $(flat_report) timing $(FLAT_SELFTEST)/open_spef/flat_timing.txt \
	    $(FLAT_SELFTEST)/open_spef/ss > $(FLAT_SELFTEST)/open_spef/report.log; then \
	  echo "selftest: the SPEF without ten nets passed"; exit 1; fi
	@grep 'annotated' $(FLAT_SELFTEST)/open_spef/report.log
	@test $$(grep -c '^FAIL  flat timing   ss g_tile\[[0-7]\]\.u_tile: 10 tile nets not fully annotated' \
	    $(FLAT_SELFTEST)/open_spef/report.log) -eq $(FLAT_TILES) || \
	  { echo "selftest: the SPEF without ten nets failed, but not on ten nets in each tile"; exit 1; }
	@echo "selftest: the SPEF without ten nets was caught"

# One buffer is put in front of the clock pin of one tile, and its delay is
# set to FLAT_LATE_PS. The tile must then hold the latest sink and fail
# the skew limit, and it must not hold the latest sink of the unchanged
# inputs. The tile is the one whose latest flop is earliest at SS on the
# unchanged inputs (tiles 1 and 3 are alike and tie for the latest), unless
# FLAT_LATE_TILE names one. The delay replaces that of the buffer, and
# 300 ps leaves the tile late by more than the limit even when it was the
# earliest tile before.
FLAT_LATE_TILE ?=
FLAT_LATE_PS   ?= 300
late_tile_file = $(FLAT_SELFTEST)/late_tile/tile.txt

check-clock-skew-selftest: $(FLAT_BUILD)/ss/results.txt flow/flat_report.py flow/flat_late_tile.py
	mkdir -p $(FLAT_SELFTEST)/late_tile
	$(call flat_require,$(FLAT_TOP_NETLIST) $(FLAT_SDC),clock skew)
	@$(flat_report) skew $(FLAT_SELFTEST)/late_tile/baseline.txt $(FLAT_BUILD)/ss \
	  > $(FLAT_SELFTEST)/late_tile/baseline.log || true
	@grep -q '^latest sink' $(FLAT_SELFTEST)/late_tile/baseline.txt || \
	  { cat $(FLAT_SELFTEST)/late_tile/baseline.log; echo "selftest: no skew report on the unchanged inputs"; exit 1; }
	@if [ -n "$(FLAT_LATE_TILE)" ]; then echo $(FLAT_LATE_TILE); else \
	  awk '/^Corner ss/ { ss = 1; next } /^Corner / { ss = 0 } \
	    ss && $$1 ~ /^g_tile\[[0-9]+\]\.u_tile$$/ && NF == 8 { \
	      if (best == "" || $$6 < latest) { latest = $$6; best = $$1 } } \
	    END { if (best == "") exit 1; gsub(/^g_tile\[|\]\.u_tile$$/, "", best); print best }' \
	    $(FLAT_SELFTEST)/late_tile/baseline.txt; fi > $(late_tile_file) || \
	  { echo "selftest: no tile rows at SS in the baseline report"; exit 1; }
	@tile=$$(cat $(late_tile_file)); echo "selftest: g_tile[$$tile] gets the late clock"; \
	if grep -q "^latest sink.*g_tile\[$$tile\]" $(FLAT_SELFTEST)/late_tile/baseline.txt; then \
	  echo "selftest: g_tile[$$tile] already holds the latest sink"; exit 1; fi
	$(PYTHON) flow/flat_late_tile.py $(FLAT_TOP_NETLIST) $(FLAT_SELFTEST)/late_tile/top.v \
	  --tile $$(cat $(late_tile_file))
	{ cat $(FLAT_SDC); echo 'set_assigned_delay -cell -from [get_pins flat_late_buffer/A]' \
	  '-to [get_pins flat_late_buffer/Y] $(FLAT_LATE_PS)'; } > $(FLAT_SELFTEST)/late_tile/func.sdc
	@$(call flat_session,ss,$(FLAT_SELFTEST)/late_tile/ss,$(FLAT_SELFTEST)/late_tile/top.v,$(FLAT_SELFTEST)/late_tile/func.sdc)
	@if $(flat_report) --sdc $(FLAT_SELFTEST)/late_tile/func.sdc skew \
	    $(FLAT_SELFTEST)/late_tile/clock_skew.txt $(FLAT_SELFTEST)/late_tile/ss \
	    > $(FLAT_SELFTEST)/late_tile/report.log; then \
	  echo "selftest: the late tile passed"; exit 1; fi
	@grep -h -E '^(FAIL|latest sink)' $(FLAT_SELFTEST)/late_tile/report.log \
	  $(FLAT_SELFTEST)/late_tile/clock_skew.txt | sort -u
	@tile=$$(cat $(late_tile_file)); \
	grep -q '^FAIL  clock skew    ss' $(FLAT_SELFTEST)/late_tile/report.log && \
	  grep -q "^latest sink.*g_tile\[$$tile\]" $(FLAT_SELFTEST)/late_tile/clock_skew.txt || \
	  { echo "selftest: the late tile failed, but not on its own skew"; exit 1; }; \
	echo "selftest: the late g_tile[$$tile] was caught"

# A tile netlist copy with every RVT cell swapped for its SLVT twin must fail
# the tile share, which the unchanged netlist must pass.
check-slvt-selftest: flow/check_slvt.py
	mkdir -p $(FLAT_SELFTEST)/slvt
	$(call flat_require,$(FLAT_TILE_NETLIST),slvt share)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(FLAT_TILE_NETLIST) > $(FLAT_SELFTEST)/slvt/tile.v
	! cmp -s $(FLAT_TILE_NETLIST) $(FLAT_SELFTEST)/slvt/tile.v
	@if $(slvt_check) --top $(FLAT_TOP_NETLIST) --tile $(FLAT_TILE_NETLIST) \
	    --out $(FLAT_SELFTEST)/slvt/baseline.txt | grep '^FAIL.*match_tile'; then \
	  echo "selftest: the unchanged tile netlist already fails"; exit 1; fi
	@if $(slvt_check) --top $(FLAT_TOP_NETLIST) --tile $(FLAT_SELFTEST)/slvt/tile.v \
	    --out $(FLAT_SELFTEST)/slvt/slvt.txt > $(FLAT_SELFTEST)/slvt/report.log; then \
	  echo "selftest: the SLVT tile passed"; exit 1; fi
	@grep '^FAIL' $(FLAT_SELFTEST)/slvt/report.log
	@grep -q '^FAIL  slvt share    match_tile' $(FLAT_SELFTEST)/slvt/report.log || \
	  { echo "selftest: the SLVT tile failed, but not on the tile share"; exit 1; }
	@echo "selftest: the SLVT tile was caught"

# Every limit lowered to 250 ps must fail the flat slew check, and the SRAMs'
# input limit lowered to 10 ps under the worst SRAM input slew that the
# first session reports (at the SRAMs' own 227 ps) must fail it on the SRAM
# pins. A fixed 150 ps, under R07's worst of 170.0 ps, lay above run R08's
# worst of 139.3 ps, so that the fault was no fault there.
check-flat-slew-selftest: flow/flat_slew.tcl
	@$(call flat_slew,$(FLAT_SELFTEST)/slew_250,250)
	@cat $(FLAT_SELFTEST)/slew_250/flat_slew.txt
	@grep -q '^FLAT_SLEW FAIL$$' $(FLAT_SELFTEST)/slew_250/flat_slew.txt || \
	  { echo "selftest: a slew limit of 250 ps was not caught"; exit 1; }
	@echo "selftest: a slew limit of 250 ps was caught"
	@worst=$$(sed -n 's/^sram: 0 of [0-9]* input pins over .*; worst [^ ]* \([0-9.]*\) ps of 227.0 ps.*/\1/p' \
	  $(FLAT_SELFTEST)/slew_250/flat_slew.txt); \
	if [ -z "$$worst" ]; then echo "selftest: no worst SRAM input slew at 227 ps in $(FLAT_SELFTEST)/slew_250/flat_slew.txt"; exit 1; fi; \
	limit=$$(awk -v w="$$worst" 'BEGIN { printf "%d", w - 10 }'); \
	if [ "$$limit" -le 0 ]; then echo "selftest: worst SRAM input slew $$worst ps leaves no limit below it"; exit 1; fi; \
	echo "selftest: worst SRAM input slew $$worst ps, so the SRAM limit is lowered to $$limit ps"; \
	$(call flat_slew,$(FLAT_SELFTEST)/slew_sram,,$$limit) && \
	cat $(FLAT_SELFTEST)/slew_sram/flat_slew.txt && \
	{ grep -q '^FLAT_SLEW FAIL$$' $(FLAT_SELFTEST)/slew_sram/flat_slew.txt && \
	  grep -q '^sram: [1-9][0-9]* of ' $(FLAT_SELFTEST)/slew_sram/flat_slew.txt || \
	  { echo "selftest: an SRAM input limit of $$limit ps was not caught"; exit 1; }; } && \
	echo "selftest: an SRAM input limit of $$limit ps was caught"
