# ============================================================================
# eco.mk  Register map revision 1 as an ECO on the released cluster
# ============================================================================

# Release 1.2's RTL, scripts and layout stay as they are, and make builds
# them as before: build/gemm_cluster/final.* is release 1.2's final layout.
# The changed RTL, model and bench are a patch that is applied to a copy in
# the build folder. The ECO starts from release 1.2's final database and
# writes its own folder, whose final.* is the layout of release 1.3.

REVISION       := gemm_cluster-revision1
REV            := $(BUILD)/$(REVISION)
REV_SRC        := $(BUILD)/eco/revision1
REV_PATCH      := eco/revision1.patch
REV_SYNTH_DIR  := $(BUILD)/synth/$(REVISION)
REV_SYNTH      := $(REV_SYNTH_DIR)/gemm_cluster.v
REV_CHANGED    := u_registers.u_response.q*
REV_PATCH_TOOL := eco/patch_netlist.py eco/netlist.py

REV_RTL := $(patsubst rtl/%,$(REV_SRC)/rtl/%,$(filter-out rtl/gemm_cluster.sv,$(CLUSTER_RTL))) \
           $(REV_SRC)/rtl/cluster_event_counter.sv $(REV_SRC)/rtl/gemm_cluster.sv

$(REV)/%: export MACRO_LEFS := $(SRAM_LEFS) $(TILE_LEF)

REV_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
REV_LEFS       = $(REV_CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF)

# ============================================================================
# Sources
# ============================================================================

