# ============================================================================
# own_checks2.mk  Layout figures, flat timing, drop and cluster view
# ============================================================================

OWN2 := $(BUILD)/own2

# Each check writes its report into OWN2 and exits 0 on a pass, 1 on a miss
# and 2 where it could not run. A layout session that fails is mapped to 2,
# so that a crash never counts as a found fault.

# ============================================================================
# Layout figures
# ============================================================================

# FIGURES_TILE and FIGURES_CLUSTER name the layout folders.
FIGURES_TILE    ?= $(TILE)
FIGURES_CLUSTER ?= $(CLUSTER)

FIGURES_LEFS_gemm_tile    :=
FIGURES_LEFS_gemm_cluster  = $(SRAM_LEFS) $(FIGURES_TILE)/gemm_tile.lef

# figures_check LEVEL, DEF, NETLIST, OUT_STEM: one shell command
define figures_check
( mkdir -p $(dir $4) && \
  ( env DEF=$2 EXTRA_LEFS="$(FIGURES_LEFS_$1)" FIGURES=$4.figures.txt \
    $(call run_layout,checks/layout_figures/layout_figures.tcl,$4.log) ) || exit 2; \
  $(PYTHON) checks/layout_figures/layout_figures.py --level $1 --figures $4.figures.txt \
    --netlist $3 --def $2 --report $4.txt )
endef

.PHONY: layout-figures layout-figures-gemm_tile layout-figures-gemm_cluster
layout-figures-gemm_tile: $(FIGURES_TILE)/final.def $(FIGURES_TILE)/final.v
	$(call figures_check,gemm_tile,$(FIGURES_TILE)/final.def,$(FIGURES_TILE)/final.v,$(OWN2)/layout/gemm_tile)

layout-figures-gemm_cluster: $(FIGURES_CLUSTER)/final.def $(FIGURES_CLUSTER)/final.v $(FIGURES_TILE)/gemm_tile.lef
	$(call figures_check,gemm_cluster,$(FIGURES_CLUSTER)/final.def,$(FIGURES_CLUSTER)/final.v,$(OWN2)/layout/gemm_cluster)

layout-figures: layout-figures-gemm_tile layout-figures-gemm_cluster

.PHONY: layout-figures-fault layout-figures-fault-channel layout-figures-fault-outline
layout-figures-fault: layout-figures-fault-channel layout-figures-fault-outline

# The check must miss on a copy of the cluster layout whose last tile was
# moved 6 um east, which opens its channel to about 17.7 um.
FIGURES_FAULT := $(OWN2)/faults/layout

layout-figures-fault-channel: $(FIGURES_CLUSTER)/final.def $(FIGURES_CLUSTER)/final.v $(FIGURES_TILE)/gemm_tile.lef
	@mkdir -p $(FIGURES_FAULT)
	$(PYTHON) tests/faults/widen_channel.py $(FIGURES_CLUSTER)/final.def $(FIGURES_FAULT)/final.def --microns 6
	$(call expect_fault,$(call figures_check,gemm_cluster,$(FIGURES_FAULT)/final.def,$(FIGURES_CLUSTER)/final.v,$(FIGURES_FAULT)/gemm_cluster),a tile moved 6 um east)

# The check must miss on a copy of the tile layout whose die and rows were
# grown to 3% over the die area goal, with the same cells.
layout-figures-fault-outline: $(FIGURES_TILE)/final.def $(FIGURES_TILE)/final.v
	@mkdir -p $(FIGURES_FAULT)
	$(PYTHON) checks/layout_figures/grow_outline.py $(FIGURES_TILE)/final.def $(FIGURES_FAULT)/grown_tile.def \
	  --limits signoff/gemm_tile.limits.toml --over 3
	$(call expect_fault,$(call figures_check,gemm_tile,$(FIGURES_FAULT)/grown_tile.def,$(FIGURES_TILE)/final.v,$(FIGURES_FAULT)/gemm_tile),an outline 3% over the goal)

