# ============================================================================
# handoff.mk  Hand-off views of the tile and the cluster
# ============================================================================

# The layout folders and the output folder can be given on the command line,
# to write the views of a saved copy of the layouts elsewhere.
HANDOFF_TILE    ?= $(TILE)
HANDOFF_CLUSTER ?= $(BUILD)/gemm_cluster
HANDOFF_OUT     ?= $(BUILD)/handoff

HANDOFF_LEVELS  := gemm_tile gemm_cluster
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typical fast

HANDOFF_LAYOUT_gemm_tile    = $(HANDOFF_TILE)
HANDOFF_LAYOUT_gemm_cluster = $(HANDOFF_CLUSTER)

# Views of the cluster take the memories' views and the tile's own hand-off
# view of the same mode and corner (% in place of MODE_CORNER).
HANDOFF_BLOCKS_gemm_tile    :=
HANDOFF_BLOCKS_gemm_cluster  = $(SRAM_LIBS) $(HANDOFF_OUT)/gemm_tile/gemm_tile_%.lib
HANDOFF_BUMPS_gemm_tile     :=
HANDOFF_BUMPS_gemm_cluster  := flow/cluster/bumps.tcl

# ============================================================================
# View constraints
# ============================================================================

# Each view is written from a copy of its mode's constraints without input
# drivers and clock uncertainty. The timing model counts the clock port's
# driver into every arc, and the chip applies its own drivers and
# uncertainty. The derates stay, since the model's setup and hold checks
# take them from the paths inside, while its delay arcs are written without
# them and the chip derates those as it derates any cell.
VIEW_CONSTRAINTS := $(HANDOFF_OUT)/constraints

$(VIEW_CONSTRAINTS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed -E '/^[[:space:]]*set_(driving_cell|clock_uncertainty)[[:space:]]/d' $< > $@
	! grep -Eq '^[[:space:]]*set_(driving_cell|clock_uncertainty)' $@

# ============================================================================
# Views of one level
# ============================================================================

# handoff_level LEVEL
define handoff_level
HANDOFF_$1 := $(HANDOFF_OUT)/$1

# Layout, netlist and parasitics as the flow wrote them. The kit has one set
# of extraction rules, so one SPEF serves every corner.
$(HANDOFF_OUT)/$1/$1.gds: $$(HANDOFF_LAYOUT_$1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$1/$1.v: $$(HANDOFF_LAYOUT_$1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$1/$1.spef: $$(HANDOFF_LAYOUT_$1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Timing view of one mode and corner, named LEVEL_MODE_CORNER.lib
$(HANDOFF_OUT)/$1/$1_%.lib: $$(HANDOFF_LAYOUT_$1)/final.odb $$(HANDOFF_LAYOUT_$1)/final.spef \
    flow/handoff/views.tcl flow/common/corners.tcl \
    $(VIEW_CONSTRAINTS)/$1.sdc $(foreach mode,$(HANDOFF_MODES),$(VIEW_CONSTRAINTS)/$1_$(mode).sdc) \
    $$(HANDOFF_BLOCKS_$1)
	@mkdir -p $$(@D)
	env DESIGN=$1 INPUT=$$(HANDOFF_LAYOUT_$1)/final.odb SPEF=$$(HANDOFF_LAYOUT_$1)/final.spef \
	  SDC=$(VIEW_CONSTRAINTS)/$1_$$(firstword $$(subst _, ,$$*)).sdc CORNERS=$$(lastword $$(subst _, ,$$*)) \
	  MACRO_LIBS="$$(subst %,$$*,$$(HANDOFF_BLOCKS_$1))" LIBRARY=$1_$$* VIEW=$$@ THREADS=$(THREADS) \
	  $$(call run_layout,flow/handoff/views.tcl,$$(@D)/views_$$*.log)

# Constraints of each mode as resolved on the final layout, at the slow
# corner. The functional session also writes the abstract.
$(HANDOFF_OUT)/$1/$1_%.sdc: $$(HANDOFF_LAYOUT_$1)/final.odb $$(HANDOFF_LAYOUT_$1)/final.spef \
    flow/handoff/abstract.tcl flow/common/corners.tcl constraints/$1.sdc constraints/$1_%.sdc \
    $$(HANDOFF_BUMPS_$1) $$(subst %,%_slow,$$(HANDOFF_BLOCKS_$1))
	@mkdir -p $$(@D)
	env INPUT=$$(HANDOFF_LAYOUT_$1)/final.odb SPEF=$$(HANDOFF_LAYOUT_$1)/final.spef \
	  SDC=constraints/$1_$$*.sdc MODE_SDC=$$@ CORNERS=slow THREADS=$(THREADS) \
	  MACRO_LIBS="$$(subst %,$$*_slow,$$(HANDOFF_BLOCKS_$1))" \
	  $$(if $$(filter func,$$*),LEF=$(HANDOFF_OUT)/$1/$1.lef $$(if $$(HANDOFF_BUMPS_$1),BUMPS=$$(HANDOFF_BUMPS_$1))) \
	  $$(call run_layout,flow/handoff/abstract.tcl,$$(@D)/abstract_$$*.log)

$(HANDOFF_OUT)/$1/$1.lef: $(HANDOFF_OUT)/$1/$1_func.sdc ;

HANDOFF_VIEWS_$1 := $(addprefix $(HANDOFF_OUT)/$1/$1,.gds .lef .v .spef \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib)))

.PHONY: handoff-$1
handoff-$1: $$(HANDOFF_VIEWS_$1)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# ============================================================================
# Hand-off
# ============================================================================

# The manifest names the layouts that the views came from and the digest of
# every file handed off.
$(HANDOFF_OUT)/manifest.txt: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_VIEWS_$(level)))
	{ echo "tile layout    $(abspath $(HANDOFF_TILE))"; \
	  echo "cluster layout $(abspath $(HANDOFF_CLUSTER))"; \
	  echo "commit         $$(git rev-parse --short HEAD)"; \
	  cd $(HANDOFF_OUT) && sha256sum $(patsubst $(HANDOFF_OUT)/%,%,$^); } > $@

.PHONY: handoff
handoff: $(HANDOFF_OUT)/manifest.txt

# ============================================================================
# View check
# ============================================================================

# The check of the cluster's view stands with the views it reads
include checks/view_check/view_check.mk
