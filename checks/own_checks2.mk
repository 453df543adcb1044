# ============================================================================
# own_checks2.mk  Layout figures, flat timing and drop per tile placement
# ============================================================================

OWN2 := $(BUILD)/own2

# Each check writes its report into OWN2 and exits 0 on a pass, 1 on a miss
# and 2 where it could not run. A layout session that fails is mapped to 2,
# so that a crash never counts as a found fault.

# ============================================================================
# Layout figures
# ============================================================================

FIGURES_LEFS_gemm_tile    :=
FIGURES_LEFS_gemm_cluster  = $(SRAM_LEFS) $(TILE)/gemm_tile.lef

# figures_check LEVEL, DEF, NETLIST, OUT_STEM: one shell command
define figures_check
( mkdir -p $(dir $4) && \
  ( env DEF=$2 EXTRA_LEFS="$(FIGURES_LEFS_$1)" FIGURES=$4.figures.txt \
    $(call run_layout,checks/layout_figures/layout_figures.tcl,$4.log) ) || exit 2; \
  $(PYTHON) checks/layout_figures/layout_figures.py --level $1 --figures $4.figures.txt \
    --netlist $3 --def $2 --report $4.txt )
endef

.PHONY: layout-figures layout-figures-gemm_tile layout-figures-gemm_cluster layout-figures-fault
layout-figures-gemm_tile: $(TILE)/final.def $(TILE)/final.v
	$(call figures_check,gemm_tile,$(TILE)/final.def,$(TILE)/final.v,$(OWN2)/layout/gemm_tile)

layout-figures-gemm_cluster: $(CLUSTER)/final.def $(CLUSTER)/final.v $(TILE)/gemm_tile.lef
	$(call figures_check,gemm_cluster,$(CLUSTER)/final.def,$(CLUSTER)/final.v,$(OWN2)/layout/gemm_cluster)

layout-figures: layout-figures-gemm_tile layout-figures-gemm_cluster

# The check must miss on a copy of the cluster layout whose last tile was
# moved 6 um east, which opens its channel to about 17.7 um.
FIGURES_FAULT := $(OWN2)/faults/layout

layout-figures-fault: $(CLUSTER)/final.def $(CLUSTER)/final.v $(TILE)/gemm_tile.lef
	@mkdir -p $(FIGURES_FAULT)
	$(PYTHON) tests/faults/widen_channel.py $(CLUSTER)/final.def $(FIGURES_FAULT)/final.def --microns 6
	$(call expect_fault,$(call figures_check,gemm_cluster,$(FIGURES_FAULT)/final.def,$(CLUSTER)/final.v,$(FIGURES_FAULT)/gemm_cluster),a tile moved 6 um east)
