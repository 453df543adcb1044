# ============================================================================
# revision2_equiv.mk  Equivalence jobs of the revision 2 ECO
# ============================================================================

# Release 2.1's metal-only ECO (eco/revision2.mk) ran these jobs from
# tools/equiv.mk. The cluster is now laid out from the RTL of record, so no
# make include reads this file; it runs with eco/revision2.mk at commit
# 4542a01, the last commit whose Makefile includes both.

# The reference of the changed RTL, and the proofs of the ECO's final
# netlist and of the connection table applied to release 2.0's final
# netlist
$(EQUIV)/gemm_cluster-revision2/ref.v: $(REV2_RTL) $(gemm_cluster_MACRO_LIBS) $(EQUIV_SEQ)
	@mkdir -p $(@D)
	gatesyn ref --top gemm_cluster --lib $(EQUIV_SEQ) $(foreach lib,$(gemm_cluster_MACRO_LIBS),--lib $(lib)) \
	  --blackbox gemm_tile --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(REV2_RTL) \
	  > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }

$(eval $(call equiv_job,revision2_final,gemm_cluster-revision2,$(REV2)/final.v,scan_out, \
  $(EQUIV_CELLS) $(gemm_cluster_MACRO_LIBS),$(REV2_SPARES)))
$(eval $(call equiv_job,revision2_table,gemm_cluster-revision2,$(REV2_PROOF)/table.v,scan_out, \
  $(EQUIV_CELLS) $(gemm_cluster_MACRO_LIBS),$(REV2_SPARES)))
$(eval $(call equiv_job,revision2_fault,gemm_cluster-revision2,$(REV2_PROOF)/fault.v,scan_out, \
  $(EQUIV_CELLS) $(gemm_cluster_MACRO_LIBS),$(REV2_SPARES)))

# eqcheck's search for a relation between the registers depends on its
# thread count: at 4 threads it ended without an answer (exit 2) on one
# version of the connection table that it proved at 8. The revision 2 jobs
# run at 8 threads whatever THREADS is.
$(EQUIV)/revision2_final/passed $(EQUIV)/revision2_table/passed $(EQUIV)/revision2_fault/passed: THREADS := 8

# The proof must find the table applied with one spare input left on its
# tie net not equivalent (eqcheck's exit 1).
.PHONY: revision2-equiv-fault
revision2-equiv-fault:
	@$(MAKE) --no-print-directory equiv-revision2_fault > $(EQUIV)/revision2_fault.log 2>&1; \
	if grep -q 'revision2_fault: exit 1 ' $(EQUIV)/revision2_fault/time.txt 2>/dev/null; then \
	  echo "FAULT FOUND: the proof rejected the ECO with $(REV2_FAULT_PIN) left on its tie net"; \
	else \
	  cat $(EQUIV)/revision2_fault.log; echo "FAULT MISSED OR NOT RUN: the ECO with $(REV2_FAULT_PIN) on its tie net"; exit 1; \
	fi
