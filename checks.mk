# ============================================================================
# checks.mk : scan shift and reset X checks, included by the Makefile
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
BUILD     ?= build
PYTHON    ?= python3
IVERILOG  ?= iverilog
VVP       ?= vvp

CHECKS_BUILD := $(BUILD)/checks

.PHONY: check-scan-shift check-scan-shift-selftest check-reset-x \
  check-reset-x-selftest

# ----------------------------------------------------------------------------
# Scan shift through every chain of the tile and the top
# ----------------------------------------------------------------------------

SCAN_DB           ?= $(BUILD)/match_tile/6_final.odb
SCAN_CHAINS       ?= $(BUILD)/match_tile/scan_chains.txt
SCAN_TOP          ?= $(BUILD)/match_engine/6_final.v
SCAN_TOP_CHAINS   ?= $(BUILD)/match_engine/scan_chains.txt
SCAN_TILE_NETLIST ?= $(BUILD)/match_tile/6_final.v
SCAN_MODELS       ?= tb/fakeram7_256x256.sv tb/fakeram_256x128.sv

# The inputs are not prerequisites, because make would otherwise start a flow
# stage for a stale database. The script fails on a missing input instead.
scan_tile = FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/check_scan_shift.py $(SCAN_DB) \
  $(SCAN_CHAINS) --work $(CHECKS_BUILD)/$(1)
scan_top = FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/check_scan_shift.py $(or $(2),$(SCAN_TOP)) \
  $(SCAN_TOP_CHAINS) --tile-chains $(SCAN_CHAINS) --tile-netlist $(SCAN_TILE_NETLIST) \
  --tile-database $(SCAN_DB) $(addprefix --model ,$(SCAN_MODELS)) --work $(CHECKS_BUILD)/$(1)

# Run command $(2) on a faulty copy into folder $(1). It must fail on chain
# $(3) alone and for reason $(4).
scan_fault = mkdir -p $(CHECKS_BUILD)/$(1) && \
  if $(2) > $(CHECKS_BUILD)/$(1)/check.log 2>&1; then \
    cat $(CHECKS_BUILD)/$(1)/check.log; echo "selftest: $(1) was not caught"; exit 1; fi; \
  grep -E '^(scan_shift|FAIL)|FAIL  ' $(CHECKS_BUILD)/$(1)/check.log; \
  test "$$(grep -E '^chain .* FAIL  ' $(CHECKS_BUILD)/$(1)/check.log | awk '{print $$2}' | xargs)" = "$(3)" || \
    { echo "selftest: $(1) does not fail on chain $(3) alone"; exit 1; }; \
  grep -Eq '^chain $(3) .* FAIL  .*$(4)' $(CHECKS_BUILD)/$(1)/check.log || \
    { echo "selftest: chain $(3) of $(1) does not fail for: $(4)"; exit 1; }; \
  echo "selftest: $(1) caught on chain $(3)"

.PHONY: check-scan-shift-tile check-scan-shift-top check-scan-shift-selftest-tile \
  check-scan-shift-selftest-top

check-scan-shift: check-scan-shift-tile check-scan-shift-top

check-scan-shift-tile:
	$(call scan_tile,scan_shift)

check-scan-shift-top:
	$(call scan_top,scan_shift_top)

check-scan-shift-selftest: check-scan-shift-selftest-tile check-scan-shift-selftest-top

# Tile chain 2 with one scan input open, then one flop short
check-scan-shift-selftest-tile:
	@$(call scan_fault,scan_shift_open,$(call scan_tile,scan_shift_open) --open-chain 2,2,does not shift)
	@$(call scan_fault,scan_shift_skip,$(call scan_tile,scan_shift_skip) --skip-chain 2,2,shifts through [0-9]+ flops.*the lists give)

# Chain 2 of g_tile[5] with one scan input open, which is top chain 22, and a
# top netlist that is not there
check-scan-shift-selftest-top:
	@$(call scan_fault,scan_shift_top_open,$(call scan_top,scan_shift_top_open) --open-chain 2 --in-tile 5,22,does not shift)
	@mkdir -p $(CHECKS_BUILD)/scan_shift_missing
	@if $(call scan_top,scan_shift_missing,$(CHECKS_BUILD)/scan_shift_missing/6_final.v) \
	    > $(CHECKS_BUILD)/scan_shift_missing/check.log 2>&1; then \
	  echo "selftest: a missing top netlist was not caught"; exit 1; fi
	@grep '^FAIL' $(CHECKS_BUILD)/scan_shift_missing/check.log
	@grep -q '^FAIL  scan shift     missing input' $(CHECKS_BUILD)/scan_shift_missing/check.log || \
	  { echo "selftest: the missing top netlist failed for another reason"; exit 1; }
	@echo "selftest: the missing top netlist was caught"

