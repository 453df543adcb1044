# ============================================================================
# cluster.mk  Cluster layout stages, drop analysis and bump list
# ============================================================================

CLUSTER        := $(BUILD)/gemm_cluster
CLUSTER_COMMON := flow/common/libraries.tcl flow/common/cells.tcl flow/common/scan.tcl flow/common/spares.tcl
TILE_LEF       := $(TILE)/gemm_tile.lef
TILE_LIB       := $(TILE)/gemm_tile_slow.lib
TILE_LIBS      := $(foreach corner,$(TILE_CORNERS),$(TILE)/gemm_tile_$(corner).lib)

# Every cluster step reads the routed tile's abstract and timing views beside
# the memories' views. BLOCK_VIEWS names the view of each corner, with % for
# the corner.
$(CLUSTER)/%: export TILE_LEF := $(TILE_LEF)
$(CLUSTER)/%: export TILE_LIB := $(TILE_LIB)
$(CLUSTER)/%: export MACRO_LEFS := $(SRAM_LEFS) $(TILE_LEF)
$(CLUSTER)/%: export BLOCK_VIEWS := $(TILE)/gemm_tile_%.lib

$(CLUSTER)/synth.v: $(BUILD)/synth/gemm_cluster/gemm_cluster.v
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Stages
# ============================================================================

$(eval $(call layout_stage,gemm_cluster,cluster,floorplan,$(CLUSTER)/synth.v, \
  flow/cluster/floorplan.tcl $(CLUSTER_COMMON) $(TILE_LEF) $(SRAM_LEFS)))
$(eval $(call layout_stage,gemm_cluster,cluster,grid,$(CLUSTER)/floorplan.odb, \
  flow/cluster/grid.tcl))
$(eval $(call layout_stage,gemm_cluster,cluster,place,$(CLUSTER)/grid.odb, \
  flow/cluster/place.tcl $(CLUSTER_COMMON) $(TILE_LIB)))

CLUSTER_TIMING := flow/cluster/corners.tcl flow/common/corners.tcl flow/common/cells.tcl \
                  flow/common/report_slack.tcl $(TILE_LIBS)

$(eval $(call layout_stage,gemm_cluster,cluster,cts,$(CLUSTER)/place.odb, \
  flow/cluster/cts.tcl flow/common/clock_tree.tcl $(CLUSTER_TIMING)))
$(eval $(call layout_stage,gemm_cluster,cluster,route,$(CLUSTER)/cts.odb, \
  flow/cluster/route.tcl tools/hooks/wiring.tcl tools/hooks/finish_route.tcl $(CLUSTER_TIMING)))
$(eval $(call layout_stage,gemm_cluster,cluster,eco,$(CLUSTER)/route.odb, \
  flow/cluster/eco.tcl tools/hooks/mend_report.tcl tools/hooks/wiring.tcl flow/common/libraries.tcl))
$(eval $(call layout_stage,gemm_cluster,cluster,repair,$(CLUSTER)/eco.odb, \
  flow/cluster/repair.tcl flow/cluster/drc_places.txt flow/common/drc_places.tcl flow/common/clock_slew.tcl tools/hooks/wiring.tcl tools/hooks/mend_report.tcl \
  $(CLUSTER_TIMING)))

# The top-metal grid: M8, M9 and their vias on the repaired database, which
# the sign-off's frozen check takes as the start
$(eval $(call layout_stage,gemm_cluster,cluster,final,$(CLUSTER)/repair.odb, \
  flow/cluster/final.tcl $(CLUSTER_TIMING)))

$(CLUSTER)/final.v $(CLUSTER)/final.spef: $(CLUSTER)/final.odb ;

# The tile's views are inputs of their stages beside the scripts. They are
# content-keyed like every step, so the tile is rebuilt only when its own
# inputs change.
$(CLUSTER)/floorplan.key: $(TILE_LEF)
$(CLUSTER)/place.key: $(TILE_LIBS)
$(CLUSTER)/cts.key $(CLUSTER)/route.key $(CLUSTER)/repair.key $(CLUSTER)/final.key: $(TILE_LIBS)

$(CLUSTER)/%.png: $(CLUSTER)/%.def flow/common/picture.tcl
	$(call picture,gemm_cluster,$*)

# ============================================================================
# Drop analysis
# ============================================================================

