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
# the content of its inputs changes, not their dates. Only the contents are
# hashed, not the paths, so that a build folder given by BUILD=... doesn't
# change the keys of the stages it shares. A missing input stops the step.
define update_key
	@mkdir -p $(dir $1)
	@{ sha256sum $2 | cut -d' ' -f1; echo '$(strip $3)'; } | sha256sum > $1.new
	@test -z "$$(sha256sum $2 2>&1 >/dev/null)" || { echo "missing input of $1"; exit 1; }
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

TILE_COMMON  := flow/common/libraries.tcl flow/common/cells.tcl flow/common/scan.tcl flow/common/spares.tcl
TILE_TIMING  := flow/common/corners.tcl flow/common/cells.tcl flow/common/report_slack.tcl
TILE_CORNERS := slow typical fast

$(eval $(call layout_stage,gemm_tile,tile,floorplan,$(TILE)/synth.v, \
  flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/power.tcl $(TILE_COMMON)))
$(eval $(call layout_stage,gemm_tile,tile,place,$(TILE)/floorplan.odb, \
  flow/tile/place.tcl $(TILE_COMMON)))
$(eval $(call layout_stage,gemm_tile,tile,cts,$(TILE)/place.odb, \
  flow/tile/cts.tcl flow/common/clock_tree.tcl $(TILE_TIMING)))
$(eval $(call layout_stage,gemm_tile,tile,route,$(TILE)/cts.odb, \
  flow/tile/route.tcl tools/hooks/wiring.tcl $(TILE_TIMING)))
$(eval $(call layout_stage,gemm_tile,tile,trim,$(TILE)/route.odb, \
  flow/tile/trim.tcl flow/common/corners.tcl))
$(eval $(call layout_stage,gemm_tile,tile,final,$(TILE)/trim.odb, \
  flow/tile/final.tcl flow/tile/drc_places.txt flow/common/drc_places.tcl tools/hooks/wiring.tcl \
  $(TILE_TIMING)))

$(TILE)/final.v $(TILE)/final.spef: $(TILE)/final.odb ;

$(TILE)/place.png: $(TILE)/place.def flow/common/picture.tcl
	$(call picture,gemm_tile,place)

$(TILE)/final.png: $(TILE)/final.def flow/common/picture.tcl
	$(call picture,gemm_tile,final)

# Cell counts and threshold shares of the placed and the final netlist, scan,
# tree and repair included
$(TILE)/place.share.txt: $(TILE)/place.odb
	$(PYTHON) flow/common/count_cells.py $(TILE)/place.v --max-slvt 28 > $@

$(TILE)/final.share.txt: $(TILE)/final.odb
	$(PYTHON) flow/common/count_cells.py $(TILE)/final.v --max-slvt 28 > $@ || { cat $@; exit 1; }

# ============================================================================
# Tile hand-off
# ============================================================================

# GDS streamed from the final DEF with the kit's cell layouts
$(TILE)/final.gds: $(TILE)/final.def flow/common/gds.py
	$(PYTHON) flow/common/gds.py $< $@ --top gemm_tile > $(TILE)/gds.log 2>&1 \
	  || { cat $(TILE)/gds.log; exit 1; }

# A timing view for each corner, each from a session with that corner alone.
# The slow session also writes the abstract and the constraints it used.
$(TILE)/gemm_tile_%.lib: $(TILE)/final.odb flow/tile/views.tcl flow/common/corners.tcl \
                         constraints/gemm_tile_views.sdc constraints/gemm_tile.sdc
	env DESIGN=gemm_tile RESULTS=$(TILE) INPUT=$(TILE)/final.odb SPEF=$(TILE)/final.spef \
	  SDC=constraints/gemm_tile_views.sdc CORNERS=$* THREADS=$(THREADS) \
	  $(call run_layout,flow/tile/views.tcl,$(TILE)/views_$*.log)

$(TILE)/gemm_tile.lef $(TILE)/gemm_tile.sdc: $(TILE)/gemm_tile_slow.lib ;

TILE_VIEWS := $(TILE)/final.gds $(TILE)/gemm_tile.lef $(TILE)/final.v $(TILE)/final.spef \
              $(TILE)/gemm_tile.sdc $(foreach corner,$(TILE_CORNERS),$(TILE)/gemm_tile_$(corner).lib)

# ============================================================================
# Tile clock tree report
# ============================================================================

# Insertion delay, skew and the slew on the tree at each corner, on the final
# layout with its extracted wires. The tree is built to keep the slew under
# 60 ps at every corner, the slow one included.
CLOCK_SLEW_LIMIT := 60

$(TILE)/clock_%.txt: $(TILE)/final.odb flow/common/clock_report.tcl flow/common/corners.tcl signoff/pending
	env INPUT=$(TILE)/final.odb SPEF=$(TILE)/final.spef SDC=$(gemm_tile_SDC) CORNERS=$* \
	  REPORT=$@ SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) LEVEL=gemm_tile \
	  $(call run_layout,flow/common/clock_report.tcl,$(TILE)/clock_$*.log)

$(TILE)/clock.txt: $(foreach corner,$(TILE_CORNERS),$(TILE)/clock_$(corner).txt)
	{ printf '%-8s %6s %9s %9s %9s %7s %7s %8s %8s  %s\n' corner sinks \
	    first_ps mean_ps last_ps skew_ps ports port_off max_slew pin; cat $^; } > $@

.PHONY: gemm_tile-clock gemm_tile-views
gemm_tile-clock: $(TILE)/clock.txt
	@cat $<

gemm_tile-views: $(TILE_VIEWS)

tile: gemm_tile-final $(TILE)/place.png $(TILE)/place.share.txt $(TILE)/final.png \
      $(TILE)/final.share.txt gemm_tile-views gemm_tile-clock

.PHONY: clean-gemm_tile
clean-gemm_tile:
	rm -rf $(TILE) $(BUILD)/synth/gemm_tile $(BUILD)/synth/gemm_tile-columns*

# ============================================================================
# Cluster
# ============================================================================

-include flow/cluster.mk
include flow/handoff.mk

# ============================================================================
# Checks of the placed levels
# ============================================================================

-include checks/checks.mk

# ============================================================================
# Equivalence of the netlists with the RTL
# ============================================================================

include tools/equiv.mk

# ============================================================================
# Pictures for the documents
# ============================================================================

# The committed pictures in doc/images are the routed layouts drawn by
# flow/common/picture.tcl, scaled down for the README.
doc/images/%.png: $(BUILD)/%/final.png
	@mkdir -p $(@D)
	convert $< -resize 800x400 -colors 64 PNG8:$@

.PHONY: pictures
pictures: doc/images/gemm_tile.png doc/images/gemm_cluster.png