# ----------------------------------------------------------------------------
# Control outputs after both resets, four-state RTL simulation
# ----------------------------------------------------------------------------

RESET_X_RTL    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_X_MODELS := tb/fakeram7_256x256.sv tb/fakeram_256x128.sv \
  $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_X_FAULT  ?= $(CHECKS_BUILD)/reset_x_selftest

# Build and run on the given RTL into the given folder; the result is left in
# sim.log for the caller to read
reset_x_run = mkdir -p $(2) && \
  { $(IVERILOG) -g2012 -s reset_xcheck_tb -o $(2)/sim.vvp $(1) $(RESET_X_MODELS) \
      tb/reset_xcheck_tb.sv > $(2)/build.log 2>&1 || \
    { grep -v 'sorry:' $(2)/build.log; echo "check-reset-x: the bench does not build"; exit 1; }; } && \
  $(VVP) -n $(2)/sim.vvp > $(2)/sim.log 2>&1

check-reset-x: tb/reset_xcheck_tb.sv $(RESET_X_RTL)
	$(call reset_x_run,$(RESET_X_RTL),$(CHECKS_BUILD)/reset_x)
	@grep -E '^(resets|XCHECK)' $(CHECKS_BUILD)/reset_x/sim.log
	@grep -q '^XCHECK PASS' $(CHECKS_BUILD)/reset_x/sim.log

# A copy of the stream output whose m_axis_tvalid keeps no reset must fail on
# m_axis_tvalid, which the RTL as written does not. Note that four-state RTL
# simulation takes an unknown if-condition as false, so a lost reset is seen
# only where the flop's unknown value feeds back on itself, as it does here.
check-reset-x-selftest: tb/reset_xcheck_tb.sv $(RESET_X_RTL)
	mkdir -p $(RESET_X_FAULT)
	sed "/m_axis_tvalid <= 1'b0;/d" rtl/stream_output.sv > $(RESET_X_FAULT)/stream_output.sv
	! cmp -s rtl/stream_output.sv $(RESET_X_FAULT)/stream_output.sv
	$(call reset_x_run,$(RESET_X_RTL),$(CHECKS_BUILD)/reset_x)
	$(call reset_x_run,$(patsubst rtl/stream_output.sv,$(RESET_X_FAULT)/stream_output.sv,$(RESET_X_RTL)),$(RESET_X_FAULT))
	@grep -E '^XCHECK' $(RESET_X_FAULT)/sim.log
	@if grep -q '^XCHECK FAIL m_axis_tvalid' $(CHECKS_BUILD)/reset_x/sim.log; then \
	  echo "selftest: m_axis_tvalid already fails on the RTL as written"; exit 1; fi
	@grep -q '^XCHECK FAIL m_axis_tvalid is X' $(RESET_X_FAULT)/sim.log || \
	  { echo "selftest: the lost reset of m_axis_tvalid was not caught"; exit 1; }
	@echo "selftest: the lost reset of m_axis_tvalid was caught"

# ----------------------------------------------------------------------------
# Checksum rules: nothing up to date is remade
# ----------------------------------------------------------------------------

# The small copy in tests/cases/make_remake is built once, then asked for a
# goal that names level t's placement before level u's. In the form that the
# flow uses nothing may be remade, and a source change must still remake its
# stages; the form with % in the checksum's name must remake t's clock tree
# stage (the fault this guards against). The flow's own Makefiles must not
# name a checksum with % in a pattern rule.
MAKE_REMAKE := $(CHECKS_BUILD)/make_remake
remake_case = rm -rf $(MAKE_REMAKE)/$(1) && mkdir -p $(MAKE_REMAKE)/$(1) && \
  printf 'x\n' > $(MAKE_REMAKE)/$(1)/src && printf 't\n' > $(MAKE_REMAKE)/$(1)/t.sdc && \
  printf 'u\n' > $(MAKE_REMAKE)/$(1)/u.sdc && \
  $(MAKE) --no-print-directory -s -C $(MAKE_REMAKE)/$(1) -f $(CURDIR)/tests/cases/make_remake/Makefile \
    FORM=$(1) B=b b/u/place > /dev/null && sleep 1