# The trial drop run sweeps the bump array over one pitch at the placed
# stage, or at the grid stage with IR_STAGE=grid. IR_LAYOUT names the layout
# folder and IR_TRIAL the folder of the results.
IR_STAGE  ?= place
IR_LAYOUT ?= $(CLUSTER)
IR_TRIAL  ?= $(IR_LAYOUT)/ir

$(IR_TRIAL)/ir.key: $(IR_LAYOUT)/$(IR_STAGE).odb FORCE
	$(call update_key,$@,$< flow/cluster/ir.tcl flow/cluster/bumps.tcl,$(LAYOUT_VERSION) $(IR_STAGE))

$(IR_TRIAL)/summary.txt: $(IR_TRIAL)/ir.key
	env OUT=$(IR_TRIAL) INPUT=$(IR_LAYOUT)/$(IR_STAGE).odb THREADS=$(THREADS) \
	  MACRO_LIBS="$(gemm_cluster_MACRO_LIBS)" \
	  $(call run_layout,flow/cluster/ir.tcl,$(IR_TRIAL)/ir.log)

# The bump list for sign-off is written into the source tree on request
# only, from the final layout, whose top-metal grid the feed points land on;
# make sources-check compares the committed list with the layout's.
.PHONY: gemm_cluster-ir gemm_cluster-sources
gemm_cluster-ir: $(IR_TRIAL)/summary.txt

gemm_cluster-sources: $(CLUSTER)/final.odb
	env INPUT=$< SOURCES=flow/cluster/power_sources.toml \
	  $(call run_layout,flow/cluster/sources.tcl,$(CLUSTER)/sources.log)

# ============================================================================
# Cluster hand-off
# ============================================================================

# GDS streamed from the final DEF. The tile's layout is merged as a cell of
# its own, and the memories, which have no layout in the kit, stay as empty
# cells of their abstracts' size.
$(CLUSTER)/final.gds: $(CLUSTER)/final.def flow/common/gds.py $(TILE)/final.gds
	$(PYTHON) flow/common/gds.py $< $@ --top gemm_cluster --lef $(SRAM_LEFS) $(TILE_LEF) \
	  --gds $(TILE)/final.gds --allow-empty fakeregfile_ fakeram7_ > $(CLUSTER)/gds.log 2>&1 \
	  || { cat $(CLUSTER)/gds.log; exit 1; }

# ============================================================================
# Cluster clock tree report
# ============================================================================

# Insertion delay, skew and tree slew at each corner, on the final layout,
# with the tile's and the memories' views of that corner. The figures count
# every clock pin that the timer takes as a register, tiles and memories
# among them.
$(CLUSTER)/clock_%.txt: $(CLUSTER)/final.odb flow/common/clock_report.tcl flow/common/corners.tcl \
                      signoff/pending
	env INPUT=$(CLUSTER)/final.odb SPEF=$(CLUSTER)/final.spef SDC=$(gemm_cluster_SDC) CORNERS=$* \
	  MACRO_LIBS="$(gemm_cluster_MACRO_LIBS) $(TILE)/gemm_tile_$*.lib" \
	  REPORT=$@ SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) LEVEL=gemm_cluster \
	  $(call run_layout,flow/common/clock_report.tcl,$(CLUSTER)/clock_$*.log)

$(CLUSTER)/clock.txt: $(foreach corner,$(TILE_CORNERS),$(CLUSTER)/clock_$(corner).txt)
	{ printf '%-8s %6s %9s %9s %9s %7s %7s %8s %8s  %s\n' corner sinks \
	    first_ps mean_ps last_ps skew_ps ports port_off max_slew pin; cat $^; } > $@

.PHONY: gemm_cluster-clock gemm_cluster-gds
gemm_cluster-clock: $(CLUSTER)/clock.txt
	@cat $<

gemm_cluster-gds: $(CLUSTER)/final.gds

# ============================================================================
# Cluster
# ============================================================================

.PHONY: cluster clean-gemm_cluster
cluster: gemm_cluster-final $(CLUSTER)/floorplan.png $(CLUSTER)/place.png $(CLUSTER)/final.png \
         gemm_cluster-gds gemm_cluster-clock

clean-gemm_cluster:
	rm -rf $(CLUSTER) $(BUILD)/synth/gemm_cluster
