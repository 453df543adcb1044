# ============================================================================
# checks.mk  Own checks of placed levels and the integration target
# ============================================================================

SIGNOFF      ?= signoff
CHECK_LEVELS := gemm_tile gemm_cluster

gemm_tile_FLOW    := tile
gemm_cluster_FLOW := cluster
gemm_tile_LEFS    :=
gemm_cluster_LEFS  = $(SRAM_LEFS) $(TILE)/gemm_tile.lef

# ============================================================================
# Placed design
# ============================================================================

# placed-LEVEL: floorplan and scan targets of the placed level
.PHONY: $(addprefix placed-,$(CHECK_LEVELS))
$(addprefix placed-,$(CHECK_LEVELS)): placed-%: $(BUILD)/%/place.odb
	env LEVEL=$* DEF=$(BUILD)/$*/place.def EXTRA_LEFS="$($*_LEFS)" \
	  LAYOUT_SETTINGS=flow/$($*_FLOW)/floorplan.tcl \
	  $(call run_layout,checks/placed_design.tcl,$(BUILD)/$*/placed_check.log)
	@grep -E '^(PASS|MISS)' $(BUILD)/$*/placed_check.log

# placed-fault: the check must miss on a tile whose pp_data[0] pin was moved
# to the south edge
.PHONY: placed-fault
placed-fault: $(TILE)/place.odb
	$(PYTHON) tests/faults/move_pin.py $(TILE)/place.def $(TILE)/fault_place.def
	if ( env LEVEL=gemm_tile DEF=$(TILE)/fault_place.def EXTRA_LEFS="" \
	     LAYOUT_SETTINGS=flow/tile/floorplan.tcl \
	     $(call run_layout,checks/placed_design.tcl,$(TILE)/fault_check.log) ); then \
	  echo "FAULT RUN FAILED: the moved pin was not caught"; exit 1; \
	fi
	grep -q '^MISS  pins/north' $(TILE)/fault_check.log
	@echo "fault caught: pins/north"

# health-LEVEL: constraints that match nothing, unconstrained endpoints,
# illegal macros, unconnected supplies and unlisted setup misses
.PHONY: $(addprefix health-,$(CHECK_LEVELS))
$(addprefix health-,$(CHECK_LEVELS)): health-%: $(BUILD)/%/place.odb
	env LEVEL=$* STAGE=place INPUT=$< SDC=$($*_SDC) RESULTS=$(BUILD)/$* \
	  MACRO_LIBS="$($*_MACRO_LIBS)" \
	  $(call run_layout,checks/stage_health.tcl,$(BUILD)/$*/health.log)
	@grep -E '^(PASS|MISS)' $(BUILD)/$*/health.log
	@! grep -E 'STA-(0366|0367|0368|0369|0370|0371|0471)|not found' $(BUILD)/$*/health.log

# early-LEVEL: the sign-off command's checks of constraints and taps on the
# placed DEF
.PHONY: $(addprefix early-,$(CHECK_LEVELS))
$(addprefix early-,$(CHECK_LEVELS)): early-%: $(BUILD)/%/place.odb
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/place.def $(EARLY_FLAGS_$*)

# function-LEVEL: design, bench and mutants on the RTL
.PHONY: $(addprefix function-,$(CHECK_LEVELS))
$(addprefix function-,$(CHECK_LEVELS)): function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/function_$*

include checks/own_checks.mk

# ============================================================================
# Integration
# ============================================================================

.PHONY: check check-function check-layout
check-function: $(addprefix function-,$(CHECK_LEVELS))
check-layout: $(foreach level,$(CHECK_LEVELS),placed-$(level) health-$(level) early-$(level) equiv-$(level) \
  scan-shift-$(level) reset-x-$(level)) placed-fault own-checks-faults
check: check-function check-layout

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off of both levels from the built layouts, the tile first,
# then the project's own checks. One whole run at a time fits this machine.
.PHONY: signoff signoff-gemm_tile signoff-gemm_cluster
signoff-gemm_tile: tile
	$(SIGNOFF) run signoff/gemm_tile.toml --out $(BUILD)/signoff/gemm_tile

signoff-gemm_cluster: cluster signoff-gemm_tile
	$(SIGNOFF) run signoff/gemm_cluster.toml --out $(BUILD)/signoff/gemm_cluster

signoff: signoff-gemm_tile signoff-gemm_cluster own-checks
