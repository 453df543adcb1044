# ============================================================================
# cluster.mk  Cluster layout stages, drop analysis and bump list
# ============================================================================

CLUSTER        := $(BUILD)/gemm_cluster
CLUSTER_COMMON := flow/common/libraries.tcl flow/common/cells.tcl flow/common/scan.tcl
TILE_LEF       := $(TILE)/gemm_tile.lef
TILE_LIB       := $(CLUSTER)/gemm_tile.lib

# Every cluster step reads the tile's abstract, and its timing view once
# that exists, beside the memories' views.
$(CLUSTER)/%: export TILE_LEF := $(TILE_LEF)
$(CLUSTER)/%: export TILE_LIB := $(TILE_LIB)
$(CLUSTER)/%: export MACRO_LEFS := $(SRAM_LEFS) $(TILE_LEF)

$(CLUSTER)/synth.v: $(BUILD)/synth/gemm_cluster/gemm_cluster.v
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Tile timing view
# ============================================================================

# The placed tile, timed with estimated wires and ideal clocks, stands in
# for the tile in the cluster's timing until the routed tile has its views.
$(CLUSTER)/gemm_tile.lib.key: $(TILE)/place.odb FORCE
	$(call update_key,$@,$< flow/cluster/tile_model.tcl $(gemm_tile_SDC_FILES),$(LAYOUT_VERSION))

$(TILE_LIB): $(CLUSTER)/gemm_tile.lib.key
	env RESULTS=$(CLUSTER) INPUT=$(TILE)/place.odb SDC=$(gemm_tile_SDC) THREADS=$(THREADS) \
	  $(call run_layout,flow/cluster/tile_model.tcl,$(CLUSTER)/tile_model.log)

# ============================================================================
# Stages
# ============================================================================

$(eval $(call layout_stage,gemm_cluster,cluster,floorplan,$(CLUSTER)/synth.v, \
  flow/cluster/floorplan.tcl $(CLUSTER_COMMON) $(TILE_LEF) $(SRAM_LEFS)))
$(eval $(call layout_stage,gemm_cluster,cluster,grid,$(CLUSTER)/floorplan.odb, \
  flow/cluster/grid.tcl))
$(eval $(call layout_stage,gemm_cluster,cluster,place,$(CLUSTER)/grid.odb, \
  flow/cluster/place.tcl $(CLUSTER_COMMON) $(TILE_LIB)))

# The tile's views are inputs of their stages beside the scripts.
$(CLUSTER)/floorplan.key: $(TILE_LEF)
$(CLUSTER)/place.key: $(TILE_LIB)

$(CLUSTER)/%.png: $(CLUSTER)/%.def flow/common/picture.tcl
	$(call picture,gemm_cluster,$*)

# ============================================================================
# Drop analysis
# ============================================================================

# The trial drop run sweeps the bump array over one pitch at the placed
# stage, or at the grid stage with IR_STAGE=grid.
IR_STAGE ?= place

$(CLUSTER)/ir.key: $(CLUSTER)/$(IR_STAGE).odb FORCE
	$(call update_key,$@,$< flow/cluster/ir.tcl flow/cluster/bumps.tcl,$(LAYOUT_VERSION) $(IR_STAGE))

$(CLUSTER)/ir/summary.txt: $(CLUSTER)/ir.key
	env RESULTS=$(CLUSTER) INPUT=$(CLUSTER)/$(IR_STAGE).odb THREADS=$(THREADS) \
	  MACRO_LIBS="$(gemm_cluster_MACRO_LIBS)" \
	  $(call run_layout,flow/cluster/ir.tcl,$(CLUSTER)/ir.log)

# The bump list for sign-off is written into the source tree on request
# only, from the grid stage.
.PHONY: gemm_cluster-ir gemm_cluster-sources
gemm_cluster-ir: $(CLUSTER)/ir/summary.txt

gemm_cluster-sources: $(CLUSTER)/grid.odb
	env INPUT=$< SOURCES=flow/cluster/power_sources.toml \
	  $(call run_layout,flow/cluster/sources.tcl,$(CLUSTER)/sources.log)

# ============================================================================
# Cluster
# ============================================================================

.PHONY: cluster clean-gemm_cluster
cluster: gemm_cluster-place $(CLUSTER)/floorplan.png $(CLUSTER)/place.png

clean-gemm_cluster:
	rm -rf $(CLUSTER) $(BUILD)/synth/gemm_cluster
