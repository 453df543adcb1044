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
# illegal macros, unconnected supplies and unlisted setup misses at
# placement. health-route-LEVEL: the same on the routed stage (the cluster's
# after its reroute), with unrouted nets and unlisted router violations.
.PHONY: $(addprefix health-,$(CHECK_LEVELS)) $(addprefix health-route-,$(CHECK_LEVELS))

define health_stage
$1: $$(BUILD)/$2/$3.odb
	env LEVEL=$2 STAGE=$3 INPUT=$$< SDC=$$($2_SDC) RESULTS=$$(BUILD)/$2 \
	  MACRO_LIBS="$$($2_MACRO_LIBS)" TILE_LIB=$$(TILE)/gemm_tile_slow.lib \
	  $$(call run_layout,checks/stage_health.tcl,$$(BUILD)/$2/health_$3.log)
	@grep -E '^(PASS|MISS)' $$(BUILD)/$2/health_$3.log
	@! grep -E 'STA-(0366|0367|0368|0369|0370|0371|0471)|not found' $$(BUILD)/$2/health_$3.log
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call health_stage,health-$(level),$(level),place)))
$(eval $(call health_stage,health-route-gemm_tile,gemm_tile,route))
$(eval $(call health_stage,health-route-gemm_cluster,gemm_cluster,eco))

# health-route-fault: the check must miss on a routed tile with the wires
# of one signal net removed
.PHONY: health-route-fault
health-route-fault: $(TILE)/route.odb
	env INPUT=$< OUTPUT=$(TILE)/fault_route.odb \
	  $(call run_layout,tests/faults/unroute_net.tcl,$(TILE)/fault_route.log)
	if ( env LEVEL=gemm_tile STAGE=route INPUT=$(TILE)/fault_route.odb SDC=$(gemm_tile_SDC) \
	     RESULTS=$(TILE) MACRO_LIBS="" \
	     $(call run_layout,checks/stage_health.tcl,$(TILE)/fault_health.log) ); then \
	  echo "FAULT RUN FAILED: the unrouted net was not caught"; exit 1; \
	fi
	grep -q '^MISS  routing/nets' $(TILE)/fault_health.log
	@echo "fault caught: routing/nets"

# health-figure-fault: a listed setup miss must be held to its figure. With
# 100 ps more setup uncertainty the placed tile misses by more than the
# -3.4 ps of its row in a copy of the pending list, and a copy whose row has
# no figure must stop the check.
FIGURE_FAULT ?= $(TILE)/figure_fault

# health_figure PENDING, LOG: one shell command
define health_figure
( env LEVEL=gemm_tile STAGE=place INPUT=$(TILE)/place.odb SDC=tests/faults/gemm_tile_func_late.sdc \
    RESULTS=$(FIGURE_FAULT) MACRO_LIBS="" PENDING=$1 \
    $(call run_layout,checks/stage_health.tcl,$2) )
endef

.PHONY: health-figure-fault
health-figure-fault: $(TILE)/place.odb
	@mkdir -p $(FIGURE_FAULT)
	if $(call health_figure,tests/faults/pending_worse,$(FIGURE_FAULT)/health_worse.log); then \
	  echo "FAULT RUN FAILED: a slack worse than its listed figure was not caught"; exit 1; \
	fi
	grep -E '^MISS  slack/setup +worst setup slack -[0-9.]+ ps, -3.4 ps listed in' $(FIGURE_FAULT)/health_worse.log
	if $(call health_figure,tests/faults/pending_unread,$(FIGURE_FAULT)/health_unread.log); then \
	  echo "FAULT RUN FAILED: a listed row without a figure was not caught"; exit 1; \
	fi
	grep "no figure in the row 'gemm_tile.place.setup" $(FIGURE_FAULT)/health_unread.log
	@echo "fault caught: slack/setup held to its figure, and a row without one"

# clock-slew-fault: the same for the clock report, whose listed slew is held
# to its figure. Against a 10 ps limit the tile's tree at the slow corner is
# over, and higher than the 20.0 ps of its row.
define clock_figure
( env INPUT=$(TILE)/final.odb SPEF=$(TILE)/final.spef SDC=$(gemm_tile_SDC) CORNERS=slow \
    REPORT=$(FIGURE_FAULT)/clock_slow.txt SLEW_LIMIT=10 LEVEL=gemm_tile PENDING=$1 \
    $(call run_layout,flow/common/clock_report.tcl,$2) )
endef

.PHONY: clock-slew-fault
clock-slew-fault: $(TILE)/final.odb $(TILE)/final.spef
	@mkdir -p $(FIGURE_FAULT)
	if $(call clock_figure,tests/faults/pending_worse,$(FIGURE_FAULT)/clock_worse.log); then \
	  echo "FAULT RUN FAILED: a slew worse than its listed figure was not caught"; exit 1; \
	fi
	grep -E '^MISS  clock slew [0-9.]+ ps at .*, worse than the 20.0 ps listed in' $(FIGURE_FAULT)/clock_worse.log
	if $(call clock_figure,tests/faults/pending_unread,$(FIGURE_FAULT)/clock_unread.log); then \
	  echo "FAULT RUN FAILED: a listed row without a figure was not caught"; exit 1; \
	fi
	grep "no figure in the row 'gemm_tile.clock.slew" $(FIGURE_FAULT)/clock_unread.log
	@echo "fault caught: clock slew held to its figure, and a row without one"

# early-LEVEL: the sign-off command's checks of constraints and taps on the
# placed DEF
.PHONY: $(addprefix early-,$(CHECK_LEVELS))
$(addprefix early-,$(CHECK_LEVELS)): early-%: $(BUILD)/%/place.odb
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/place.def $(EARLY_FLAGS_$*)

# function-LEVEL: design, bench, coverage and mutants on the RTL
.PHONY: $(addprefix function-,$(CHECK_LEVELS))
$(addprefix function-,$(CHECK_LEVELS)): function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_$*

include checks/own_checks.mk
include checks/own_checks2.mk
include checks/four_state.mk
include checks/spares.mk

# ============================================================================
# Integration
# ============================================================================

.PHONY: check check-function check-layout
check-function: $(addprefix function-,$(CHECK_LEVELS)) four-state-control $(ECO_CHECKS)
check-layout: $(foreach level,$(CHECK_LEVELS),placed-$(level) health-$(level) health-route-$(level) \
  early-$(level) equiv-$(level) scan-shift-$(level) reset-x-$(level)) \
  placed-fault health-route-fault health-figure-fault clock-slew-fault own-checks-faults
check: check-function check-layout

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off of the tile and of the cluster, the tile first, then
# the project's own checks. One whole run at a time fits this machine.
.PHONY: signoff signoff-gemm_tile signoff-gemm_cluster
signoff-gemm_tile: tile
	$(SIGNOFF) run signoff/gemm_tile.toml --out $(BUILD)/signoff/gemm_tile

# The cluster's sign-off runs the configuration of the released cluster,
# which an ECO's make include names (CLUSTER_SIGNOFF).
CLUSTER_SIGNOFF     ?= gemm_cluster
CLUSTER_EQUIV_FINAL ?= equiv-gemm_cluster_final

signoff-gemm_cluster: cluster signoff-gemm_tile
	$(SIGNOFF) run signoff/$(CLUSTER_SIGNOFF).toml --out $(BUILD)/signoff/$(CLUSTER_SIGNOFF)

signoff: signoff-gemm_tile signoff-gemm_cluster own-checks own-checks2 $(CLUSTER_EQUIV_FINAL)
