# ============================================================================
# four_state.mk  Four-state runs of the cluster's control test
# ============================================================================

FOUR_STATE         := $(OWN_CHECKS)/four_state
FOUR_STATE_FAULT   := $(OWN_CHECKS)/four_state_fault
FOUR_STATE_PATCH   := tests/faults/four_state_apb_reset.patch
FOUR_STATE_SEEDS   ?= 1-16
FOUR_STATE_TIMEOUT ?= 600

FOUR_STATE_RUN = $(CHECK_ENV) $(PYTHON) checks/four_state/four_state.py design.json \
  --test control --seeds $(FOUR_STATE_SEEDS) --jobs 4 --timeout $(FOUR_STATE_TIMEOUT)

.PHONY: four-state-control four-state-control-fault
four-state-control:
	$(FOUR_STATE_RUN) $(FOUR_STATE)

# The check must fail on a copy of the RTL whose register file counts the APB
# side as in reset only from the bridge's reset state.
four-state-control-fault:
	$(call expect_fault,$(FOUR_STATE_RUN) $(FOUR_STATE_FAULT) --patch $(FOUR_STATE_PATCH),$(FOUR_STATE_PATCH))