.PHONY: check-make-stamps
check-make-stamps: tests/cases/make_remake/Makefile
	@$(call remake_case,expanded)
	@out=$$($(MAKE) --no-print-directory -s -C $(MAKE_REMAKE)/expanded \
	  -f $(CURDIR)/tests/cases/make_remake/Makefile FORM=expanded B=b goal); \
	  if [ -n "$$out" ]; then echo "FAIL  make_stamps  up-to-date stages remade: $$out"; exit 1; fi; \
	  echo "PASS  make_stamps  nothing remade in the flow's form"
	@printf 't2\n' > $(MAKE_REMAKE)/expanded/t.sdc; \
	  out=$$($(MAKE) --no-print-directory -s -C $(MAKE_REMAKE)/expanded \
	  -f $(CURDIR)/tests/cases/make_remake/Makefile FORM=expanded B=b goal | xargs); \
	  if [ "$$out" != "remade t/place remade t/cts remade t/view remade u/place" ]; then \
	    echo "FAIL  make_stamps  a changed source remade: $$out"; exit 1; fi; \
	  echo "PASS  make_stamps  a changed source remakes its stages"
	@$(call remake_case,pattern)
	@out=$$($(MAKE) --no-print-directory -s -C $(MAKE_REMAKE)/pattern \
	  -f $(CURDIR)/tests/cases/make_remake/Makefile FORM=pattern B=b goal | xargs); \
	  case "$$out" in *"remade t/cts"*) \
	    echo "PASS  make_stamps  the % form is caught remaking: $$out";; \
	  *) echo "FAIL  make_stamps  the % form remade nothing, so the case shows no fault"; exit 1;; esac
	@if grep -nE '\$$\(call src,[^)]*%' Makefile *.mk; then \
	  echo "FAIL  make_stamps  a pattern rule names a checksum with %"; exit 1; fi; \
	  echo "PASS  make_stamps  no pattern rule names a checksum with %"

# ----------------------------------------------------------------------------
# Weight table faults at the ports of match_engine
# ----------------------------------------------------------------------------

# Each entry and each step of rtl/weight_table.sv one higher and one lower,
# each in a bench build of its own (about a CPU minute each at -O0): a fault
# that changes a weight must fail a bench run, one that changes none must
# pass every run (tests/faults/weight_faults.py). CI runs three of them.
WEIGHT_FAULTS        ?= all
WEIGHT_FAULTS_CI     := entry 2 -1,step 11 +1,step 5 +1
WEIGHT_FAULT_RUNS    ?= +test=trunc
WEIGHT_FAULTS_AT     ?= 4
WEIGHT_FAULTS_DIR    := $(CHECKS_BUILD)/weight_faults
weight_faults = $(PYTHON) tests/faults/weight_faults.py --work $(WEIGHT_FAULTS_DIR) \
  --parallel $(WEIGHT_FAULTS_AT) --jobs 2 --faults "$(1)" --runs "$(2)"

.PHONY: check-weight-faults check-weight-faults-selftest

check-weight-faults:
	$(call weight_faults,$(WEIGHT_FAULTS),$(WEIGHT_FAULT_RUNS))

# The workload run alone does not show entry 2 one lower or step 11 one
# higher, so on it the check must fail on those two faults and on nothing
# else (the builds are those of the check, reused by their checksum)
check-weight-faults-selftest:
	@mkdir -p $(WEIGHT_FAULTS_DIR)
	@if $(call weight_faults,$(WEIGHT_FAULTS_CI),+test=workload) > $(WEIGHT_FAULTS_DIR)/selftest.log 2>&1; then \
	  cat $(WEIGHT_FAULTS_DIR)/selftest.log; echo "selftest: the workload run caught every weight fault"; exit 1; fi
	@cat $(WEIGHT_FAULTS_DIR)/selftest.log
	@test "$$(grep -E '^FAIL' $(WEIGHT_FAULTS_DIR)/selftest.log | xargs)" = \
	  "FAIL entry 2 -1 not caught: every run passed FAIL step 11 +1 not caught: every run passed" || \
	  { echo "selftest: the check did not fail on exactly the two faults"; exit 1; }
	@echo "selftest: the two faults that the workload does not show were reported"
