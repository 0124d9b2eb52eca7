# ============================================================================
# ci.mk : continuous integration targets, included by the Makefile
# ============================================================================

SIGNOFF ?= signoff
PYTEST  ?= /usr/bin/python3 -m pytest

.PHONY: ci ci-eco-pass ci-weight-faults ci-model ci-signoff-top ci-signoff-tile ci-early-tile ci-early-top \
  ci-floorplan ci-reset-x ci-scan-shift ci-handoff-tools ci-drc-markers

# The signoff runs and the tile flow are independent, so make -j runs them
# side by side; each writes its own folder under the CI build folder.
ci:
	$(MAKE) --no-print-directory -j 3 -O ci-signoff-top ci-signoff-tile ci-flow-all
	@echo "ci: every check passed"

ci-flow-all: ci-model ci-weight-faults ci-handoff-tools ci-drc-markers ci-eco-pass check-make-stamps ci-reset-x ci-flow ci-flow-selftest ci-floorplan ci-scan-shift \
  ci-early-tile ci-early-top

ci-model:
	PYTHONDONTWRITEBYTECODE=1 $(PYTEST) -q -p no:cacheprovider model

# Two weight table faults that change weights and one that changes none, at
# the ports of match_engine, then the self-test on the same builds
ci-weight-faults:
	$(MAKE) --no-print-directory check-weight-faults WEIGHT_FAULTS="$(WEIGHT_FAULTS_CI)"
	$(MAKE) --no-print-directory check-weight-faults-selftest

# The manifest, the keep-out cut of the abstract, the generated tables and the
# read-back's parsing, on small inputs of their own
ci-handoff-tools:
	PYTHONDONTWRITEBYTECODE=1 $(PYTEST) -q -p no:cacheprovider flow/test_handoff_tools.py

# The ECO pass's retry after DRT-1231, against a stand-in for OpenROAD
ci-eco-pass:
	sh flow/test_eco_pass.sh

# The router's marker report as the marker-clearing step reads it, on
# reports of its own that it must read and refuse (tests/cases/drc_markers)
ci-drc-markers:
	tclsh flow/test_drc_markers.tcl

ci-signoff-top:
	$(SIGNOFF) run signoff/match_engine.toml --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/match_engine

ci-signoff-tile:
	$(SIGNOFF) run signoff/match_tile.toml --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/match_tile

# Constraints and taps before routing, on the database that CI placed
ci-early-tile: ci-folder $(BUILD)/match_tile/3_2_stitch.odb
	$(SIGNOFF) run signoff/match_tile.toml --early $(BUILD)/match_tile/3_2_stitch.odb \
	  --out $(BUILD)/signoff/match_tile.early

# The top is judged on its synthesized netlist, since CI does not place it
ci-early-top: ci-folder $(BUILD)/match_engine/1_synth.v
	$(SIGNOFF) run signoff/match_engine.toml --early $(BUILD)/match_engine/1_synth.v \
	  --out $(BUILD)/signoff/match_engine.early

ci-floorplan: ci-folder $(BUILD)/match_tile/3_2_stitch.odb flow/check_floorplan.py
	$(call check_env,match_tile) $(OPENROAD) -python -exit \
	  flow/check_floorplan.py $(BUILD)/match_tile/3_2_stitch.odb

ci-reset-x:
	$(MAKE) --no-print-directory check-reset-x check-reset-x-selftest

# The scan shift runs on the stitched database of the CI's own placement
ci-scan-shift: ci-folder $(BUILD)/match_tile/3_2_stitch.odb
	$(MAKE) --no-print-directory check-scan-shift-tile check-scan-shift-selftest-tile \
	  SCAN_DB=$(BUILD)/match_tile/3_2_stitch.odb
