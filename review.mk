# ============================================================================
# review.mk : design review cases of the stream ports and the clock flow
# ============================================================================

IVERILOG  ?= iverilog
VVP       ?= vvp
VERILATOR ?= verilator
TIMEOUT   ?= timeout

REVIEW_DIR     := $(BUILD)/review
REVIEW_BEFORE  ?= ef213d4^
REVIEW_TIMEOUT ?= 1800
REVIEW_JOBS    ?= 2
REVIEW_RTL     := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
REVIEW_MODELS  := tb/icg_model.sv tb/fakeram7_256x256.sv tb/fakeram_256x128.sv
REVIEW_BENCHES := tests/review/stream_input_review_tb.sv tests/review/stream_output_review_tb.sv \
  tests/review/stream_top_review_tb.sv

.PHONY: check-review check-review-selftest check-review-clock check-review-clock-selftest \
  check-review-sram check-review-sram-selftest

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# Stream input unit bench in folder $(1) on stream input file $(2)
review_input_bench = mkdir -p $(1) && \
  $(IVERILOG) -g2012 -s stream_input_review_tb -o $(1)/input.vvp $(RTL_PKG) rtl/group_walker.sv \
    $(2) tests/review/stream_input_review_tb.sv > $(1)/input.build.log 2>&1 || \
  { cat $(1)/input.build.log; echo "FAIL  review  the stream input bench does not build"; exit 1; }

# Stream output unit bench in folder $(1) on stream output file $(2), beside
# the module as it was before the change
review_output_bench = mkdir -p $(1) && \
  $(IVERILOG) -g2012 -s stream_output_review_tb -o $(1)/output.vvp $(2) \
    $(REVIEW_DIR)/before/stream_output_before.sv tests/review/stream_output_review_tb.sv \
    > $(1)/output.build.log 2>&1 || \
  { cat $(1)/output.build.log; echo "FAIL  review  the stream output bench does not build"; exit 1; }

# Top bench in folder $(1) on the RTL list $(2), Verilator at -O2
review_top_bench = rm -rf $(1)/obj && mkdir -p $(1) && \
  $(VERILATOR) --cc --exe --main --timing --timescale 1ns/1ps --top-module stream_top_review_tb \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $(1)/obj $(2) $(REVIEW_MODELS) \
    tests/review/stream_top_review_tb.sv > $(1)/top.build.log 2>&1 && \
  $(MAKE) --no-print-directory -s -C $(1)/obj -f Vstream_top_review_tb.mk -j $(REVIEW_JOBS) \
    OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2 OBJCACHE= >> $(1)/top.build.log 2>&1 || \
  { tail -20 $(1)/top.build.log; echo "FAIL  review  the top bench does not build"; exit 1; }

# Top bench in four-state simulation, for unknown values at the ports
review_top_xbench = mkdir -p $(1) && \
  $(IVERILOG) -g2012 -s stream_top_review_tb -o $(1)/top.vvp $(2) $(REVIEW_MODELS) \
    tests/review/stream_top_review_tb.sv > $(1)/top_x.build.log 2>&1 || \
  { grep -v 'sorry:' $(1)/top_x.build.log; echo "FAIL  review  the four-state top bench does not build"; exit 1; }

# Run command $(2) into log $(3) and add its CASE lines to summary $(1). A
# run that ends without a PASS verdict and without a failed case, such as
# a crash, a missing case file or a time-out, adds failed case $(4).
review_run = $(TIMEOUT) $(REVIEW_TIMEOUT) $(2) > $(3) 2>&1; status=$$?; \
  grep -E '^(MISS|FIGURE|REVIEW)' $(3); \
  sed -n 's/^CASE /CASE $(5)/p' $(3) >> $(1); \
  if ! grep -q '^REVIEW PASS' $(3) && ! grep -q '^CASE .* FAIL' $(3); then \
    echo "CASE $(4) FAIL  no verdict, exit status $$status, see $(3)" >> $(1); fi

# Summary $(1): every case listed, and a failure if one failed
review_verdict = test -s $(1) || { echo "FAIL  review  no case ran"; exit 1; }; \
  echo; echo "Review cases:"; sort $(1); \
  failed=$$(grep -c ' FAIL' $(1)); total=$$(wc -l < $(1)); \
  if [ $$failed -ne 0 ]; then echo "FAIL  review  $$failed of $$total cases failed"; exit 1; fi; \
  echo "PASS  review  $$total cases"

