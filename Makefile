# ============================================================================
# Makefile  Synthesis and layout of the tile and the cluster
# ============================================================================

THREADS ?= 4
BUILD   := build
PYTHON  ?= python3

include tools/flow.mk

.DELETE_ON_ERROR:
.PHONY: all synth tile FORCE

all: tile

# ============================================================================
# Sources
# ============================================================================

COMMON_RTL  := rtl/clock_gate.sv rtl/synchronizer.sv
TILE_RTL    := $(COMMON_RTL) $(sort $(wildcard rtl/tile_*.sv)) rtl/gemm_tile.sv
CLUSTER_RTL := $(TILE_RTL) $(sort $(wildcard rtl/cluster_*.sv)) \
               rtl/operand_buffer_ram.sv rtl/store_ram.sv rtl/gemm_cluster.sv

PLATFORM  := $(FLOW_HOME)/platforms/asap7
SRAMS     := fakeregfile_128x64 fakeram7_64x256
SRAM_LIBS := $(foreach sram,$(SRAMS),$(PLATFORM)/lib/NLDM/$(sram).lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM)/lef/$(sram).lef)

# ============================================================================
# Levels
# ============================================================================

gemm_tile_FILES      := $(TILE_RTL)
gemm_tile_SDC        := constraints/gemm_tile_func.sdc
gemm_tile_SDC_FILES  := $(wildcard constraints/gemm_tile*.sdc)

gemm_cluster_FILES      := $(CLUSTER_RTL)
gemm_cluster_SDC        := constraints/gemm_cluster_func.sdc
gemm_cluster_SDC_FILES  := $(wildcard constraints/gemm_cluster*.sdc)
gemm_cluster_BLACKBOXES := gemm_tile
gemm_cluster_MACRO_LIBS := $(SRAM_LIBS)

# ============================================================================
# Content keys
# ============================================================================

# A key holds the hash of a step's input files and settings, and is written
# only when that hash changes. Steps depend on keys, so a step is redone when
# the content of its inputs changes, not their dates.
define update_key
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo '$(strip $3)'; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "inputs changed: $1"; fi
endef

# ============================================================================
# Synthesis
# ============================================================================

# COLUMNS=n synthesizes a trial at that size into a folder of its own.
PARAMETERS  := $(if $(COLUMNS),COLUMNS=$(COLUMNS))
TRIAL       := $(if $(COLUMNS),-columns$(COLUMNS))
SYNTH_INPUT := tools/synth.tcl flow/common/libraries.tcl flow/common/cells.tcl /opt/signoff/sdc.tcl

# synth_level LEVEL
define synth_level
$(BUILD)/synth/$1$(TRIAL)/$1.key: FORCE
	$$(call update_key,$$@,$$($1_FILES) $$($1_SDC_FILES) $(SYNTH_INPUT) $$($1_MACRO_LIBS), \
	  $(SYNTH_VERSION) $(SYNTH_EFFORT) $(PARAMETERS) $$($1_BLACKBOXES))

$(BUILD)/synth/$1$(TRIAL)/$1.v: $(BUILD)/synth/$1$(TRIAL)/$1.key
	$$(call run_synth,$1,$(BUILD)/synth/$1$(TRIAL),$$($1_FILES),$$($1_SDC),$$($1_BLACKBOXES),$$($1_MACRO_LIBS),$(PARAMETERS))
	$(PYTHON) flow/common/count_cells.py $$@ --max-slvt 28 > $(BUILD)/synth/$1$(TRIAL)/$1.share.txt \
	  || { cat $(BUILD)/synth/$1$(TRIAL)/$1.share.txt; exit 1; }
	@cat $(BUILD)/synth/$1$(TRIAL)/$1.share.txt

.PHONY: $1-synth
$1-synth: $(BUILD)/synth/$1$(TRIAL)/$1.v
endef

$(eval $(call synth_level,gemm_tile))
$(eval $(call synth_level,gemm_cluster))

synth: gemm_tile-synth gemm_cluster-synth

# ============================================================================
# Layout stages
# ============================================================================

# layout_stage LEVEL, FLOW, STAGE, INPUT, SCRIPTS
# Each stage reads the previous stage's database and writes its own, with a
# DEF beside it.
define layout_stage
$(BUILD)/$1/$3.key: $4 FORCE
	$$(call update_key,$$@,$4 $5 $$($1_SDC_FILES) /opt/signoff/sdc.tcl,$(LAYOUT_VERSION))

$(BUILD)/$1/$3.odb: $(BUILD)/$1/$3.key
	env DESIGN=$1 RESULTS=$(BUILD)/$1 INPUT=$4 SDC=$$($1_SDC) THREADS=$(THREADS) \
	  MACRO_LIBS="$$($1_MACRO_LIBS)" \
	  $$(call run_layout,flow/$2/$3.tcl,$(BUILD)/$1/$3.log)

$(BUILD)/$1/$3.def: $(BUILD)/$1/$3.odb ;

.PHONY: $1-$3
$1-$3: $(BUILD)/$1/$3.odb
endef

# picture LEVEL, STAGE: a picture of the stage's DEF, drawn by OpenROAD
define picture
	env QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$1/$2.def IMAGE=$(BUILD)/$1/$2.png \
	  openroad -exit flow/common/picture.tcl > $(BUILD)/$1/$2.picture.log 2>&1
endef

# ============================================================================
# Tile
# ============================================================================

TILE := $(BUILD)/gemm_tile

$(TILE)/synth.v: $(BUILD)/synth/gemm_tile/gemm_tile.v
	@mkdir -p $(@D)
	cp $< $@

TILE_COMMON := flow/common/libraries.tcl flow/common/cells.tcl flow/common/scan.tcl

$(eval $(call layout_stage,gemm_tile,tile,floorplan,$(TILE)/synth.v, \
  flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/power.tcl $(TILE_COMMON)))
$(eval $(call layout_stage,gemm_tile,tile,place,$(TILE)/floorplan.odb, \
  flow/tile/place.tcl $(TILE_COMMON)))

# The abstract of the placed tile gives the cluster its outline and pins.
$(TILE)/gemm_tile.lef: $(TILE)/place.odb ;

$(TILE)/place.png: $(TILE)/place.def flow/common/picture.tcl
	$(call picture,gemm_tile,place)

# Cell counts and threshold shares of the placed netlist, scan and repair
# included
$(TILE)/place.share.txt: $(TILE)/place.odb
	$(PYTHON) flow/common/count_cells.py $(TILE)/place.v --max-slvt 28 > $@

tile: gemm_tile-place $(TILE)/place.png $(TILE)/place.share.txt

.PHONY: clean-gemm_tile
clean-gemm_tile:
	rm -rf $(TILE) $(BUILD)/synth/gemm_tile $(BUILD)/synth/gemm_tile-columns*

# ============================================================================
# Cluster
# ============================================================================

-include flow/cluster.mk

# ============================================================================
# Checks of the placed levels
# ============================================================================

-include checks/checks.mk