# A copy of rtl/, model/ and tb/ with the patch applied
$(REV_SRC)/applied: $(REV_PATCH) $(wildcard rtl/*.sv model/*.sv tb/*.sv)
	rm -rf $(REV_SRC)
	mkdir -p $(REV_SRC)
	cp -r rtl model tb $(REV_SRC)/
	patch -d $(REV_SRC) -p1 --quiet --no-backup-if-mismatch < $(REV_PATCH)
	touch $@

$(REV_RTL): $(REV_SRC)/applied ;

.PHONY: revision1-sources
revision1-sources: $(REV_SRC)/applied

# ============================================================================
# Synthesis of the changed RTL
# ============================================================================

$(REV_SYNTH_DIR)/gemm_cluster.key: $(REV_SRC)/applied FORCE
	$(call update_key,$@,$(REV_RTL) $(gemm_cluster_SDC_FILES) $(SYNTH_INPUT) $(gemm_cluster_MACRO_LIBS), \
	  $(SYNTH_VERSION) $(SYNTH_EFFORT) $(gemm_cluster_BLACKBOXES))

$(REV_SYNTH): $(REV_SYNTH_DIR)/gemm_cluster.key
	$(call run_synth,gemm_cluster,$(REV_SYNTH_DIR),$(REV_RTL),$(gemm_cluster_SDC),$(gemm_cluster_BLACKBOXES),$(gemm_cluster_MACRO_LIBS),)
	$(PYTHON) flow/common/count_cells.py $@ --max-slvt 28 > $(REV_SYNTH_DIR)/gemm_cluster.share.txt \
	  || { cat $(REV_SYNTH_DIR)/gemm_cluster.share.txt; exit 1; }

# ============================================================================
# The patch without layout
# ============================================================================

# The patch applied to release 1.2's synthesized netlist, which CI proves
# equal to the changed RTL; the fault run drops one connection of the
# patch, and the proof must fail.
REV_PROOF := $(BUILD)/eco/proof

$(REV_PROOF)/patched.v: $(BUILD)/synth/gemm_cluster/gemm_cluster.v $(REV_SYNTH) $(REV_PATCH_TOOL) $(TILE_LEF)
	@mkdir -p $(@D)
	$(PYTHON) eco/patch_netlist.py --base $(BUILD)/synth/gemm_cluster/gemm_cluster.v --new $(REV_SYNTH) \
	  --lef $(REV_LEFS) --changed '$(REV_CHANGED)' --netlist $@ --report $(REV_PROOF)/patch.txt

REV_DROPPED := result_stall_q$$_DFF_P_/D

$(REV_PROOF)/dropped.v: $(BUILD)/synth/gemm_cluster/gemm_cluster.v $(REV_SYNTH) $(REV_PATCH_TOOL) $(TILE_LEF)
	@mkdir -p $(@D)
	$(PYTHON) eco/patch_netlist.py --base $(BUILD)/synth/gemm_cluster/gemm_cluster.v --new $(REV_SYNTH) \
	  --lef $(REV_LEFS) --changed '$(REV_CHANGED)' --netlist $@ --report $(REV_PROOF)/dropped.txt \
	  --drop '$(REV_DROPPED)'

# ============================================================================
# Layout
# ============================================================================

# The patch for the layout: copied cones, swept gates, and the pins that the
# layout joins (clock leaves, scan enable and chains)
$(REV)/patch.key: $(CLUSTER)/final.odb $(REV_SYNTH) FORCE
	$(call update_key,$@,$(CLUSTER)/final.v $(REV_SYNTH) $(REV_PATCH_TOOL) $(TILE_LEF),$(REV_CHANGED))

$(REV)/patch.tcl: $(REV)/patch.key
	$(PYTHON) eco/patch_netlist.py --layout --base $(CLUSTER)/final.v --new $(REV_SYNTH) \
	  --lef $(REV_LEFS) --changed '$(REV_CHANGED)' --tcl $@ --report $(REV)/patch.txt

REV_TIMING := flow/cluster/corners.tcl flow/common/corners.tcl flow/common/cells.tcl \
              flow/common/report_slack.tcl $(TILE_LIBS)
REV_ENV     = env DESIGN=gemm_cluster RESULTS=$(REV) SDC=$(gemm_cluster_SDC) THREADS=$(THREADS) \
              MACRO_LIBS="$(gemm_cluster_MACRO_LIBS)" BLOCK_VIEWS=$(TILE)/gemm_tile_%.lib \
              MACRO_LEFS="$(SRAM_LEFS) $(TILE_LEF)"

# Edit: the patch, places, clock leaves, scan and repair of the new cells
$(REV)/edit.key: $(CLUSTER)/final.odb $(REV)/patch.tcl FORCE
	$(call update_key,$@,$(CLUSTER)/final.def $(REV)/patch.tcl flow/cluster/revision_edit.tcl \
	  $(REV_TIMING) $(gemm_cluster_SDC_FILES),$(LAYOUT_VERSION))

$(REV)/revision_edit.odb: $(REV)/edit.key
	$(REV_ENV) INPUT=$(CLUSTER)/final.odb PATCH=$(REV)/patch.tcl \
	  $(call run_layout,flow/cluster/revision_edit.tcl,$(REV)/edit.log)

$(REV)/revision_edit.def $(REV)/revision_route_nets.txt $(REV)/revision_changed_nets.txt \
$(REV)/revision_removed_nets.txt $(REV)/revision_fill_removed.txt: $(REV)/revision_edit.odb ;

# Route: the new and changed nets alone, every other wire held, and their
# routes spliced into the edited DEF
$(REV)/route.key: $(REV)/revision_edit.odb FORCE
	$(call update_key,$@,$(REV)/revision_edit.def $(REV)/revision_route_nets.txt \
	  flow/cluster/revision_route.tcl eco/splice_routes.py tools/hooks/mend_report.tcl \
	  tools/hooks/wiring.tcl $(SRAM_LEFS) $(TILE_LEF),$(LAYOUT_VERSION))

# The routes are checked in OpenROAD (revision_check.tcl); where one breaks
# a rule against a held wire, the place is kept out and the nets are routed
# again, in up to three rounds.
$(REV)/revision_route.def: $(REV)/route.key flow/cluster/revision_check.tcl eco/route_check.py
	rm -f $(REV)/revision_avoid.txt $(REV)/revision_check.rpt.*
	touch $(REV)/revision_avoid.txt
	for round in 1 2 3; do \
	  $(REV_ENV) INPUT=$(REV)/revision_edit.def ROUTE_NETS=$(REV)/revision_route_nets.txt \
	    AVOID=$(REV)/revision_avoid.txt \
	    $(call run_layout,flow/cluster/revision_route.tcl,$(REV)/route.log) || exit 1; \
	  $(PYTHON) eco/splice_routes.py $(REV)/revision_edit.def $(REV)/revision_route_scratch.def \
	    $(REV)/revision_route_nets.txt $@.new || exit 1; \
	  $(PYTHON) eco/route_check.py boxes $@.new $(REV)/revision_route_nets.txt $(REV)/revision_check_boxes.txt \
	    || exit 1; \
	  rm -f $(REV)/revision_check.rpt.*; \
	  env INPUT=$@.new MACRO_LEFS="$(SRAM_LEFS) $(TILE_LEF)" THREADS=$(THREADS) \
	    BOXES=$(REV)/revision_check_boxes.txt REPORT=$(REV)/revision_check.rpt \
	    openroad -exit flow/cluster/revision_check.tcl > $(REV)/check_$$round.log 2>&1 \
	    || { tail -20 $(REV)/check_$$round.log; exit 1; }; \
	  if $(PYTHON) eco/route_check.py faults $(REV)/revision_check.rpt $(REV)/revision_route_nets.txt \
	       --avoid $(REV)/revision_avoid.txt; then mv $@.new $@; exit 0; fi; \
	done; \
	echo "the ECO's routes still break rules after three rounds"; exit 1

# Final: the routed layout read again, checked, extracted and timed
$(REV)/final.key: $(REV)/revision_route.def FORCE
	$(call update_key,$@,$(REV)/revision_route.def flow/cluster/revision_final.tcl \
	  tools/hooks/check_report.tcl tools/hooks/wiring.tcl $(REV_TIMING) $(gemm_cluster_SDC_FILES) \
	  $(SRAM_LEFS) $(TILE_LEF),$(LAYOUT_VERSION))

$(REV)/final.odb: $(REV)/final.key
	$(REV_ENV) INPUT=$(REV)/revision_route.def \
	  $(call run_layout,flow/cluster/revision_final.tcl,$(REV)/final.log)

$(REV)/final.def $(REV)/final.v $(REV)/final.spef: $(REV)/final.odb ;

$(REV)/final.gds: $(REV)/final.def flow/common/gds.py $(RELEASE_TILE)/final.gds
	$(PYTHON) flow/common/gds.py $< $@ --top gemm_cluster --lef $(SRAM_LEFS) $(TILE_LEF) \
	  --gds $(RELEASE_TILE)/final.gds --allow-empty fakeregfile_ fakeram7_ > $(REV)/gds.log 2>&1 \
	  || { cat $(REV)/gds.log; exit 1; }

$(REV)/final.png: $(REV)/final.def flow/common/picture.tcl
	$(call picture,$(REVISION),final)

# The start layout must be release 1.2's final layout, byte for byte.
.PHONY: revision1-start
revision1-start: $(CLUSTER)/final.def $(CLUSTER)/final.gds
	sha256sum --check eco/release-1.2.sha256

# ============================================================================
# Frozen table
# ============================================================================

# The sign-off's frozen check lists by name what the ECO may change. The
# table is generated from the stage's lists and committed; the check below
# compares it with one written from the current build.
$(REV)/frozen.toml: $(REV)/final.odb eco/frozen_table.py $(REV)/patch.tcl
	$(PYTHON) eco/frozen_table.py --results $(REV) --patch-report $(REV)/patch.txt --output $@

.PHONY: revision1-frozen-table revision1-frozen-check
revision1-frozen-table: $(REV)/frozen.toml
	cp $< signoff/$(REVISION).frozen.toml

revision1-frozen-check: $(REV)/frozen.toml
	cmp $< signoff/$(REVISION).frozen.toml || \
	  { echo "signoff/$(REVISION).frozen.toml differs from the build's; make revision1-frozen-table"; exit 1; }

# ============================================================================
# Clock tree report
# ============================================================================

$(REV)/clock_%.txt: $(REV)/final.odb flow/common/clock_report.tcl flow/common/corners.tcl signoff/pending
	env INPUT=$(REV)/final.odb SPEF=$(REV)/final.spef SDC=$(gemm_cluster_SDC) CORNERS=$* \
	  MACRO_LIBS="$(gemm_cluster_MACRO_LIBS) $(TILE)/gemm_tile_$*.lib" \
	  REPORT=$@ SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) LEVEL=gemm_cluster \
	  $(call run_layout,flow/common/clock_report.tcl,$(REV)/clock_$*.log)

$(REV)/clock.txt: $(foreach corner,$(TILE_CORNERS),$(REV)/clock_$(corner).txt)
	{ printf '%-8s %6s %9s %9s %9s %7s %7s %8s %8s  %s\n' corner sinks \
	    first_ps mean_ps last_ps skew_ps ports port_off max_slew pin; cat $^; } > $@

.PHONY: revision1 revision1-clock
revision1-clock: $(REV)/clock.txt
	@cat $<

revision1: $(REV)/final.gds $(REV)/final.png revision1-clock

cluster: revision1

# ============================================================================
# Own checks on the ECO's layout
# ============================================================================

# The layout figures, flat timing, drop, feed table and view checks run on
# the layout of release 1.3.
FIGURES_CLUSTER := $(REV)
FLAT_CLUSTER    := $(REV)
IR_CLUSTER      := $(REV)
HANDOFF_CLUSTER := $(REV)
CLUSTER_RECORD  := $(BUILD)/signoff/$(REVISION)
SOURCES_LAYOUT  := $(REV)
