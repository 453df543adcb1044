# ============================================================================
# revision2.mk  Register map revision 2 as a metal-only ECO on release 2.0
# ============================================================================

# Release 2.0's RTL, scripts and layout stay as they are, and make builds
# them as before: build/gemm_cluster/final.* is release 2.0's final
# cluster. The changed RTL, model and bench are a patch applied to a copy
# in the build folder. The ECO connects spare cells of release 2.0 by the
# table eco/revision2_connections.txt and writes its own folder, whose
# final.* is the cluster of release 2.1.

REVISION2       := gemm_cluster-revision2
REV2            := $(BUILD)/$(REVISION2)
REV2_SRC        := $(BUILD)/eco/revision2
REV2_PATCH      := eco/revision2.patch
REV2_TABLE      := eco/revision2_connections.txt
REV2_SYNTH_DIR  := $(BUILD)/synth/$(REVISION2)
REV2_SYNTH      := $(REV2_SYNTH_DIR)/gemm_cluster.v
REV2_RTL        := $(patsubst rtl/%,$(REV2_SRC)/rtl/%,$(CLUSTER_RTL))

$(REV2)/%: export MACRO_LEFS := $(SRAM_LEFS) $(TILE_LEF)

# ============================================================================
# Sources
# ============================================================================

# A copy of rtl/, model/ and tb/ with the patch applied
$(REV2_SRC)/applied: $(REV2_PATCH) $(wildcard rtl/*.sv model/*.sv tb/*.sv)
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp -r rtl model tb $(REV2_SRC)/
	patch -d $(REV2_SRC) -p1 --quiet --no-backup-if-mismatch < $(REV2_PATCH)
	touch $@

$(REV2_RTL) $(REV2_SRC)/model/gemm_model_pkg.sv $(REV2_SRC)/tb/gemm_cluster_tb.sv: $(REV2_SRC)/applied ;

.PHONY: revision2-sources
revision2-sources: $(REV2_SRC)/applied

# ============================================================================
# Synthesis of the changed RTL
# ============================================================================

# The netlist of the sign-off's files.synth. No tool maps it onto the
# layout: the connection table does.
$(REV2_SYNTH_DIR)/gemm_cluster.key: $(REV2_SRC)/applied FORCE
	$(call update_key,$@,$(REV2_RTL) $(gemm_cluster_SDC_FILES) $(SYNTH_INPUT) $(gemm_cluster_MACRO_LIBS), \
	  $(SYNTH_VERSION) $(SYNTH_EFFORT) $(gemm_cluster_BLACKBOXES))

$(REV2_SYNTH): $(REV2_SYNTH_DIR)/gemm_cluster.key
	$(call run_synth,gemm_cluster,$(REV2_SYNTH_DIR),$(REV2_RTL),$(gemm_cluster_SDC),$(gemm_cluster_BLACKBOXES),$(gemm_cluster_MACRO_LIBS),)

.PHONY: revision2-synth
revision2-synth: $(REV2_SYNTH)

# ============================================================================
# Start
# ============================================================================

# The start must be release 2.0's final layout, byte for byte, and the
# tile's layout and views must be release 2.0's.
.PHONY: revision2-start
revision2-start: $(CLUSTER)/final.def $(CLUSTER)/final.gds $(TILE_VIEWS)
	sha256sum --check --quiet eco/release-2.0.sha256
	@echo "start: release 2.0's final layout and tile, byte for byte"

# ============================================================================
# Layout
# ============================================================================

REV2_TIMING := flow/cluster/corners.tcl flow/common/corners.tcl flow/common/cells.tcl \
               flow/common/report_slack.tcl $(TILE_LIBS)
REV2_ENV     = env DESIGN=gemm_cluster RESULTS=$(REV2) SDC=$(gemm_cluster_SDC) THREADS=$(THREADS) \
               MACRO_LIBS="$(gemm_cluster_MACRO_LIBS)" BLOCK_VIEWS=$(TILE)/gemm_tile_%.lib \
               MACRO_LEFS="$(SRAM_LEFS) $(TILE_LEF)"

# Edit: the table's pins connected on release 2.0's final database
$(REV2)/edit.key: $(CLUSTER)/final.odb FORCE
	$(call update_key,$@,$(CLUSTER)/final.def $(REV2_TABLE) flow/revision2/edit.tcl,$(LAYOUT_VERSION))

$(REV2)/edit.odb: $(REV2)/edit.key
	$(REV2_ENV) INPUT=$(CLUSTER)/final.odb CONNECTIONS=$(REV2_TABLE) \
	  $(call run_layout,flow/revision2/edit.tcl,$(REV2)/edit.log)

$(REV2)/edit.def $(REV2)/edit_nets.txt $(REV2)/edit.txt $(REV2)/edit_spares.txt: $(REV2)/edit.odb ;

# Route: the changed nets alone, every other wire held, and their routes
# spliced into the edited DEF. The routes are checked in OpenROAD
# (check.tcl); where one breaks a rule against a held wire, the place is
# kept out and the nets are routed again, in up to three rounds.
$(REV2)/route.key: $(REV2)/edit.odb FORCE
	$(call update_key,$@,$(REV2)/edit.def $(REV2)/edit_nets.txt flow/revision2/route.tcl \
	  flow/revision2/check.tcl eco/splice_routes.py eco/route_check.py tools/hooks/mend_report.tcl \
	  tools/hooks/wiring.tcl $(SRAM_LEFS) $(TILE_LEF),$(LAYOUT_VERSION))

$(REV2)/route.def: $(REV2)/route.key
	rm -f $(REV2)/avoid.txt $(REV2)/check.rpt.*
	touch $(REV2)/avoid.txt
	for round in 1 2 3; do \
	  $(REV2_ENV) INPUT=$(REV2)/edit.def ROUTE_NETS=$(REV2)/edit_nets.txt AVOID=$(REV2)/avoid.txt \
	    $(call run_layout,flow/revision2/route.tcl,$(REV2)/route_$$round.log) || exit 1; \
	  $(PYTHON) eco/splice_routes.py $(REV2)/edit.def $(REV2)/route_scratch.def \
	    $(REV2)/edit_nets.txt $@.new || exit 1; \
	  $(PYTHON) eco/route_check.py boxes $@.new $(REV2)/edit_nets.txt $(REV2)/check_boxes.txt || exit 1; \
	  rm -f $(REV2)/check.rpt.*; \
	  env INPUT=$@.new MACRO_LEFS="$(SRAM_LEFS) $(TILE_LEF)" THREADS=$(THREADS) \
	    BOXES=$(REV2)/check_boxes.txt REPORT=$(REV2)/check.rpt \
	    openroad -exit flow/revision2/check.tcl > $(REV2)/check_$$round.log 2>&1 \
	    || { tail -20 $(REV2)/check_$$round.log; exit 1; }; \
	  if $(PYTHON) eco/route_check.py faults $(REV2)/check.rpt $(REV2)/edit_nets.txt \
	       --avoid $(REV2)/avoid.txt; then mv $@.new $@; exit 0; fi; \
	done; \
	echo "the ECO's routes still break rules after three rounds"; exit 1

# Final: the routed layout read again, checked, extracted and timed
$(REV2)/final.key: $(REV2)/route.def FORCE
	$(call update_key,$@,$(REV2)/route.def $(CLUSTER)/repair.drc.rpt flow/revision2/final.tcl tools/hooks/check_report.tcl \
	  tools/hooks/wiring.tcl $(REV2_TIMING) $(gemm_cluster_SDC_FILES) $(SRAM_LEFS) $(TILE_LEF),$(LAYOUT_VERSION))

$(REV2)/final.odb: $(REV2)/final.key
	$(REV2_ENV) INPUT=$(REV2)/route.def START_DRC=$(CLUSTER)/repair.drc.rpt \
	  $(call run_layout,flow/revision2/final.tcl,$(REV2)/final.log)

$(REV2)/final.def $(REV2)/final.v $(REV2)/final.spef: $(REV2)/final.odb ;

# Slack and length of each net that the ECO routed
$(REV2)/eco_paths.txt: $(REV2)/final.odb flow/revision2/paths.tcl
	env INPUT=$(REV2)/final.odb SPEF=$(REV2)/final.spef SDC=$(gemm_cluster_SDC) RESULTS=$(REV2) \
	  NETS=$(REV2)/edit_nets.txt MACRO_LIBS="$(gemm_cluster_MACRO_LIBS)" BLOCK_VIEWS=$(TILE)/gemm_tile_%.lib \
	  $(call run_layout,flow/revision2/paths.tcl,$(REV2)/paths.log)

$(REV2)/final.gds: $(REV2)/final.def flow/common/gds.py $(TILE)/final.gds
	$(PYTHON) flow/common/gds.py $< $@ --top gemm_cluster --lef $(SRAM_LEFS) $(TILE_LEF) \
	  --gds $(TILE)/final.gds --allow-empty fakeregfile_ fakeram7_ > $(REV2)/gds.log 2>&1 \
	  || { cat $(REV2)/gds.log; exit 1; }

$(REV2)/final.png: $(REV2)/final.def flow/common/picture.tcl
	$(call picture,$(REVISION2),final)

# ============================================================================
# Frozen table
# ============================================================================

# The sign-off's frozen check names what the ECO may change. The table is
# written from the edit's lists and committed; revision2-frozen-check
# compares it with one written from the current build.
$(REV2)/frozen.toml: $(REV2)/edit.odb eco/frozen_table.py
	$(PYTHON) eco/frozen_table.py --edit $(REV2)/edit.txt --nets $(REV2)/edit_nets.txt --output $@

.PHONY: revision2-frozen-table revision2-frozen-check
revision2-frozen-table: $(REV2)/frozen.toml
	cp $< signoff/$(REVISION2).frozen.toml

revision2-frozen-check: $(REV2)/frozen.toml
	cmp $< signoff/$(REVISION2).frozen.toml || \
	  { echo "signoff/$(REVISION2).frozen.toml differs from the build's; make revision2-frozen-table"; exit 1; }

# ============================================================================
# Clock tree report
# ============================================================================

$(REV2)/clock_%.txt: $(REV2)/final.odb flow/common/clock_report.tcl flow/common/corners.tcl signoff/pending
	env INPUT=$(REV2)/final.odb SPEF=$(REV2)/final.spef SDC=$(gemm_cluster_SDC) CORNERS=$* \
	  MACRO_LIBS="$(gemm_cluster_MACRO_LIBS) $(TILE)/gemm_tile_$*.lib" \
	  REPORT=$@ SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) LEVEL=gemm_cluster \
	  $(call run_layout,flow/common/clock_report.tcl,$(REV2)/clock_$*.log)

$(REV2)/clock.txt: $(foreach corner,$(TILE_CORNERS),$(REV2)/clock_$(corner).txt)
	{ printf '%-8s %6s %9s %9s %9s %7s %7s %8s %8s  %s\n' corner sinks \
	    first_ps mean_ps last_ps skew_ps ports port_off max_slew pin; cat $^; } > $@

.PHONY: revision2 revision2-clock
revision2-clock: $(REV2)/clock.txt
	@cat $<

revision2: revision2-start $(REV2)/final.gds $(REV2)/final.png revision2-clock revision2-frozen-check \
  $(REV2)/eco_paths.txt $(REV2_SYNTH)

cluster: revision2

# ============================================================================
# Proofs
# ============================================================================

# The spare cells that the table connects stay in the proofs' copies.
REV2_SPARES := $(sort $(filter spare_%,$(shell awk '!/^#/ && NF == 3 {print $$1}' $(REV2_TABLE))))

# The table applied to release 2.0's final netlist, without layout, and a
# copy with one input of the FILL_HOLD multiplexer left on its tie net,
# which the proof must reject
REV2_PROOF     := $(BUILD)/eco/revision2-proof
REV2_FAULT_PIN := spare_11_oai22/B1

$(REV2_PROOF)/table.v: $(CLUSTER)/final.v $(REV2_TABLE) eco/apply_connections.py eco/netlist.py
	@mkdir -p $(@D)
	$(PYTHON) eco/apply_connections.py $< $@ --top gemm_cluster --table $(REV2_TABLE)

$(REV2_PROOF)/fault.v: $(CLUSTER)/final.v $(REV2_TABLE) eco/apply_connections.py eco/netlist.py
	@mkdir -p $(@D)
	$(PYTHON) eco/apply_connections.py $< $@ --top gemm_cluster --table $(REV2_TABLE) --skip $(REV2_FAULT_PIN)

# ============================================================================
# The released cluster
# ============================================================================

# Release 2.1's cluster is the ECO's layout: the sign-off, its records and
# the project's layout, timing, drop, feed table, view and spare checks
# read it.
CLUSTER_SIGNOFF     := $(REVISION2)
CLUSTER_EQUIV_FINAL := equiv-revision2_final
CLUSTER_RECORD      := $(BUILD)/signoff/$(REVISION2)
FIGURES_CLUSTER     := $(REV2)
FLAT_CLUSTER        := $(REV2)
IR_CLUSTER          := $(REV2)
HANDOFF_CLUSTER     := $(REV2)
SOURCES_LAYOUT      := $(REV2)
SPARES_CLUSTER_DEF  := $(REV2)/final.def
SPARES_LISTED       := eco/revision2_spare_misses.txt
ECO_CHECKS          := function-revision2 four-state-revision2 reset-x-revision2
