# ============================================================================
# equiv.mk  Equivalence of the netlists with the RTL by eqcheck
# ============================================================================

# gatesyn writes each level's RTL as a flat reference, and eqcheck proves a
# netlist against it. eqcheck refuses symbolic links and inputs in its
# working folder, so each job runs in the real folder under build/equiv,
# with its inputs in in/ below it. Only exit 0 passes: 2 (no answer) fails
# like 1. Each job's wall time goes into its time.txt.

EQUIV        := $(BUILD)/equiv
EQUIV_WALL_S ?= 1800
EQUIV_LIBS   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_SEQ    := $(EQUIV_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
EQUIV_CELLS  := $(foreach vt,RVT LVT SLVT,$(EQUIV_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(foreach group,SIMPLE AO OA,$(EQUIV_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
                $(EQUIV_SEQ)

# quoted_list FILES: a list for the job file
empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach file,$1,'$(file)')))

# ============================================================================
# References
# ============================================================================

# The tile's reference leaves out scan_out, which only the final netlist
# drives from its chains.
$(EQUIV)/gemm_tile/ref.v: $(gemm_tile_FILES) $(EQUIV_SEQ)
	@mkdir -p $(@D)
	gatesyn ref --top gemm_tile --lib $(EQUIV_SEQ) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(gemm_tile_FILES) > $(@D)/ref.log 2>&1 \
	  || { cat $(@D)/ref.log; exit 1; }

$(EQUIV)/gemm_cluster/ref.v: $(gemm_cluster_FILES) $(gemm_cluster_MACRO_LIBS) $(EQUIV_SEQ)
	@mkdir -p $(@D)
	gatesyn ref --top gemm_cluster --lib $(EQUIV_SEQ) $(foreach lib,$(gemm_cluster_MACRO_LIBS),--lib $(lib)) \
	  --blackbox gemm_tile --findings $(@D)/findings.txt -o $@ $(gemm_cluster_FILES) > $(@D)/ref.log 2>&1 \
	  || { cat $(@D)/ref.log; exit 1; }

# The reference without scan_out, for the final netlist, whose chains drive
# it
$(EQUIV)/gemm_cluster-final/ref.v: $(gemm_cluster_FILES) $(gemm_cluster_MACRO_LIBS) $(EQUIV_SEQ)
	@mkdir -p $(@D)
	gatesyn ref --top gemm_cluster --lib $(EQUIV_SEQ) $(foreach lib,$(gemm_cluster_MACRO_LIBS),--lib $(lib)) \
	  --blackbox gemm_tile --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(gemm_cluster_FILES) \
	  > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }

# ============================================================================
# Jobs
# ============================================================================

# equiv_job NAME, LEVEL, NETLIST, REMOVED_PORTS, LIBERTY, KEPT_SPARES
# Proves NETLIST, less the named outputs, against LEVEL's reference in
# build/equiv/NAME. A copy without the outputs is also without the spare
# groups: their flops have no partner in the RTL, and eqcheck ends without
# an answer on them. Their gates' outputs are open and their flops feed
# only the next flop's scan input, so nothing they drive is compared with
# scan_en at 0. Spare cells that an ECO connected (KEPT_SPARES) stay in the
# copy. The sign-off's own equivalence check proves the final netlist with
# every spare cell.
define equiv_job
$(EQUIV)/$1/passed: $(EQUIV)/$2/ref.v $3 tools/equiv/$(firstword $(subst -, ,$2)).yaml tools/remove_ports.py
	@rm -rf $(EQUIV)/$1 && mkdir -p $(EQUIV)/$1/in
	cp $(EQUIV)/$2/ref.v $(EQUIV)/$2/ref.v.boxes $(EQUIV)/$1/in/
	$(if $4,$(PYTHON) tools/remove_ports.py $3 $(EQUIV)/$1/in/netlist.v --top $(firstword $(subst -, ,$2)) $(foreach port,$4,--port $(port)) \
	  --instance 'spare_*' $(foreach cell,$6,--keep $(cell)), \
	  cp $3 $(EQUIV)/$1/in/netlist.v)
	sed -e "s|@LIBERTY@|$(call quoted_list,$5)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	  -e "s|@THREADS@|$$(THREADS)|" tools/equiv/$(firstword $(subst -, ,$2)).yaml > $(EQUIV)/$1/job.yaml
	cd "$$$$(realpath $(BUILD))/equiv/$1" || exit 1; \
	  start=$$$$(date +%s); \
	  eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  echo "$1: exit $$$$status after $$$$(( $$$$(date +%s) - start )) s" | tee time.txt; \
	  grep -h 'Verdict' eqcheck.out; \
	  test $$$$status -eq 0
	touch $$@

.PHONY: equiv-$1
equiv-$1: $(EQUIV)/$1/passed
endef

$(eval $(call equiv_job,gemm_tile_synth,gemm_tile,$(TILE)/synth.v,scan_out,$(EQUIV_CELLS)))
$(eval $(call equiv_job,gemm_tile_final,gemm_tile,$(TILE)/final.v,scan_out,$(EQUIV_CELLS)))
$(eval $(call equiv_job,gemm_cluster_synth,gemm_cluster,$(BUILD)/synth/gemm_cluster/gemm_cluster.v,, \
  $(EQUIV_CELLS) $(gemm_cluster_MACRO_LIBS)))
$(eval $(call equiv_job,gemm_cluster_final,gemm_cluster-final,$(CLUSTER)/final.v,scan_out, \
  $(EQUIV_CELLS) $(gemm_cluster_MACRO_LIBS)))

# ============================================================================
# Fault
# ============================================================================

# The proof must fail on the tile's synthesized netlist with the data input
# of one result flop left open. eqcheck ends with exit 3 on a rejected
# netlist; any other end is no catch.
$(EQUIV)/fault/netlist.v: $(TILE)/synth.v tests/faults/open_pin.py tests/faults/equiv_open_pin.txt
	@mkdir -p $(@D)
	$(PYTHON) tests/faults/open_pin.py $< $@ --pin "$$(cat tests/faults/equiv_open_pin.txt)"

$(eval $(call equiv_job,gemm_tile_fault,gemm_tile,$(EQUIV)/fault/netlist.v,scan_out,$(EQUIV_CELLS)))

.PHONY: equiv-fault
equiv-fault:
	@$(MAKE) --no-print-directory equiv-gemm_tile_fault > $(EQUIV)/fault.log 2>&1; \
	if grep -q 'gemm_tile_fault: exit 3 ' $(EQUIV)/gemm_tile_fault/time.txt 2>/dev/null; then \
	  echo "FAULT FOUND: the proof rejected the netlist with one flop input left open"; \
	else \
	  cat $(EQUIV)/fault.log; echo "FAULT MISSED OR NOT RUN: the proof of the netlist with one flop input left open"; exit 1; \
	fi

.PHONY: equiv-gemm_tile equiv-gemm_cluster
equiv-gemm_tile: equiv-gemm_tile_synth equiv-gemm_tile_final
equiv-gemm_cluster: equiv-gemm_cluster_synth
