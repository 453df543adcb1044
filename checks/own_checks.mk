# ============================================================================
# own_checks.mk  Scan shift and four-state reset checks
# ============================================================================

include tools/sim.mk

OWN_CHECKS  := $(BUILD)/own_checks
KIT         := $(FLOW_HOME)/platforms/asap7
CELL_MODELS := $(KIT)/verilog/stdcell

CHECK_ENV   = env SIMULATE=$(SIMULATE) THREADS=$(THREADS) PYTHON=$(PYTHON) \
  CELL_MODELS=$(CELL_MODELS) CELL_LIST=$(OWN_CHECKS)/cells/models.f \
  CLOCK_GATE_MODEL=$(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# expect_fault CHECK, WHAT: a fault run passes when the check reports a miss
# (exit 1), and fails when the check passes or can't run.
define expect_fault
	@$1; status=$$?; \
	if [ $$status -eq 1 ]; then echo "FAULT FOUND: the check failed on $2"; \
	elif [ $$status -eq 0 ]; then echo "FAULT MISSED: the check passed $2"; exit 1; \
	else echo "FAULT RUN FAILED: the check could not run on $2"; exit 1; fi
endef

# ============================================================================
# Cell models
# ============================================================================

# The kit's models are RVT only. The LVT and SLVT cells get copies with the
# names changed, in the build folder. dff.v is left out because it replaces
# the kit's own flop models.
KIT_MODELS := $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v

$(OWN_CHECKS)/cells/models.f: $(KIT_MODELS)
	@mkdir -p $(@D)
	for flavour in L SL; do \
	  for model in $(KIT_MODELS); do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$${flavour}_$$(basename $$model); \
	  done; \
	done
	ls $(KIT_MODELS) $(@D)/L_*.v $(@D)/SL_*.v > $@

# ============================================================================
# Scan shift
# ============================================================================

# The tile runs from its placed netlist. At the cluster, each tile is
# modelled by that same netlist, so chains 0 to 31 are shifted through the
# tiles and the pass-through wiring of the top.
SCAN_NETLIST_gemm_tile    ?= $(TILE)/place.v
SCAN_NETLIST_gemm_cluster ?= $(CLUSTER)/place.v
SCAN_BLOCK                ?= $(TILE)/place.v

SCAN_CLUSTER_OPTIONS = --block $(SCAN_BLOCK) \
  --lef $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeram7_64x256.lef $(TILE)/gemm_tile.lef
SCAN_CLUSTER_FILES   = macros/fakeregfile_128x64.sv macros/fakeram7_64x256.sv $(SCAN_BLOCK)

.PHONY: scan-shift-gemm_tile scan-shift-gemm_cluster scan-shift-fault
scan-shift-gemm_tile: $(TILE)/place.odb $(OWN_CHECKS)/cells/models.f
	$(CHECK_ENV) checks/scan_shift/scan_shift.sh gemm_tile $(SCAN_NETLIST_gemm_tile) \
	  $(OWN_CHECKS)/scan_shift_gemm_tile

scan-shift-gemm_cluster: $(CLUSTER)/place.odb $(TILE)/place.odb $(OWN_CHECKS)/cells/models.f
	$(CHECK_ENV) MORE_FILES="$(SCAN_CLUSTER_FILES)" checks/scan_shift/scan_shift.sh gemm_cluster \
	  $(SCAN_NETLIST_gemm_cluster) $(OWN_CHECKS)/scan_shift_gemm_cluster $(SCAN_CLUSTER_OPTIONS)

# The check must fail on a copy of the tile netlist with one flop left off
# its chain.
SCAN_FAULT := $(OWN_CHECKS)/scan_shift_fault

scan-shift-fault: $(TILE)/place.odb $(OWN_CHECKS)/cells/models.f
	@mkdir -p $(SCAN_FAULT)
	$(PYTHON) tests/faults/break_scan_chain.py $(SCAN_NETLIST_gemm_tile) $(SCAN_FAULT)/place.v
	$(call expect_fault,$(CHECK_ENV) checks/scan_shift/scan_shift.sh gemm_tile \
	  $(SCAN_FAULT)/place.v $(SCAN_FAULT)/run,a netlist with one flop left off its chain)

# ============================================================================
# Four-state reset
# ============================================================================

RESET_X_DESIGN_gemm_tile    := designs/gemm_tile.json
RESET_X_DESIGN_gemm_cluster := design.json
RESET_X_PATCH_gemm_tile     := tests/faults/reset_x_tile.patch
RESET_X_PATCH_gemm_cluster  := tests/faults/reset_x_cluster.patch

# The cluster's bench also watches the registers of register map revisions 1 and 2.
reset-x-gemm_cluster reset-x-fault-gemm_cluster reset-x-fault-tile-reset reset-x-fault-counters: \
  export RESET_X_DEFINES := checks/reset_x/revision2_registers.sv

.PHONY: reset-x-gemm_tile reset-x-gemm_cluster reset-x-fault-gemm_tile reset-x-fault-gemm_cluster
reset-x-gemm_tile reset-x-gemm_cluster: reset-x-%:
	$(CHECK_ENV) checks/reset_x/reset_x.sh $* $(RESET_X_DESIGN_$*) $(OWN_CHECKS)/reset_x_$*

# The check must fail on a copy of the RTL in which one control register
# has lost its reset.
reset-x-fault-gemm_tile reset-x-fault-gemm_cluster: reset-x-fault-%:
	$(call expect_fault,$(CHECK_ENV) checks/reset_x/reset_x.sh $* $(RESET_X_DESIGN_$*) \
	  $(OWN_CHECKS)/reset_x_fault_$* $(RESET_X_PATCH_$*),$(RESET_X_PATCH_$*))

# The cluster check must also fail on a copy of the RTL in which tile 0's
# rst_n register is held at 1, and the miss must be that tile's reset.
RESET_X_TILE_PATCH := tests/faults/reset_x_cluster_tile.patch
RESET_X_TILE_FAULT := $(OWN_CHECKS)/reset_x_fault_tile_reset

.PHONY: reset-x-fault-tile-reset
reset-x-fault-tile-reset:
	$(call expect_fault,$(CHECK_ENV) checks/reset_x/reset_x.sh gemm_cluster $(RESET_X_DESIGN_gemm_cluster) \
	  $(RESET_X_TILE_FAULT) $(RESET_X_TILE_PATCH),$(RESET_X_TILE_PATCH))
	@grep -q 'tile rst_n 00000001 at edge .* after rst_n fell' $(RESET_X_TILE_FAULT)/sim.log || \
	  { echo "FAULT RUN FAILED: tile 0's reset was not the miss"; exit 1; }

# The cluster check must also fail on a copy of the RTL whose event counter
# segments neither reset nor clear.
RESET_X_COUNTER_PATCH := tests/faults/reset_x_counters.patch

.PHONY: reset-x-fault-counters
reset-x-fault-counters:
	$(call expect_fault,$(CHECK_ENV) checks/reset_x/reset_x.sh gemm_cluster $(RESET_X_DESIGN_gemm_cluster) \
	  $(OWN_CHECKS)/reset_x_fault_counters $(RESET_X_COUNTER_PATCH),counter segments that neither reset nor clear)

# ============================================================================
# All own checks
# ============================================================================

.PHONY: own-checks own-checks-faults
own-checks: scan-shift-gemm_tile scan-shift-gemm_cluster reset-x-gemm_tile reset-x-gemm_cluster
own-checks-faults: scan-shift-fault reset-x-fault-gemm_tile reset-x-fault-gemm_cluster \
  reset-x-fault-tile-reset reset-x-fault-counters equiv-fault four-state-control-fault
