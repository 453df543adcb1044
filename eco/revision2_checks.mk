# ============================================================================
# revision2_checks.mk  Own checks of the register map revision 2 ECO
# ============================================================================

# Gate-level runs of the new test and the control test on the ECO's final
# netlist, with the tiles' RTL: four-state from an all-unknown start, so
# the spare flop's reset is seen working. The fault run takes the table
# applied with one input of the FILL_HOLD multiplexer on its tie net.
GATE_LEVEL     := $(OWN_CHECKS)/gate_level_revision2
GATE_LEVEL_RUN  = $(CHECK_ENV) checks/gate_level/gate_level.sh eco/revision2.json

.PHONY: gate-level-revision2 gate-level-revision2-fault
gate-level-revision2: $(REV2)/final.odb $(REV2_SRC)/applied $(OWN_CHECKS)/cells/models.f
	$(GATE_LEVEL_RUN) $(REV2)/final.v $(GATE_LEVEL) fill_hold 10
	$(GATE_LEVEL_RUN) $(REV2)/final.v $(GATE_LEVEL) control 8

gate-level-revision2-fault: $(REV2_PROOF)/fault.v $(REV2_SRC)/applied $(OWN_CHECKS)/cells/models.f
	$(call expect_fault,$(GATE_LEVEL_RUN) $(REV2_PROOF)/fault.v $(GATE_LEVEL)_fault fill_hold 10,the ECO with $(REV2_FAULT_PIN) on its tie net)

# Scan shift through every chain of the ECO's final netlist, the chain of
# the used spare flops among them, with each tile modelled by its final
# netlist
scan-shift-revision2: $(REV2)/final.odb $(TILE)/final.odb $(OWN_CHECKS)/cells/models.f
	$(CHECK_ENV) MORE_FILES="macros/fakeregfile_128x64.sv macros/fakeram7_64x256.sv $(TILE)/final.v" \
	  checks/scan_shift/scan_shift.sh gemm_cluster $(REV2)/final.v $(OWN_CHECKS)/scan_shift_revision2 \
	  --block $(TILE)/final.v --lef $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeram7_64x256.lef $(TILE)/gemm_tile.lef

# The four-state reset check and the four-state control runs on the
# changed RTL, with the registers of revisions 1 and 2 watched
reset-x-revision2: $(REV2_SRC)/applied
	$(CHECK_ENV) RESET_X_DEFINES=checks/reset_x/revision2_registers.sv \
	  checks/reset_x/reset_x.sh gemm_cluster eco/revision2.json $(OWN_CHECKS)/reset_x_revision2

four-state-revision2: $(REV2_SRC)/applied
	$(CHECK_ENV) $(PYTHON) checks/four_state/four_state.py eco/revision2.json \
	  --test control --seeds $(FOUR_STATE_SEEDS) --jobs 4 --timeout $(FOUR_STATE_TIMEOUT) $(OWN_CHECKS)/four_state_revision2

# The sign-off's design, bench, coverage and mutant checks on the changed
# RTL and bench, which need no layout
function-revision2: $(REV2_SRC)/applied
	$(SIGNOFF) run signoff/$(REVISION2).toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/function_revision2

.PHONY: scan-shift-revision2 reset-x-revision2 four-state-revision2 function-revision2
# The fault runs need release 2.0's final netlist, so they run with the
# whole sign-off rather than in CI, which stops the flow at the reroute.
own-checks: gate-level-revision2 scan-shift-revision2 reset-x-revision2 four-state-revision2 \
  revision2-frozen-check gate-level-revision2-fault revision2-equiv-fault


# The cluster's abstract written from the ECO's layout must be release
# 2.0's byte for byte (the digest of make handoff on release 2.0's final
# layout).
.PHONY: revision2-abstract-check
revision2-abstract-check: $(HANDOFF_OUT)/gemm_cluster/gemm_cluster.lef
	cd $(HANDOFF_OUT) && sha256sum --check $(CURDIR)/eco/release-2.0-abstract.sha256
