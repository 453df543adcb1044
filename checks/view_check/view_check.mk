# ============================================================================
# view_check.mk  Cluster view against the routed cluster
# ============================================================================

# The cluster's functional view of each corner is timed in a wrapper, and
# the routed cluster (its netlist on the memories' and the tile's hand-off
# views, with its SPEF) under the same view constraints, one session a
# corner. Every port group's setup, hold and clock-to-output must agree
# within 5 ps or 3%.
VIEW_CHECK_OUT    ?= $(OWN2)/view_check
VIEW_CHECK_SDC     = $(VIEW_CONSTRAINTS)/gemm_cluster_func.sdc
VIEW_CHECK_VIEW    = $(HANDOFF_OUT)/gemm_cluster/gemm_cluster_func_$1.lib
VIEW_CHECK_BLOCKS  = $(SRAM_LIBS) $(HANDOFF_OUT)/gemm_tile/gemm_tile_func_$1.lib
VIEW_CHECK_INPUTS  = $(HANDOFF_CLUSTER)/final.v $(HANDOFF_CLUSTER)/final.spef $(VIEW_CHECK_SDC) \
                     $(foreach corner,slow fast,$(call VIEW_CHECK_VIEW,$(corner)) $(call VIEW_CHECK_BLOCKS,$(corner)))

# view_session CORNER, OUT_DIR, NAME, settings: one shell command
define view_session
( env CORNER=$1 SDC=$(VIEW_CHECK_SDC) THREADS=$(THREADS) OUT=$2/$3_$1.txt $4 \
    $(call run_layout,checks/view_check/view_check.tcl,$2/$3_$1.log) )
endef

view_extracted = NETLISTS=$(HANDOFF_CLUSTER)/final.v TOP=gemm_cluster SPEF=$(HANDOFF_CLUSTER)/final.spef \
  MACRO_LIBS="$(call VIEW_CHECK_BLOCKS,$1)"
view_model = NETLISTS=$2/wrapper.v TOP=gemm_cluster_view MACRO_LIBS=$1

# view_check SLOW_VIEW, FAST_VIEW, OUT_DIR: one shell command
define view_check
( mkdir -p $3 && rm -f $3/*.txt && \
  $(PYTHON) checks/view_check/wrapper.py $(HANDOFF_CLUSTER)/final.v --top gemm_cluster \
    --wrapper gemm_cluster_view --out $3/wrapper.v > $3/wrapper.log && \
  $(call view_session,slow,$3,extracted,$(call view_extracted,slow)) && \
  $(call view_session,fast,$3,extracted,$(call view_extracted,fast)) && \
  $(call view_session,slow,$3,view,$(call view_model,$1,$3)) && \
  $(call view_session,fast,$3,view,$(call view_model,$2,$3)) || exit 2; \
  $(PYTHON) checks/view_check/view_check.py --extracted $3/extracted_slow.txt $3/extracted_fast.txt \
    --view $3/view_slow.txt $3/view_fast.txt --report $3/report.txt )
endef

.PHONY: view-check view-check-fault
view-check: $(VIEW_CHECK_INPUTS)
	$(call view_check,$(call VIEW_CHECK_VIEW,slow),$(call VIEW_CHECK_VIEW,fast),$(VIEW_CHECK_OUT))

# The check must miss when the slow session times the fast view.
VIEW_CHECK_FAULT ?= $(OWN2)/faults/view_check

view-check-fault: $(VIEW_CHECK_INPUTS)
	$(call expect_fault,$(call view_check,$(call VIEW_CHECK_VIEW,fast),$(call VIEW_CHECK_VIEW,fast),$(VIEW_CHECK_FAULT)),the fast view timed as the slow one)