# ----------------------------------------------------------------------------
# Stream port cases
# ----------------------------------------------------------------------------

REVIEW_INPUT_TESTS  := sequence records nogap full rate flush flush_idle reset
REVIEW_OUTPUT_TESTS := random rate
REVIEW_TOP_TESTS    := last reset reset_edge abort

# The modules as they were before the change, from the checkout's history
review_before = mkdir -p $(REVIEW_DIR)/before && \
  git show $(REVIEW_BEFORE):rtl/stream_input.sv > $(REVIEW_DIR)/before/stream_input.sv && \
  git show $(REVIEW_BEFORE):rtl/stream_output.sv | \
    sed 's/^module stream_output (/module stream_output_before (/' \
    > $(REVIEW_DIR)/before/stream_output_before.sv && \
  grep -q '^module stream_output_before (' $(REVIEW_DIR)/before/stream_output_before.sv || \
  { echo "FAIL  review  no stream modules at $(REVIEW_BEFORE)"; exit 1; }

check-review: $(REVIEW_BENCHES)
	rm -rf $(REVIEW_DIR)/stream && mkdir -p $(REVIEW_DIR)/stream
	@$(review_before)
	@$(call review_input_bench,$(REVIEW_DIR)/stream,rtl/stream_input.sv)
	@$(call review_input_bench,$(REVIEW_DIR)/stream/before,$(REVIEW_DIR)/before/stream_input.sv)
	@$(call review_output_bench,$(REVIEW_DIR)/stream,rtl/stream_output.sv)
	@$(call review_top_bench,$(REVIEW_DIR)/stream,$(REVIEW_RTL))
	@$(call review_top_xbench,$(REVIEW_DIR)/stream,$(REVIEW_RTL))
	@for test in $(REVIEW_INPUT_TESTS); do \
	  $(call review_run,$(REVIEW_DIR)/stream/cases.txt,$(VVP) -n $(REVIEW_DIR)/stream/input.vvp +test=$$test,$(REVIEW_DIR)/stream/input_$$test.log,stream_input.$$test.run,); \
	done
	@$(call review_run,$(REVIEW_DIR)/stream/cases.txt,$(VVP) -n $(REVIEW_DIR)/stream/input.vvp +test=records +seed=2,$(REVIEW_DIR)/stream/input_records_2.log,stream_input.records_2.run,seed2.)
	@for test in $(REVIEW_OUTPUT_TESTS); do \
	  $(call review_run,$(REVIEW_DIR)/stream/cases.txt,$(VVP) -n $(REVIEW_DIR)/stream/output.vvp +test=$$test,$(REVIEW_DIR)/stream/output_$$test.log,stream_output.$$test.run,); \
	done
	@$(call review_run,$(REVIEW_DIR)/stream/cases.txt,$(VVP) -n $(REVIEW_DIR)/stream/output.vvp +test=random +seed=2,$(REVIEW_DIR)/stream/output_random_2.log,stream_output.random_2.run,seed2.)
	@for test in $(REVIEW_TOP_TESTS); do \
	  $(call review_run,$(REVIEW_DIR)/stream/cases.txt,$(REVIEW_DIR)/stream/obj/Vstream_top_review_tb +test=$$test,$(REVIEW_DIR)/stream/top_$$test.log,stream_top.$$test.run,); \
	done
	@$(call review_run,$(REVIEW_DIR)/stream/cases.txt,$(VVP) -n $(REVIEW_DIR)/stream/top.vvp +test=last +cases=3,$(REVIEW_DIR)/stream/top_last_4state.log,stream_top.last_4state.run,4state.)
	@# Interface 5.1: slice and queue together take four beats into a queue
	@# that does not drain, as the queue alone did before the change
	@$(VVP) -n $(REVIEW_DIR)/stream/input.vvp +test=fill > $(REVIEW_DIR)/stream/input_fill.log 2>&1; \
	  $(VVP) -n $(REVIEW_DIR)/stream/before/input.vvp +test=fill > $(REVIEW_DIR)/stream/before_fill.log 2>&1; \
	  now=$$(sed -n 's/^FIGURE fill \([0-9]*\)$$/\1/p' $(REVIEW_DIR)/stream/input_fill.log); \
	  before=$$(sed -n 's/^FIGURE fill \([0-9]*\)$$/\1/p' $(REVIEW_DIR)/stream/before_fill.log); \
	  if [ -n "$$now" ] && [ -n "$$before" ] && [ $$now -eq 4 ] && [ $$before -eq 4 ]; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "CASE stream_input.fill.four_beats $$verdict  $${now:-no} beats taken into a stalled queue, $${before:-no} before the change" \
	    >> $(REVIEW_DIR)/stream/cases.txt
	@$(call review_verdict,$(REVIEW_DIR)/stream/cases.txt)