# ============================================================================
# Flat timing
# ============================================================================

# Both routed netlists timed together in each mode, one session a corner,
# with the cluster parasitics and the tile's on each of its eight instances.
# FLAT_CLUSTER and FLAT_TILE name the layout folders.
FLAT_CLUSTER ?= $(CLUSTER)
FLAT_TILE    ?= $(TILE)
FLAT_MODES   := func shift
FLAT_INPUTS   = $(FLAT_CLUSTER)/final.v $(FLAT_CLUSTER)/final.spef $(FLAT_TILE)/final.v \
                $(FLAT_TILE)/final.spef signoff/pending

# flat_session CORNER, SDC, OUT_DIR: one shell command
define flat_session
( env CORNER=$1 SDC=$2 OUT=$3/$1 THREADS=$(THREADS) MACRO_LIBS="$(SRAM_LIBS)" \
    TOP_NETLIST=$(FLAT_CLUSTER)/final.v TOP_SPEF=$(FLAT_CLUSTER)/final.spef \
    BLOCK_NETLIST=$(FLAT_TILE)/final.v BLOCK_SPEF=$(FLAT_TILE)/final.spef \
    $(call run_layout,checks/flat_timing/flat_timing.tcl,$3/$1.log) )
endef

# flat_check MODE, SDC, OUT_DIR: one shell command. The flow's slack of each
# level, printed beside the flat figures, is of the functional mode.
define flat_check
( mkdir -p $3 && rm -f $3/*.figures.txt && \
  $(call flat_session,slow,$2,$3) && $(call flat_session,fast,$2,$3) || exit 2; \
  $(PYTHON) checks/flat_timing/flat_timing.py --mode $1 --slow $3/slow --fast $3/fast --sdc $2 \
    $(if $(filter func,$1),--top-slack $(FLAT_CLUSTER)/final.slack.txt --tile-slack $(FLAT_TILE)/final.slack.txt) \
    --report $3/report.txt )
endef

.PHONY: flat-timing flat-timing-fault $(addprefix flat-timing-,$(FLAT_MODES))
flat-timing: $(addprefix flat-timing-,$(FLAT_MODES))

$(addprefix flat-timing-,$(FLAT_MODES)): flat-timing-%: $(FLAT_INPUTS)
	$(call flat_check,$*,constraints/gemm_cluster_$*.sdc,$(OWN2)/flat_timing/$*)

# The check must miss with clk shortened to 400 ps in a copy of the
# functional constraints.
FLAT_FAULT := $(OWN2)/faults/flat_timing

flat-timing-fault: $(FLAT_INPUTS)
	$(PYTHON) tests/faults/tighten_clock.py constraints/gemm_cluster_func.sdc $(FLAT_FAULT)/sdc --period 400
	$(call expect_fault,$(call flat_check,func,$(FLAT_FAULT)/sdc/gemm_cluster_func.sdc,$(FLAT_FAULT)),clk shortened to 400 ps)

# ============================================================================
# Drop per tile placement
# ============================================================================

# The tile's peak power and own drop come from its sign-off record, the top
# cells' power from the cluster's record once it exists, and otherwise from
# the final layout. A record counts when it was made on the layout's DEF,
# found by content. IR_CLUSTER and IR_TILE name the layout folders.
# The first tile record made on the current tile layout is taken.
IR_CLUSTER     ?= $(CLUSTER)
IR_TILE        ?= $(TILE)
TILE_RECORDS   ?= $(BUILD)/signoff/gemm_tile $(BUILD)/signoff/gemm_tile_record
CLUSTER_RECORD ?= $(BUILD)/signoff/gemm_cluster
IR_OUT         ?= $(OWN2)/ir
# Memories at the specification's 3 and 5 mW (specification), or at the
# sign-off's count (signoff): the kit views' power plus the limits' macro_mw
IR_MEMORY_COUNT ?= specification
IR_FAULT       ?= $(OWN2)/faults/ir
IR_INPUTS      := $(IR_CLUSTER)/final.odb $(IR_CLUSTER)/final.def $(IR_CLUSTER)/final.spef $(IR_TILE)/final.def \
                  $(IR_TILE)/gemm_tile_typical.lib $(IR_TILE)/gemm_tile.lef
# The session reads the cluster's DEF with the LEFs that made it, as the
# sign-off's drop analysis does (see ir_placements.tcl).
IR_LEFS        := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(SRAM_LEFS) $(IR_TILE)/gemm_tile.lef
IR_COMMAND      = make $@ IR_CLUSTER=$(IR_CLUSTER) IR_TILE=$(IR_TILE)

# ir_record OUT_FILE[, MEMORY_COUNT]: one shell command
define ir_record
( mkdir -p $(dir $1) && $(PYTHON) checks/ir_placements/ir_placements.py record \
    --tile-record $(TILE_RECORDS) --tile-def $(IR_TILE)/final.def \
    --cluster-record $(CLUSTER_RECORD) --cluster-def $(IR_CLUSTER)/final.def \
    --memory-count $(or $2,$(IR_MEMORY_COUNT)) --out $1 ) || exit 2
endef

# ir_session SETTINGS, SESSION_DIR[, BUMP_ORIGINS]: one shell command. The
# session reads the DEF in OpenROAD, as the sign-off's drop analysis does,
# and writes a folder for each origin (x y pairs; the sign-off origin if
# none is given).
define ir_session
( rm -rf $2 && mkdir -p $2 && \
  env BUMP_ORIGINS="$3" INPUT=$(IR_CLUSTER)/final.def LEFS="$(IR_LEFS)" SPEF=$(IR_CLUSTER)/final.spef \
    SDC=$(gemm_cluster_SDC) MACRO_LIBS="$(SRAM_LIBS) $(IR_TILE)/gemm_tile_typical.lib" THREADS=$(IR_THREADS) \
    POWER_SETTINGS=$1 OUT=$2 \
    openroad -no_splash -exit checks/ir_placements/ir_placements.tcl > $2.log 2>&1 || { tail -20 $2.log; exit 2; } )
endef
IR_THREADS ?= 1

# ir_judge SETTINGS, ORIGIN_SESSION, OUT_DIR[, TOP_LIMIT[, OPTIONS]]: one
# shell command
define ir_judge
$(PYTHON) checks/ir_placements/ir_placements.py judge --settings $1 --session $2 \
  --layout $(IR_CLUSTER)/final.def --out $3 --report $3/report.txt $(if $4,--top-limit $4) $5 \
  --command "$(IR_COMMAND)" --commit $$(git rev-parse --short HEAD)
endef

# ir_check SETTINGS, OUT_DIR[, BUMP_ORIGIN[, TOP_LIMIT]]: the bump array
# stands at the cluster flow's sign-off origin unless an origin is given
define ir_check
$(call ir_session,$1,$2/session,$3) && \
$(call ir_judge,$1,$2/session/$(if $3,o_$(word 1,$3)_$(word 2,$3),signoff),$2,$4)
endef

.PHONY: ir-placements ir-placements-fault ir-maps ir-placements-origin
ir-placements: $(IR_INPUTS)
	$(call ir_record,$(IR_OUT)/settings.txt)
	$(call ir_check,$(IR_OUT)/settings.txt,$(IR_OUT))

# The maps in doc/images/ir are redrawn from the check's last run, with the
# maps of the sweep's worst placement (both rails) at its origin.
ir-maps: ir-placements ir-origin-sweep
	rm -f doc/images/ir/tile_*.png doc/images/ir/worst_origin_*.png
	cp $(IR_OUT)/tile_*_VDD.png $(IR_OUT)/tile_*_VSS.png doc/images/ir/
	read folder tile net value < $(IR_SWEEP_OUT)/worst.txt && \
	  x=$$(echo $$folder | cut -d_ -f2) && \
	  $(call ir_judge,$(IR_SWEEP_OUT)/settings.txt,$(IR_SWEEP_OUT)/x_$$x/$$folder,$(IR_SWEEP_OUT)/worst_maps,$(SWEEP_TOP_LIMIT)) \
	    > $(IR_SWEEP_OUT)/worst_maps.log; test $$? -le 1 && \
	  for rail in VDD VSS; do \
	    cp $(IR_SWEEP_OUT)/worst_maps/tile_$${tile}_$$rail.png doc/images/ir/worst_origin_tile_$${tile}_$$rail.png; done

# Clusters that abut on the chip sit at other bump origins, since the die's
# width is no multiple of a rail's 100 um bump period. This run measures the
# same placements with the array at another origin in a folder of its own;
# the signed-off origin is unchanged.
IR_ORIGIN     ?= 62.5 0
IR_ORIGIN_OUT ?= $(OWN2)/ir_origin
ir-placements-origin: $(IR_INPUTS)
	$(call ir_record,$(IR_ORIGIN_OUT)/settings.txt)
	$(call ir_check,$(IR_ORIGIN_OUT)/settings.txt,$(IR_ORIGIN_OUT),$(IR_ORIGIN),$(SWEEP_TOP_LIMIT))

# The same check at every distinct bump origin on 12.5 um steps: x over one
# rail's 100 um period, y over 50 um, since moving the array 50 um in both
# directions gives the same array. The memories count as the sign-off counts
# them. One session for each x reads the layout once and solves its four
# origins (make -j runs them side by side); each origin is judged in its own
# folder, with the top's cells held to 3% at 1.25 times peak (2.4% at peak),
# and without maps.
# A miss at one origin is kept in the table and fails the sweep at its end;
# a run that cannot finish fails it at once.
IR_SWEEP_OUT    ?= $(OWN2)/ir_sweep
IR_SWEEP_COUNT  ?= signoff
IR_SWEEP_X      ?= 0 12.5 25 37.5 50 62.5 75 87.5
IR_SWEEP_Y      ?= 0 12.5 25 37.5
SWEEP_TOP_LIMIT := 2.4
IR_SWEEP        := $(foreach x,$(IR_SWEEP_X),$(foreach y,$(IR_SWEEP_Y),$(IR_SWEEP_OUT)/o_$(x)_$(y)/report.txt))

$(IR_SWEEP_OUT)/settings.txt: $(IR_INPUTS)
	$(call ir_record,$@,$(IR_SWEEP_COUNT))

$(IR_SWEEP_OUT)/x_%/done: $(IR_SWEEP_OUT)/settings.txt
	$(call ir_session,$<,$(@D),$(foreach y,$(IR_SWEEP_Y),$* $(y)))
	touch $@

# sweep_origin X, Y: the judgement of one origin
define sweep_origin
$(IR_SWEEP_OUT)/o_$1_$2/report.txt: $(IR_SWEEP_OUT)/x_$1/done
	mkdir -p $$(@D)
	$$(call ir_judge,$(IR_SWEEP_OUT)/settings.txt,$(IR_SWEEP_OUT)/x_$1/o_$1_$2,$$(@D),$(SWEEP_TOP_LIMIT),--no-maps) \
	  > $$(@D).log 2>&1; test $$$$? -le 1 || { tail -5 $$(@D).log; exit 2; }
endef
$(foreach x,$(IR_SWEEP_X),$(foreach y,$(IR_SWEEP_Y),$(eval $(call sweep_origin,$(x),$(y)))))

.PHONY: ir-origin-sweep
ir-origin-sweep: $(IR_SWEEP)
	$(PYTHON) checks/ir_placements/ir_placements.py sweep --out $(IR_SWEEP_OUT)/sweep.txt $(dir $(IR_SWEEP))

# The sign-off's own drop at the signed-off origin, held 0.2 points inside
# the top's 1.9% share on each rail, from the cluster's sign-off record of
# the current layout
IR_MARGIN_OUT ?= $(OWN2)/ir_margin
.PHONY: ir-margin ir-margin-fault
ir-margin: $(IR_CLUSTER)/final.def
	$(PYTHON) checks/ir_placements/ir_placements.py margin --record $(CLUSTER_RECORD) \
	  --layout $(IR_CLUSTER)/final.def --out $(IR_MARGIN_OUT)/report.txt

# The check must miss on a copy of the record with the VSS drop at 1.75%.
ir-margin-fault: $(IR_CLUSTER)/final.def
	$(PYTHON) tests/faults/raise_drop.py $(CLUSTER_RECORD) $(IR_MARGIN_OUT)/fault --net VSS --pct 1.75
	$(call expect_fault,$(PYTHON) checks/ir_placements/ir_placements.py margin --record $(IR_MARGIN_OUT)/fault \
	  --layout $(IR_CLUSTER)/final.def --out $(IR_MARGIN_OUT)/fault/report.txt,a VSS drop of 1.75%)

# In a whole sign-off the checks read the records of that run's own sign-off
# of both levels, so they wait for them.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ir-placements ir-placements-origin ir-margin $(IR_SWEEP_OUT)/settings.txt: | signoff-gemm_tile signoff-gemm_cluster
endif


# The check must miss with every tile drawing three times its recorded peak.
ir-placements-fault: $(IR_INPUTS)
	$(call ir_record,$(IR_FAULT)/recorded.txt)
	$(PYTHON) tests/faults/hot_tiles.py $(IR_FAULT)/recorded.txt $(IR_FAULT)/settings.txt --factor 3
	$(call expect_fault,$(call ir_check,$(IR_FAULT)/settings.txt,$(IR_FAULT)),tiles at three times their peak)

# ============================================================================
# Bump feed points of the sign-off configuration
# ============================================================================

# The cluster's sign-off configuration includes the feed point table that
# make gemm_cluster-sources writes into the source tree. The table is
# written again from the final layout and must equal the committed one.
SOURCES_OUT    := $(OWN2)/sources
SOURCES_LAYOUT ?= $(CLUSTER)

$(SOURCES_OUT)/power_sources.toml: $(SOURCES_LAYOUT)/final.odb flow/cluster/bumps.tcl flow/cluster/sources.tcl
	@mkdir -p $(@D)
	env INPUT=$< SOURCES=$@ $(call run_layout,flow/cluster/sources.tcl,$(@D)/sources.log)

.PHONY: sources-check sources-check-fault
sources-check: $(SOURCES_OUT)/power_sources.toml
	$(PYTHON) checks/sources/compare_sources.py flow/cluster/power_sources.toml $< > $(SOURCES_OUT)/report.txt; \
	  status=$$?; cat $(SOURCES_OUT)/report.txt; exit $$status

# The check must miss on a table without the VDD points of the highest row,
# the points that release 1.1's table lacked.
sources-check-fault: $(SOURCES_OUT)/power_sources.toml
	$(PYTHON) tests/faults/drop_feed_row.py $< $(SOURCES_OUT)/fault.toml --net VDD
	$(call expect_fault,$(PYTHON) checks/sources/compare_sources.py $(SOURCES_OUT)/fault.toml $<,a table without the top row of VDD points)

# ============================================================================
# Peak power of each tile
# ============================================================================

include checks/power/power.mk

# ============================================================================
# All checks of this file
# ============================================================================

.PHONY: own-checks2 own-checks2-faults
own-checks2: layout-figures flat-timing ir-placements ir-origin-sweep ir-margin sources-check view-check \
  spares-check
own-checks2-faults: layout-figures-fault flat-timing-fault ir-placements-fault ir-margin-fault sources-check-fault view-check-fault \
  spares-check-fault