# ----------------------------------------------------------------------------
# Self-test on faulty copies
# ----------------------------------------------------------------------------

# Fault, bench, test and the case that must fail
REVIEW_UNIT_FAULTS := \
  input_overflow:input:full:stream_input.full.records \
  input_done_pending:input:nogap:stream_input.nogap.ready_last \
  input_ready_late:input:nogap:stream_input.nogap.ready_last \
  input_flush_closed:input:flush:stream_input.flush.ready_flush \
  output_tlast_stale:output:random:stream_output.random.tlast_without_tvalid \
  output_data_ready:output:random:stream_output.random.beats \
  output_valid_reset:output:random:stream_output.random.known_outputs
REVIEW_TOP_FAULTS := \
  input_done_pending:stream_input:last:stream_top.last.ready_after_last \
  output_tlast_stale:stream_output:last:stream_top.last.tlast_without_tvalid

# Log $(1) must hold failed case $(2)
review_caught = grep -E '^CASE .* FAIL' $(1); \
  grep -q "^CASE $(2) FAIL" $(1) || { echo "selftest: $(2) did not fail in $(1)"; exit 1; }

check-review-selftest: $(REVIEW_BENCHES) tests/review/make_faults.sh
	rm -rf $(REVIEW_DIR)/faults && mkdir -p $(REVIEW_DIR)/faults
	@$(review_before)
	@tests/review/make_faults.sh $(REVIEW_DIR)/faults
	@for item in $(REVIEW_UNIT_FAULTS); do \
	  fault=$${item%%:*}; rest=$${item#*:}; bench=$${rest%%:*}; rest=$${rest#*:}; \
	  test=$${rest%%:*}; expected=$${rest#*:}; folder=$(REVIEW_DIR)/faults/$$fault; \
	  if [ $$bench = input ]; then \
	    $(call review_input_bench,$$folder,$$folder/stream_input.sv); \
	  else \
	    $(call review_output_bench,$$folder,$$folder/stream_output.sv); \
	  fi; \
	  $(TIMEOUT) $(REVIEW_TIMEOUT) $(VVP) -n $$folder/$$bench.vvp +test=$$test > $$folder/run.log 2>&1; \
	  grep -q '^REVIEW FAIL' $$folder/run.log || { echo "selftest: $$fault was not caught"; exit 1; }; \
	  $(call review_caught,$$folder/run.log,$$expected); \
	  echo "selftest: $$fault caught by $$expected"; \
	done
	@for item in $(REVIEW_TOP_FAULTS); do \
	  fault=$${item%%:*}; rest=$${item#*:}; module=$${rest%%:*}; rest=$${rest#*:}; \
	  test=$${rest%%:*}; expected=$${rest#*:}; folder=$(REVIEW_DIR)/faults/$$fault; \
	  rtl="$(REVIEW_RTL)"; rtl=$$(echo " $$rtl " | sed "s| rtl/$$module.sv | $$folder/$$module.sv |"); \
	  $(call review_top_bench,$$folder,$$rtl); \
	  $(TIMEOUT) $(REVIEW_TIMEOUT) $$folder/obj/Vstream_top_review_tb +test=$$test +cases=3 > $$folder/top.log 2>&1; \
	  grep -q '^REVIEW FAIL' $$folder/top.log || { echo "selftest: $$fault was not caught at the top"; exit 1; }; \
	  $(call review_caught,$$folder/top.log,$$expected); \
	  echo "selftest: $$fault caught at the top by $$expected"; \
	done
	@echo "selftest: every faulty copy was caught"

# ----------------------------------------------------------------------------
# Clock table, tile clock pins, slew and retap cases on a routed build
# ----------------------------------------------------------------------------

# A build folder that holds the routed tile and top, their views and the
# flat skew check's sinks. Nothing in it is written.
REVIEW_ROUTED ?= $(BUILD)
REVIEW_CLOCK  := $(REVIEW_DIR)/clock
REVIEW_TILE   := $(REVIEW_ROUTED)/match_tile
REVIEW_TOP    := $(REVIEW_ROUTED)/match_engine
REVIEW_SINKS  := $(REVIEW_ROUTED)/flat/ss/sinks.txt
REVIEW_CLOCK_INPUTS := $(REVIEW_TILE)/6_final.v $(REVIEW_TILE)/5_route.spef \
  $(REVIEW_TILE)/match_tile.ss.lib $(REVIEW_TILE)/match_tile.ff.lib $(REVIEW_TOP)/4_cts.odb \
  $(REVIEW_TOP)/$(match_engine_ROUTED).odb $(REVIEW_TOP)/$(match_engine_ROUTED).spef \
  $(REVIEW_TOP)/6_final.v $(REVIEW_SINKS)
review_macros = $(SRAM_LIBS) $(REVIEW_TILE)/match_tile.$(1).lib

# Tile clock table of corner $(1) into $(2), as the flow writes it
review_table = TABLE_CORNER=$(1) TABLE_LIBS="$(LIBS_$(call upper,$(1)))" \
  TILE_NETLIST=$(REVIEW_TILE)/6_final.v TILE_SPEF=$(REVIEW_TILE)/5_route.spef \
  TILE_SDC=constraints/match_tile.func.sdc TABLE_OUT=$(2) \
  $(STA) -no_init -no_splash -exit flow/tile_clock_table.tcl > $(2).log 2>&1 || \
  { grep -E '^Error' $(2).log; echo "FAIL  review  no clock table for $(1)"; exit 1; }

# Tile clock pins of the routed top with corners $(1) and table $(2) into log $(3)
review_table_top = IN_DB=$(REVIEW_TOP)/$(match_engine_ROUTED).odb \
  IN_SPEF=$(REVIEW_TOP)/$(match_engine_ROUTED).spef REVIEW_CORNERS="$(1)" \
  LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" MACRO_LIBS_SS="$(call review_macros,ss)" \
  MACRO_LIBS_FF="$(call review_macros,ff)" SDC_FUNC=constraints/match_engine.func.sdc \
  TILE_CLOCK_TABLE=$(2) $(TIMEOUT) $(REVIEW_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit \
  -threads 1 tests/review/clock_table_top.tcl > $(3) 2>&1 || \
  { tail -5 $(3); echo "FAIL  review  the tile clock pin session failed"; exit 1; }

check-review-clock: tests/review/clock_table_top.tcl tests/review/slew_ratio.tcl \
    tests/review/flat_slew.tcl tests/review/retap_scratch.tcl tests/review/clock_cases.py
	@for input in $(REVIEW_CLOCK_INPUTS); do \
	  test -f $$input || { echo "FAIL  review  missing input $$input"; exit 1; }; done
	rm -rf $(REVIEW_CLOCK) && mkdir -p $(REVIEW_CLOCK)
	@$(call review_table,ss,$(REVIEW_CLOCK)/clock_table.ss.txt)
	@$(call review_table,ff,$(REVIEW_CLOCK)/clock_table.ff.txt)
	@$(call review_table_top,ss ff,$(REVIEW_CLOCK)/clock_table.ss.txt,$(REVIEW_CLOCK)/table_top_ss_ff.log)
	@$(call review_table_top,ss,$(REVIEW_CLOCK)/clock_table.ss.txt,$(REVIEW_CLOCK)/table_top_ss.log)
	IN_DB=$(REVIEW_TOP)/$(match_engine_ROUTED).odb IN_SPEF=$(REVIEW_TOP)/$(match_engine_ROUTED).spef \
	  LIBS_SS="$(LIBS_SS)" MACRO_LIBS_SS="$(call review_macros,ss)" \
	  SDC_FUNC=constraints/match_engine.func.sdc $(TIMEOUT) $(REVIEW_TIMEOUT) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 tests/review/slew_ratio.tcl \
	  > $(REVIEW_CLOCK)/slew_ratio.log 2>&1
	FLAT_LIBS="$(FLAT_LIBS_ss)" TOP_NETLIST=$(REVIEW_TOP)/6_final.v TILE_NETLIST=$(REVIEW_TILE)/6_final.v \
	  TOP_SPEF=$(REVIEW_TOP)/$(match_engine_ROUTED).spef TILE_SPEF=$(REVIEW_TILE)/5_route.spef \
	  FLAT_SDC=constraints/match_engine.func.sdc REVIEW_OUT=$(REVIEW_CLOCK)/flat_slew_ss.rpt \
	  $(TIMEOUT) $(REVIEW_TIMEOUT) $(STA) -no_init -no_splash -threads 1 -exit tests/review/flat_slew.tcl \
	  > $(REVIEW_CLOCK)/flat_slew_ss.log 2>&1
	IN_DB=$(REVIEW_TOP)/4_cts.odb LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" \
	  MACRO_LIBS_SS="$(call review_macros,ss)" MACRO_LIBS_FF="$(call review_macros,ff)" \
	  SDC_FUNC=constraints/match_engine.func.sdc TILE_CLOCK_TABLE=$(REVIEW_CLOCK)/clock_table.ss.txt \
	  $(TIMEOUT) 3600 $(OPENROAD) -no_init -no_splash -exit -threads $(REVIEW_JOBS) \
	  tests/review/retap_scratch.tcl > $(REVIEW_CLOCK)/retap_scratch.log 2>&1
	@grep -E '^(slew_ratio|flat_slew|retap_scratch): ' $(REVIEW_CLOCK)/*.log | sed 's|^.*/||'
	$(PYTHON) tests/review/clock_cases.py $(REVIEW_CLOCK) $(REVIEW_SINKS)

# A table row changed by 1 ps, the fast corner's table read as the slow
# one's, and a slew bound below the routed top's worst pin must each fail
check-review-clock-selftest: tests/review/clock_cases.py tests/review/clock_table_top.tcl
	@for log in clock_table.ss.txt clock_table.ff.txt slew_ratio.log; do \
	  test -f $(REVIEW_CLOCK)/$$log || { echo "FAIL  review  run check-review-clock first ($$log)"; exit 1; }; done
	rm -rf $(REVIEW_CLOCK)/selftest && mkdir -p $(REVIEW_CLOCK)/selftest
	awk '$$1 == 40 { $$2 = sprintf("%.2f", $$2 + 1.0) } 1' $(REVIEW_CLOCK)/clock_table.ss.txt \
	  > $(REVIEW_CLOCK)/selftest/clock_table.ss.txt
	! cmp -s $(REVIEW_CLOCK)/clock_table.ss.txt $(REVIEW_CLOCK)/selftest/clock_table.ss.txt
	@if $(PYTHON) tests/review/clock_cases.py $(REVIEW_CLOCK) $(REVIEW_SINKS) --only table \
	    --ss-table $(REVIEW_CLOCK)/selftest/clock_table.ss.txt > $(REVIEW_CLOCK)/selftest/table.log; then \
	  echo "selftest: the changed table row was not caught"; exit 1; fi
	@$(call review_caught,$(REVIEW_CLOCK)/selftest/table.log,clock.table_rows)
	@$(call review_table_top,ss ff,$(REVIEW_CLOCK)/clock_table.ff.txt,$(REVIEW_CLOCK)/selftest/table_top_ss_ff.log)
	@$(call review_table_top,ss,$(REVIEW_CLOCK)/clock_table.ff.txt,$(REVIEW_CLOCK)/selftest/table_top_ss.log)
	@if $(PYTHON) tests/review/clock_cases.py $(REVIEW_CLOCK)/selftest $(REVIEW_SINKS) --only corners \
	    > $(REVIEW_CLOCK)/selftest/corners.log; then \
	  echo "selftest: the fast corner's table was not caught"; exit 1; fi
	@$(call review_caught,$(REVIEW_CLOCK)/selftest/corners.log,clock.flat_match)
	@if $(PYTHON) tests/review/clock_cases.py $(REVIEW_CLOCK) $(REVIEW_SINKS) --only slew \
	    --slew-bound 280 > $(REVIEW_CLOCK)/selftest/slew.log; then \
	  echo "selftest: a slew bound of 280 ps was not caught"; exit 1; fi
	@$(call review_caught,$(REVIEW_CLOCK)/selftest/slew.log,slew.bound)
	@echo "selftest: every bad input of the clock cases was caught"

# ----------------------------------------------------------------------------
# SRAM clock feeds and retapped chains on a tree database
# ----------------------------------------------------------------------------

# A build folder that holds the top's tree stage and the tile's views, only
# read. REVIEW_SRAM_DB can name a tree database from elsewhere, and
# REVIEW_CHAIN_FEEDS the chain head and net that the retap did not choose.
REVIEW_SRAM        ?= $(BUILD)
REVIEW_SRAM_DB     ?= $(REVIEW_SRAM)/match_engine/4_cts.odb
REVIEW_CHAIN_FEEDS ?= $(shell sed -n 's/^repeated leaves: chain \([^ ]*\) alternative \([^,]*\),.*/\1 \2/p' \
  $(REVIEW_SRAM)/match_engine/4_cts.log 2>/dev/null)
REVIEW_SRAM_OUT    := $(REVIEW_DIR)/sram
REVIEW_SRAM_FAULTS := gated:sram.free_running shared:sram.count unloaded:sram.unloaded_buffers \
  overlap:sram.placement far:sram.wire_length late:sram.within_registers
review_sram_macros = $(SRAM_MACROS:%=$(REVIEW_SRAM)/sram/%.lib) $(REVIEW_SRAM)/match_tile/match_tile.$(1).lib

# Figures of corners $(1) into folder $(2), with fault $(3)
review_sram_session = mkdir -p $(2) && IN_DB=$(REVIEW_SRAM_DB) REVIEW_CORNERS="$(1)" REVIEW_OUT=$(2) \
  REVIEW_FAULT=$(3) REVIEW_CHAIN_FEEDS="$(REVIEW_CHAIN_FEEDS)" LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" \
  MACRO_LIBS_SS="$(call review_sram_macros,ss)" MACRO_LIBS_FF="$(call review_sram_macros,ff)" \
  SDC_FUNC=constraints/match_engine.func.sdc $(TIMEOUT) $(REVIEW_TIMEOUT) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(REVIEW_JOBS) tests/review/sram_feeds.tcl \
  > $(2)/figures.log 2>&1 || { tail -5 $(2)/figures.log; echo "FAIL  review  the SRAM feed session failed"; exit 1; }

check-review-sram: tests/review/sram_feeds.tcl tests/review/sram_feed_cases.py
	@for input in $(REVIEW_SRAM_DB) $(call review_sram_macros,ss) $(call review_sram_macros,ff); do \
	  test -f $$input || { echo "FAIL  review  missing input $$input"; exit 1; }; done
	rm -rf $(REVIEW_SRAM_OUT) && mkdir -p $(REVIEW_SRAM_OUT)
	@$(call review_sram_session,ss ff,$(REVIEW_SRAM_OUT)/ss_ff,)
	@$(call review_sram_session,ss,$(REVIEW_SRAM_OUT)/ss,)
	$(PYTHON) tests/review/sram_feed_cases.py $(REVIEW_SRAM_OUT)/ss_ff/figures.log \
	  $(REVIEW_SRAM_OUT)/ss/figures.log

# Each fault made in memory must fail its case, and so must a bound on the
# load shift and the hold margin that the database does not meet, and the
# retap's chosen and alternative feeds swapped
check-review-sram-selftest: tests/review/sram_feeds.tcl tests/review/sram_feed_cases.py
	@test -f $(REVIEW_SRAM_OUT)/ss_ff/figures.log || \
	  { echo "FAIL  review  run check-review-sram first"; exit 1; }
	rm -rf $(REVIEW_SRAM_OUT)/selftest && mkdir -p $(REVIEW_SRAM_OUT)/selftest
	@for item in $(REVIEW_SRAM_FAULTS); do \
	  fault=$${item%%:*}; expected=$${item#*:}; folder=$(REVIEW_SRAM_OUT)/selftest/$$fault; \
	  $(call review_sram_session,ss ff,$$folder,$$fault); \
	  $(PYTHON) tests/review/sram_feed_cases.py $$folder/figures.log > $$folder/cases.log; \
	  $(call review_caught,$$folder/cases.log,$$expected); \
	  echo "selftest: fault $$fault caught by $$expected"; \
	done
	@folder=$(REVIEW_SRAM_OUT)/selftest; \
	  $(PYTHON) tests/review/sram_feed_cases.py $(REVIEW_SRAM_OUT)/ss_ff/figures.log \
	    --shift-bound 0.1 --hold-bound 100 --swap-alternative > $$folder/bounds.log; \
	  for expected in sram.load_shift sram.hold retap.latest_register retap.late_spread; do \
	    $(call review_caught,$$folder/bounds.log,$$expected); done
	@echo "selftest: every bad input of the SRAM feed cases was caught"
